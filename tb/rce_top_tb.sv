// Chapala-RCE top-level testbench
`timescale 1ns/1ps

module rce_top_tb;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNLISTED = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h15CE0001;
  localparam logic [7:0] MBIST_RUN_ALL = 8'hFF;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  real core_period_ns = 0.909;
  real fabric_period_ns = 1.25;
  real tck_period_ns = 40.0;

  // resets
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // input stream
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  // output stream
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  // AXI4 read master
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // test access port
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [rce_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [rce_pkg::SCAN_CHAINS-1:0] scan_out;

  rce_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rce_stream_driver u_driver (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  rce_stream_monitor u_monitor (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  rce_axi_read_slave u_slave (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  int unsigned rng = 32'h1f123bb5;

  // state of the run
  logic [31:0] case_sizes [4];
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  int misses = 0;
  bit watch_progress = 1'b0;
  int idle_cycles = 0;
  int idle_limit = 20000;
  real deadline_ns = 1.0e6;
  bit bist_window = 1'b0;

  function automatic int setting(string name, int fallback);
    int value;
    value = fallback;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic int total_misses();
    return misses + u_driver.misses + u_monitor.misses + u_slave.misses;
  endfunction

  // end the run with its verdict
  function automatic void finish_bench();
    int total;
    total = total_misses();
    $display("summary: %0d input beats, %0d output beats in %0d records, %0d reads, %0d R beats (%0d error), %0d reads flushed",
             u_driver.sent, u_monitor.received, u_monitor.records, u_slave.reads, u_slave.beats_sent, u_slave.error_beats, u_slave.flushed);
    $display("summary: %0d core cycles, %0d fabric cycles, %0.1f ns", core_cycle, fabric_cycle, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("misses: bench %0d, driver %0d, monitor %0d, axi slave %0d",
               misses, u_driver.misses, u_monitor.misses, u_slave.misses);
      $display("BENCH FAIL: test %s, %0d misses", test_name, total);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  function automatic void abort(string text);
    miss(text);
    finish_bench();
  endfunction

  // core clock, period from +period_ns
  initial begin
    real period;
    int period_ps;
    int high_ps;

    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ns = period;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // fabric clock, phase from +seed
  initial begin
    int phase_ps;

    phase_ps = 1 + (setting("seed", 1) * 389) % 1250;
    #(phase_ps * 1ps);
    forever begin
      fabric_clk = 1'b1;
      #(625ps);
      fabric_clk = 1'b0;
      #(625ps);
    end
  end

  // test clock
  initial begin
    int phase_ps;

    phase_ps = 1 + (setting("seed", 1) * 7919) % 40000;
    #(phase_ps * 1ps);
    forever begin
      tck = 1'b1;
      #(20ns);
      tck = 1'b0;
      #(20ns);
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle++;
  end

  // watchdog and progress
  always @(posedge core_clk) begin
    core_cycle++;
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (bist_window) begin
      assert (s_axis_tready === 1'b0)
      else miss("s_axis_tready high while the memory BIST runs");
    end
    if (watch_progress && idle_cycles > idle_limit) begin
      abort($sformatf("time-out: no stream beat for %0d core cycles (%0d of %0d beats in, %0d of %0d out)",
                      idle_cycles, u_driver.sent, u_driver.count, u_monitor.received, u_monitor.count));
    end
    if ($realtime > deadline_ns) begin
      abort($sformatf("time-out: test %s still running at %0.1f ns", test_name, $realtime));
    end
    if (total_misses() > 40) begin
      abort("too many misses");
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
  endtask

  // a moment inside the current core cycle, away from both edges
  task automatic wait_core_fraction();
    @(posedge core_clk);
    #((core_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0)) * 1ns);
  endtask

  // checks of the reset levels start once every domain has seen reset
  task automatic arm_reset_checks();
    u_driver.check_reset_levels = 1'b1;
    u_monitor.check_reset_levels = 1'b1;
    u_slave.check_reset_levels = 1'b1;
  endtask

  // power-on reset from any start state
  task automatic power_on();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_fabric(8);
    arm_reset_checks();
    wait_fabric(56);
    #(0.3ns);
    trst_n = 1'b1;
    wait_fabric(1);
    #(0.4ns);
    fabric_rst_n = 1'b1;
    wait_core(3);
    #(0.2ns);
    core_rst_n = 1'b1;
    $display("resets released at core cycle %0d", core_cycle);
  endtask

  // case files
  task automatic read_sizes(string name);
    string dir;
    dir = {cases_dir, "/", name};
    for (int i = 0; i < 4; i++) begin
      case_sizes[i] = '0;
    end
    $readmemh({dir, "/sizes.hex"}, case_sizes);
    $display("case %s: %0d input beats, %0d output beats in %0d records",
             name, case_sizes[0], case_sizes[1], case_sizes[3]);
    if (case_sizes[0] == 0 || case_sizes[3] == 0) begin
      miss($sformatf("case %s has no beats or no records", name));
    end
  endtask

  task automatic load_stream(string name);
    read_sizes(name);
    u_driver.load({cases_dir, "/", name}, int'(case_sizes[0]));
    u_monitor.load({cases_dir, "/", name}, int'(case_sizes[1]), int'(case_sizes[3]));
  endtask

  task automatic load_case(string name);
    load_stream(name);
    u_slave.load({cases_dir, "/", name});
  endtask

  // send the loaded case
  task automatic start_traffic(string name);
    $display("sending %s at core cycle %0d", name, core_cycle);
    idle_cycles = 0;
    watch_progress = 1'b1;
    u_driver.enabled = 1'b1;
  endtask

  // wait for the last expected beat, then check that all is quiet
  task automatic finish_traffic(string name);
    while (!u_monitor.done()) begin
      @(posedge core_clk);
    end
    watch_progress = 1'b0;
    $display("%s: %0d beats in, %0d beats out in %0d records at core cycle %0d",
             name, u_driver.sent, u_monitor.received, u_monitor.records, core_cycle);
    check_quiet(name);
  endtask

  task automatic run_traffic(string name);
    start_traffic(name);
    finish_traffic(name);
  endtask

  // nothing more may come out, and no read may stay open
  task automatic check_quiet(string name);
    wait_core(400);
    if (!u_driver.done()) begin
      miss($sformatf("%s: only %0d of %0d input beats were taken", name, u_driver.sent, u_driver.count));
    end
    if (u_monitor.received != u_monitor.count) begin
      miss($sformatf("%s: %0d output beats, expected %0d", name, u_monitor.received, u_monitor.count));
    end
    if (u_monitor.records != u_monitor.records_expected) begin
      miss($sformatf("%s: %0d records, expected %0d", name, u_monitor.records, u_monitor.records_expected));
    end
    if (u_slave.outstanding != 0) begin
      miss($sformatf("%s: %0d reads still outstanding when idle", name, u_slave.outstanding));
    end
  endtask

  task automatic configure_traffic(int latency, int ar_stall, int r_stall, int gap, int backpressure, int stall_max);
    u_slave.configure(setting("latency", latency), setting("ar_stall", ar_stall), setting("r_stall", r_stall),
                      setting("max_reads", 32), seed);
    u_driver.configure(setting("gap", gap), seed);
    u_monitor.configure(setting("backpressure", backpressure), setting("stall_max", stall_max), seed);
    $display("stream: input gaps %0d%%, output stalls %0d%% up to %0d cycles",
             u_driver.gap_pct, u_monitor.stall_pct, u_monitor.stall_max);
  endtask

  // one case from power-on to the last record
  task automatic run_case(string name);
    power_on();
    load_case(name);
    run_traffic(name);
  endtask

  // another case on the same engine, once the one before is quiet
  task automatic run_next_case(string name);
    load_case(name);
    run_traffic(name);
  endtask

  // TAP: drive on the falling edge, sample TDO at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Hold TMS high for two edges, then move to Run-Test/Idle
  task automatic tap_idle();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through an IR scan back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a DR scan of width bits back to Run-Test/Idle
  task automatic tap_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_select(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      miss($sformatf("Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // write MBIST_CTRL, returning the value it held
  task automatic mbist_write(logic [7:0] value, output logic [7:0] previous);
    logic [31:0] out;
    tap_select(IR_MBIST_CTRL);
    tap_dr(8, {24'd0, value}, out);
    previous = out[7:0];
    $display("MBIST_CTRL %h written (was %h) at core cycle %0d", value, previous, core_cycle);
  endtask

  task automatic mbist_read(output logic [15:0] status);
    logic [31:0] out;
    tap_dr(16, 32'd0, out);
    status = out[15:0];
  endtask

  // poll MBIST_STATUS until done
  task automatic mbist_wait(output logic [15:0] status);
    bit busy_seen;
    int polls;

    busy_seen = 1'b0;
    polls = 0;
    tap_select(IR_MBIST_STATUS);
    mbist_read(status);
    while (status[1] !== 1'b1 && polls < 60) begin
      if (status[0] === 1'b1 && !busy_seen) begin
        $display("MBIST busy at core cycle %0d", core_cycle);
      end
      busy_seen = busy_seen || status[0] === 1'b1;
      if ($isunknown(status)) begin
        miss($sformatf("MBIST_STATUS %h is unknown", status));
      end
      polls++;
      mbist_read(status);
    end
    $display("MBIST_STATUS %h after %0d polls at core cycle %0d: done %b pass %b fail %b",
             status, polls, core_cycle, status[1], status[2], status[9:3]);
    if (status[1] !== 1'b1) begin
      miss("MBIST never reported done");
    end
    if (!busy_seen) begin
      miss("MBIST_STATUS never showed busy before done");
    end
    if (status[0] !== 1'b0 || status[15:10] !== 6'd0) begin
      miss($sformatf("MBIST_STATUS %h when done: busy or upper bits set", status));
    end
  endtask

  // BYPASS delays TDI by one bit after a captured 0
  task automatic check_bypass(logic [3:0] code);
    logic [31:0] out;
    logic [7:0] pattern;

    pattern = 8'b1011_0011;
    tap_select(code);
    tap_dr(8, {24'd0, pattern}, out);
    if (out[7:0] !== {pattern[6:0], 1'b0}) begin
      miss($sformatf("BYPASS with IR %b shifted out %b for %b", code, out[7:0], pattern));
    end
  endtask

  // IDCODE scan that starts at the first rising edge after trst_n rises
  task automatic check_idcode_first_edge();
    logic [31:0] out;
    logic unused;

    // pulse trst_n for two cycles and release it while tck is high
    @(posedge tck);
    #(10ns);
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #(2.0 * tck_period_ns * 1ns);
    trst_n = 1'b1;

    // Run-Test/Idle on the first edge, then the DR scan
    tap_step(1'b0, 1'b0, unused);
    tap_dr(32, 32'd0, out);
    $display("IDCODE %h scanned from the first edge after trst_n", out);
    if (out !== IDCODE) begin
      miss($sformatf("IDCODE %h from the first edge after trst_n, expected %h", out, IDCODE));
    end

    // Return through Test-Logic-Reset by TMS alone, so that a TAP that lost
    // the first edges does not upset the checks that follow.
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IDCODE after trst_n, Capture-IR, and BYPASS for its code and an unlisted one
  task automatic check_tap_registers();
    logic [31:0] out;

    tap_idle();
    tap_dr(32, 32'd0, out);
    $display("IDCODE %h", out);
    if (out !== IDCODE) begin
      miss($sformatf("IDCODE %h after trst_n, expected %h", out, IDCODE));
    end
    check_idcode_first_edge();

    check_bypass(IR_BYPASS);
    check_bypass(IR_UNLISTED);

    tap_select(IR_IDCODE);
    tap_dr(32, 32'd0, out);
    if (out !== IDCODE) begin
      miss($sformatf("IDCODE %h through its instruction, expected %h", out, IDCODE));
    end
    $display("TAP: IDCODE, Capture-IR and BYPASS checked");
  endtask

  // run BIST on every SRAM with the input held off
  task automatic bist_run_checked(output logic [15:0] status);
    logic [7:0] previous;

    mbist_write(MBIST_RUN_ALL, previous);
    wait_core(32);
    bist_window = 1'b1;
    u_driver.enabled = 1'b1;
    mbist_wait(status);
  endtask

  // tests

  task automatic test_workload();
    int first;
    int last;
    longint span;
    int mean;
    int limit;

    configure_traffic(64, 0, 0, 0, 0, 1);
    run_case("workload");

    // mean header spacing over a steady window
    first = 30;
    last = 130;
    if (u_monitor.records <= 140) begin
      first = u_monitor.records / 5;
      last = u_monitor.records - u_monitor.records / 5;
    end
    if (last <= first) begin
      miss($sformatf("only %0d records, too few for a steady window", u_monitor.records));
    end else begin
      span = u_monitor.header_cycle[last] - u_monitor.header_cycle[first];
      mean = int'((span + (last - first) / 2) / (last - first));
      $display("record headers %0d to %0d: %0d core cycles, %0.2f a segment", first, last, span, real'(span) / real'(last - first));
      $display("FIGURE segment_cycles %0d", mean);
      // the interval scales with the band width: (2 x 108 + B) / 2 cycles
      limit = setting("segment_limit", (2 * rce_pkg::SEG_MAX + rce_pkg::BAND_WIDTH) / 2);
      if (mean > limit) begin
        miss($sformatf("%0d core cycles a segment, the limit is %0d", mean, limit));
      end
    end
  endtask

  // mean core cycles between the headers of records first and last
  task automatic steady_interval(string name, int first, int last, output real mean);
    longint span;

    mean = 0.0;
    if (u_monitor.records <= last) begin
      miss($sformatf("%s: only %0d records, too few for records %0d to %0d", name, u_monitor.records, first, last));
      return;
    end
    span = u_monitor.header_cycle[last] - u_monitor.header_cycle[first];
    mean = real'(span) / real'(last - first);
    $display("%s: record headers %0d to %0d: %0d core cycles, %0.2f a segment", name, first, last, span, mean);
  endtask

  // Later phases of the workload: reads cut into two segments of L bases
  // (75, then 62, whose windows take four words each), with ARREADY held
  // high. The groups alternate, so records come (2L + B) / 2 apart.
  task automatic test_short_segments(string name, string figure, int length);
    real mean;
    real limit;

    // configure all three interfaces, so that the phase can follow any test
    u_slave.configure(64, 0, 0, 256, seed);
    u_driver.configure(0, seed);
    u_monitor.configure(0, 1, seed);
    run_next_case(name);
    steady_interval(name, 24, 104, mean);
    $display("FIGURE %s %0.2f", figure, mean);
    limit = real'(2 * length + rce_pkg::BAND_WIDTH) / 2.0 + 0.5;
    if (mean > limit) begin
      miss($sformatf("%s: %0.2f core cycles a segment, the limit is %0.2f", name, mean, limit));
    end
  endtask

  // Record interval of one case, sent once the case before is quiet, with
  // the output never stalled and a read latency of 64 fabric cycles
  // (+latency=N sets another). The interval is the mean gap between record
  // headers from the 21st record to the last, and the limit is the target
  // plus 0.5 cycle.
  task automatic test_interval(string name, string figure, real target);
    real mean;

    u_slave.configure(setting("latency", 64), 0, 0, 256, seed);
    u_driver.configure(0, seed);
    u_monitor.configure(0, 1, seed);
    run_next_case(name);
    steady_interval(name, 20, u_monitor.records - 1, mean);
    $display("FIGURE %s %0.2f", figure, mean);
    if (mean > target + 0.5) begin
      miss($sformatf("%s: %0.2f core cycles a segment, the limit is %0.2f", name, mean, target + 0.5));
    end
  endtask

  // mean of (2L + B) / 2 over records first + 1 to last of the loaded case,
  // from the length field of each expected header
  function automatic real record_target(int first, int last);
    int record;
    real sum;

    if (last <= first) begin
      return 0.0;
    end
    record = 0;
    sum = 0.0;
    for (int beat = 0; beat < u_monitor.count && record <= last; beat++) begin
      if (beat == 0 || u_monitor.expected[beat - 1][73]) begin
        if (record > first) begin
          sum += real'(2 * int'(u_monitor.expected[beat][26:20]) + rce_pkg::BAND_WIDTH) / 2.0;
        end
        record++;
      end
    end
    return sum / real'(last - first);
  endfunction

  // Reads of 108 and 15 bases in turn, a short segment after a long one
  // in each group
  task automatic test_short_after_long();
    real target;

    // load the expected records first, to take the target from their lengths
    load_stream("short_after_long");
    target = record_target(20, u_monitor.records_expected - 1);
    $display("short_after_long: target %0.2f core cycles a segment", target);
    test_interval("short_after_long", "short_after_long_cycles", target);
  endtask

  // Eight draws of 62-base segments, reads cut into 108, 61 and 61 bases
  // and into 108, 62 and 62, then reads of 108 and 15 bases in turn. This
  // only measures the interval, so it is not in the list of runs.
  task automatic test_throughput();
    real target_62;
    real target_230;
    real target_232;

    target_62 = real'(2 * 62 + rce_pkg::BAND_WIDTH) / 2.0;
    target_230 = (real'(2 * 108 + rce_pkg::BAND_WIDTH) + 2.0 * real'(2 * 61 + rce_pkg::BAND_WIDTH)) / 6.0;
    target_232 = (real'(2 * 108 + rce_pkg::BAND_WIDTH) + 2.0 * real'(2 * 62 + rce_pkg::BAND_WIDTH)) / 6.0;
    power_on();
    for (int d = 1; d <= 8; d++) begin
      test_interval($sformatf("segments_62_%0d", d), $sformatf("segment_62_cycles_draw%0d", d), target_62);
    end
    test_interval("reads_230", "reads_230_cycles", target_230);
    test_interval("reads_232", "reads_232_cycles", target_232);
    test_short_after_long();
  endtask

  // Random reads that all go through traceback, about 54 edits a path.
  // This only measures the interval, so it is not in the list of runs.
  task automatic test_long_traceback();
    real mean;

    configure_traffic(64, 0, 0, 0, 0, 1);
    run_case("long_traceback");
    steady_interval("long_traceback", 20, 140, mean);
    $display("FIGURE traceback_segment_cycles %0.2f", mean);
  endtask

  // AXI reads by kind: index buckets are one beat, candidate windows longer
  int index_reads = 0;
  int window_reads = 0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arlen == 8'd0) begin
        index_reads++;
      end else begin
        window_reads++;
      end
    end
  end

  // Peak load for power: all 32 lanes scoring unrelated reads back to back,
  // and every segment through traceback. The sign-off takes the activity
  // between two record headers, where the pipeline is full.
  task automatic test_peak();
    int first;
    int last;
    int lanes;
    int candidate_cycles;
    int windows;
    longint cycles;
    longint from_cycle;
    real from_ns;
    real to_ns;
    real busy_pct;

    configure_traffic(64, 0, 0, 0, 0, 1);
    first = setting("peak_first", 20);
    last = setting("peak_last", 140);
    fork
      run_case("peak");
      begin
        while (u_monitor.records < first) begin
          @(posedge core_clk);
        end
        from_ns = $realtime;
        from_cycle = core_cycle;
        windows = window_reads;
        while (u_monitor.records < last) begin
          @(posedge core_clk);
        end
        to_ns = $realtime;
        cycles = core_cycle - from_cycle;
        windows = window_reads - windows;
      end
    join

    // lane share from the candidate windows read in the steady part
    lanes = rce_pkg::TILES * rce_pkg::LANES_PER_TILE;
    candidate_cycles = 2 * rce_pkg::SEG_MAX + rce_pkg::BAND_WIDTH;
    busy_pct = 100.0 * real'(windows) * real'(candidate_cycles) / (real'(lanes) * real'(cycles));
    $display("peak: records %0d to %0d from %0.1f to %0.1f ns, %0d core cycles, %0.2f a record",
             first, last, from_ns, to_ns, cycles, real'(cycles) / real'(last - first));
    $display("peak: %0d index reads and %0d candidate windows in all, %0d windows in the steady part",
             index_reads, window_reads, windows);
    $display("peak: %0d lanes scoring %0.1f%% of the cycles at %0d cycles a candidate", lanes, busy_pct, candidate_cycles);
    $display("FIGURE peak_from_ns %0d", int'($ceil(from_ns)));
    $display("FIGURE peak_to_ns %0d", int'($floor(to_ns)));
    $display("FIGURE peak_lanes_busy_pct %0.1f", busy_pct);
    if (window_reads != rce_pkg::CANDIDATES * u_monitor.records) begin
      miss($sformatf("%0d candidate windows for %0d records, expected %0d a record",
                     window_reads, u_monitor.records, rce_pkg::CANDIDATES));
    end
    if (busy_pct < 95.0) begin
      miss($sformatf("lanes scoring only %0.1f%% of the steady part", busy_pct));
    end
  endtask

  task automatic test_plain(string name, int latency, int ar_stall, int r_stall, int gap, int backpressure, int stall_max);
    configure_traffic(latency, ar_stall, r_stall, gap, backpressure, stall_max);
    run_case(name);
  endtask

  // core reset alone in mid-traffic, then reset_b from the first cycle after release
  task automatic test_core_reset();
    int target;
    int wait_limit;
    longint asserted;

    configure_traffic(64, 0, 0, 0, 10, 4);
    power_on();
    load_case("reset_a");
    target = int'(case_sizes[3]) / 4 + random_below(int'(case_sizes[3]) / 2);
    $display("core reset planned after %0d records", target);
    start_traffic("reset_a");
    while (u_monitor.records < target) begin
      @(posedge core_clk);
    end
    wait_limit = 4000;
    while (u_slave.outstanding == 0 && wait_limit > 0) begin
      @(posedge core_clk);
      wait_limit--;
    end
    if (u_slave.outstanding == 0) begin
      miss("no burst outstanding for the core reset");
    end
    wait_core(random_below(4));
    wait_core_fraction();
    watch_progress = 1'b0;
    core_rst_n = 1'b0;
    asserted = core_cycle;
    $display("core reset at core cycle %0d: %0d beats in, %0d beats out in %0d records, %0d reads outstanding",
             core_cycle, u_driver.sent, u_monitor.received, u_monitor.records, u_slave.outstanding);

    // The monitor compared every beat so far, so they form a prefix.
    $display("before the reset: %0d beats compared with reset_a, %0d misses", u_monitor.received, u_monitor.misses);
    u_driver.enabled = 1'b0;
    u_driver.configure(0, seed);
    load_case("reset_b");
    u_driver.enabled = 1'b1;

    // hold exactly the minimum
    #((32.0 * core_period_ns) * 1ns);
    core_rst_n = 1'b1;
    $display("core reset released after %0d core cycles", core_cycle - asserted);
    @(posedge core_clk);
    #(0.05ns);
    if (s_axis_tvalid !== 1'b1 || s_axis_tdata !== u_driver.beats[0][63:0]) begin
      miss("reset_b's first beat is not presented in the first cycle after release");
    end
    run_traffic("reset_b");
  endtask

  // fabric reset alone with bursts outstanding, which must not change the output
  task automatic test_fabric_reset();
    int target;
    int wait_limit;
    int after;
    longint asserted;

    configure_traffic(64, 0, 0, 0, 0, 1);
    power_on();
    load_case("reset_a");
    target = int'(case_sizes[3]) / 4 + random_below(int'(case_sizes[3]) / 2);
    $display("fabric reset planned after %0d records", target);
    start_traffic("reset_a");
    while (u_monitor.records < target) begin
      @(posedge core_clk);
    end
    wait_limit = 4000;
    while (u_slave.outstanding < 2 && wait_limit > 0) begin
      @(posedge fabric_clk);
      wait_limit--;
    end
    if (u_slave.outstanding < 2) begin
      miss("fewer than two bursts outstanding for the fabric reset");
    end
    wait_fabric(random_below(4));
    #((fabric_period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0)) * 1ns);
    $display("fabric reset at fabric cycle %0d with %0d reads outstanding", fabric_cycle, u_slave.outstanding);
    fabric_rst_n = 1'b0;
    asserted = fabric_cycle;

    // hold exactly the minimum while the slave checks arvalid and rready
    #((32.0 * fabric_period_ns) * 1ns);
    fabric_rst_n = 1'b1;
    $display("fabric reset released after %0d fabric cycles, %0d reads flushed", fabric_cycle - asserted, u_slave.flushed);

    // reads are issued again soon after release
    after = 0;
    @(posedge fabric_clk);
    while (m_axi_arvalid !== 1'b1 && after < 32) begin
      @(posedge fabric_clk);
      after++;
    end
    if (m_axi_arvalid !== 1'b1) begin
      miss("no read address within 32 fabric cycles after the fabric reset");
    end else begin
      $display("first read address %0d fabric cycles after release", after + 1);
    end
    finish_traffic("reset_a");
  endtask

  // all three resets in consecutive core cycles around an R beat's crossing
  task automatic test_all_resets();
    int repeats;
    int first_offset;
    int which_beat;
    int offers;
    real phase;

    configure_traffic(64, 0, 0, 0, 0, 1);
    repeats = setting("repeats", 6);
    first_offset = seed % 3;
    which_beat = 1 + seed % 4;
    phase = 0.1 + 0.8 * real'(random_below(1000)) / 1000.0;
    power_on();
    u_slave.load({cases_dir, "/reset_a"});
    for (int k = 0; k < repeats; k++) begin
      load_stream("reset_a");
      $display("pass %0d of %0d", k + 1, repeats);
      start_traffic("reset_a");

      // count R beats offered from here
      offers = u_slave.offers + which_beat;
      while (u_slave.offers < offers) begin
        @(posedge fabric_clk);
      end
      wait_core(first_offset + k);
      #((phase * core_period_ns) * 1ns);
      watch_progress = 1'b0;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      trst_n = 1'b0;
      $display("all resets at core cycle %0d, %0d core cycles after R beat %0d was offered, %0d reads outstanding",
               core_cycle, first_offset + k, which_beat, u_slave.outstanding);
      u_driver.enabled = 1'b0;
      if (k == repeats - 1) begin
        load_case("reset_b");
      end

      // hold the longest minimum
      #((32.0 * fabric_period_ns) * 1ns);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      trst_n = 1'b1;
      wait_core(8);
    end
    run_traffic("reset_b");
  endtask

  task automatic test_mbist();
    logic [15:0] status;
    logic [7:0] previous;
    logic [31:0] out;

    configure_traffic(64, 0, 0, 0, 0, 1);
    power_on();
    check_tap_registers();
    load_case("smoke");

    // first run, with smoke presented and held off
    $display("MBIST run with all seven SRAMs");
    bist_run_checked(status);
    if (status[2] !== 1'b1 || status[9:3] !== 7'd0) begin
      miss($sformatf("MBIST failed: status %h", status));
    end
    bist_window = 1'b0;
    mbist_write(8'h00, previous);
    if (previous !== MBIST_RUN_ALL) begin
      miss($sformatf("MBIST_CTRL read back %h, expected %h", previous, MBIST_RUN_ALL));
    end
    run_traffic("smoke");

    // second run, stopped by the TAP reset
    $display("second MBIST run, stopped by trst_n");
    load_stream("smoke");
    mbist_write(MBIST_RUN_ALL, previous);
    wait_core(32);
    bist_window = 1'b1;
    u_driver.enabled = 1'b1;
    tap_select(IR_MBIST_STATUS);
    mbist_read(status);
    for (int polls = 0; polls < 8 && status[0] !== 1'b1; polls++) begin
      mbist_read(status);
    end
    if (status[0] !== 1'b1) begin
      miss($sformatf("MBIST_STATUS %h, expected busy", status));
    end
    @(negedge tck);
    #(7ns);
    bist_window = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
    $display("trst_n asserted at core cycle %0d", core_cycle);
    #(2.0 * tck_period_ns * 1ns);
    trst_n = 1'b1;
    tap_idle();
    tap_select(IR_MBIST_CTRL);
    tap_dr(8, 32'd0, out);
    if (out[7:0] !== 8'h00) begin
      miss($sformatf("MBIST_CTRL %h after trst_n, expected 00", out[7:0]));
    end
    tap_select(IR_MBIST_STATUS);
    mbist_read(status);
    $display("MBIST_STATUS %h after trst_n", status);
    if (status[0] !== 1'b0) begin
      miss("MBIST still busy after trst_n");
    end
    run_traffic("smoke");
  endtask

  // MBIST_STATUS index of the SRAM that +drdf_inst or +cf_inst names, or -1
  function automatic int fault_sram(string name);
    case (name)
      "u_pending_arb": return 0;
      "u_ref_arb0": return 1;
      "u_ref_arb1": return 2;
      "u_traceback0.sram[0]": return 3;
      "u_traceback0.sram[1]": return 4;
      "u_traceback1.sram[0]": return 5;
      "u_traceback1.sram[1]": return 6;
      default: return -1;
    endcase
  endfunction

  // A run with every SRAM must fail on the faulty ones alone. A second run
  // with those SRAMs masked off must pass. A coupling fault from the word
  // below into the top word shows only at the last read of the checkerboard
  // pass, so it fails the run only if the BIST waits for that read's result.
  task automatic test_mbist_fault();
    logic [15:0] status;
    logic [7:0] previous;
    logic [6:0] expected;
    logic [6:0] mask;
    string name;
    string coupled;
    int faulty;

    name = "";
    coupled = "";
    void'($value$plusargs("drdf_inst=%s", name));
    void'($value$plusargs("cf_inst=%s", coupled));
    faulty = fault_sram(name);
    if (faulty < 0) begin
      abort($sformatf("+drdf_inst=%s names none of the seven SRAMs", name));
    end
    expected = 7'(1 << faulty);
    $display("read-destructive fault in %s, SRAM %0d", name, faulty);
    if (coupled != "") begin
      faulty = fault_sram(coupled);
      if (faulty < 0) begin
        abort($sformatf("+cf_inst=%s names none of the seven SRAMs", coupled));
      end
      expected |= 7'(1 << faulty);
      $display("coupling fault in %s, SRAM %0d", coupled, faulty);
    end
    power_on();
    tap_idle();

    // run on all seven
    $display("MBIST run with planted faults, fail bits %b expected", expected);
    mbist_write(MBIST_RUN_ALL, previous);
    mbist_wait(status);
    if (status[2] !== 1'b0) begin
      miss($sformatf("MBIST passed with a planted fault: status %h", status));
    end
    if (status[9:3] !== expected) begin
      miss($sformatf("MBIST fail bits %b, expected %b", status[9:3], expected));
    end
    mbist_write(8'h00, previous);

    // run without the faulty SRAMs
    mask = ~expected;
    $display("MBIST run with the faulty SRAMs masked off, mask %b", mask);
    mbist_write({mask, 1'b1}, previous);
    mbist_wait(status);
    if (status[2] !== 1'b1 || status[9:3] !== 7'd0) begin
      miss($sformatf("MBIST failed with the faulty SRAMs masked off: status %h", status));
    end
    mbist_write(8'h00, previous);
    if (previous !== {mask, 1'b1}) begin
      miss($sformatf("MBIST_CTRL read back %h, expected %h", previous, {mask, 1'b1}));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    seed = setting("seed", 1);
    void'($value$plusargs("period_ns=%f", core_period_ns));
    rng = rng ^ (seed * 32'h9e3779b9);
    if (rng == 0) begin
      rng = 1;
    end
    idle_limit = setting("idle_limit", 20000);
    deadline_ns = 1000.0 * real'(setting("timeout_us", 200));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload": begin
        test_workload();
        test_short_segments("short_segments", "short_segment_cycles", 75);
        test_short_segments("short_segments_62", "short_segment_62_cycles", 62);
      end
      "long_traceback": test_long_traceback();
      "throughput": test_throughput();
      "short_after_long": begin
        power_on();
        test_short_after_long();
      end
      "peak": test_peak();
      "mixed": begin
        test_plain("mixed_lengths", 64, 0, 0, 10, 10, 4);
        test_plain("mixed_lengths", 160, 30, 30, 20, 30, 60);
      end
      "config": test_plain("config_change", 64, 0, 0, 5, 0, 1);
      "stalls": test_plain("mixed_lengths", 160, 30, 30, 20, 30, 60);
      "ends": begin
        test_plain("ref_ends_errors", 64, 0, 0, 0, 5, 2);
        run_next_case("window_before");
        run_next_case("ahead_errors");
        test_plain("page_ends", 64, 10, 10, 0, 0, 1);
      end
      "indel": begin
        test_plain("indel_edge", 64, 0, 0, 0, 0, 1);
        run_next_case("lane_slots");
        run_next_case("lane_diagonals");
      end
      "pages": test_plain("page_ends", 64, 10, 10, 0, 0, 1);
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "all_resets": test_all_resets();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
