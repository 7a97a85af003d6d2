// AXI4-Stream output monitor
`timescale 1ns/1ps

module rce_stream_monitor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 4096;

  // expected beats: [73] tlast, [72] 0, [71:64] tkeep, [63:0] tdata
  logic [75:0] expected [MAX_BEATS];
  int count = 0;
  int records_expected = 0;

  // progress
  int received = 0;
  int records = 0;
  bit in_record = 1'b0;
  longint header_cycle [MAX_RECORDS];

  // back-pressure
  int stall_pct = 0;
  int stall_max = 1;
  int stall_left = 0;
  int unsigned rng = 32'h327b23c6;

  // stability
  bit waiting = 1'b0;
  logic [72:0] held = '0;

  bit check_reset_levels = 1'b0;
  longint cycle = 0;
  int misses = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS at %0.3f ns, stream monitor: %s", $realtime, text);
    end
  endfunction

  // load a case's expected beats and rewind
  task automatic load(string dir, int beat_count, int record_count);
    if (beat_count > MAX_BEATS || record_count > MAX_RECORDS) begin
      miss($sformatf("%s has %0d output beats in %0d records, too many", dir, beat_count, record_count));
      beat_count = beat_count > MAX_BEATS ? MAX_BEATS : beat_count;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = '0;
    end
    if (beat_count > 0) begin
      $readmemh({dir, "/expect.hex"}, expected, 0, beat_count - 1);
    end
    count = beat_count;
    records_expected = record_count;
    received = 0;
    records = 0;
    in_record = 1'b0;
    waiting = 1'b0;
  endtask

  task automatic configure(int pct, int longest, int seed);
    stall_pct = pct;
    stall_max = longest < 1 ? 1 : longest;
    stall_left = 0;
    rng = 32'h327b23c6 ^ (seed * 32'hc2b2ae35);
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  function automatic bit done();
    return received >= count;
  endfunction

  // compare one accepted beat
  function automatic void check_beat();
    logic [72:0] want;
    logic [72:0] got;

    got = {tlast, tkeep, tdata};
    want = '0;
    if (received < count) begin
      want = {expected[received][73], expected[received][71:0]};
    end
    if (received >= count) begin
      miss($sformatf("extra beat %0d: tlast %b tkeep %h tdata %h", received, tlast, tkeep, tdata));
    end else if (got !== want) begin
      miss($sformatf("beat %0d (record %0d): expected tlast %b tkeep %h tdata %h, got tlast %b tkeep %h tdata %h",
                     received, records, want[72], want[71:64], want[63:0], tlast, tkeep, tdata));
    end
    if (!in_record && records < MAX_RECORDS) begin
      header_cycle[records] = cycle;
    end
    in_record = tlast !== 1'b1;
    if (tlast === 1'b1) begin
      records++;
      if (records % 64 == 0) begin
        $display("monitor: %0d records at core cycle %0d", records, cycle);
      end
    end
    received++;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // check the stream
    if (rst_n) begin
      if ($isunknown(tvalid)) begin
        miss("m_axis_tvalid unknown");
      end
      if (waiting) begin
        assert (tvalid === 1'b1)
        else miss("m_axis_tvalid fell before the beat was taken");
        assert ({tlast, tkeep, tdata} === held)
        else miss($sformatf("beat changed while waiting: %h then %h", held, {tlast, tkeep, tdata}));
      end
      if (tvalid === 1'b1 && tready) begin
        check_beat();
      end
      waiting = tvalid === 1'b1 && !tready;
      held = {tlast, tkeep, tdata};
    end else begin
      waiting = 1'b0;
      if (check_reset_levels) begin
        assert (tvalid === 1'b0)
        else miss("m_axis_tvalid high during the core reset");
      end
    end

    // draw the next ready
    if (stall_left > 0) begin
      stall_left--;
      tready <= 1'b0;
    end else if (stall_pct > 0 && int'(next_random() % 100) < stall_pct) begin
      stall_left = int'(next_random() % stall_max);
      tready <= 1'b0;
    end else begin
      tready <= 1'b1;
    end
  end

endmodule
