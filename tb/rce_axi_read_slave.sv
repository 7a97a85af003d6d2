// AXI4 read slave model
`timescale 1ns/1ps

module rce_axi_read_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // 32 MB, which holds an index of 2^20 buckets below a reference
  localparam int WORDS = 1 << 21;
  localparam int ERROR_SLOTS = 256;
  localparam int QUEUE_DEPTH = 256;

  // memory image and error lines
  logic [127:0] mem [WORDS];
  logic [31:0] error_words [ERROR_SLOTS];
  int error_count = 0;

  // settings
  int latency = 64;
  int ar_stall_pct = 0;
  int r_stall_pct = 0;
  int max_reads = 32;
  int unsigned rng = 32'h2545f491;
  bit check_reset_levels = 1'b0;

  // accepted reads, served in order
  logic [31:0] queue_addr [QUEUE_DEPTH];
  int queue_beats [QUEUE_DEPTH];
  longint queue_cycle [QUEUE_DEPTH];
  int head = 0;
  int tail = 0;
  int outstanding = 0;
  int beat = 0;

  // address channel held by the master
  bit ar_waiting = 1'b0;
  logic [31:0] held_addr = '0;
  logic [7:0] held_len = '0;

  // statistics
  longint cycle = 0;
  int reads = 0;
  int beats_sent = 0;
  int offers = 0;
  int error_beats = 0;
  int flushed = 0;
  int misses = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(int pct);
    return pct > 0 && int'(next_random() % 100) < pct;
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= 20) begin
      $display("MISS at %0.3f ns, axi slave: %s", $realtime, text);
    end
  endfunction

  function automatic bit is_error(logic [31:0] word);
    for (int i = 0; i < error_count; i++) begin
      if (error_words[i] == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // load a case's memory image and error lines
  task automatic load(string dir);
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = '0;
    end
    for (int i = 0; i < ERROR_SLOTS; i++) begin
      error_words[i] = '1;
    end
    $readmemh({dir, "/dram.hex"}, mem);
    $readmemh({dir, "/errors.hex"}, error_words);
    error_count = 0;
    while (error_count < ERROR_SLOTS && error_words[error_count] != 32'hffffffff) begin
      error_count++;
    end
    $display("axi slave: loaded %s, %0d error lines", dir, error_count);
  endtask

  task automatic configure(int read_latency, int ar_stall, int r_stall, int reads_accepted, int seed);
    latency = read_latency < 1 ? 1 : read_latency;
    ar_stall_pct = ar_stall;
    r_stall_pct = r_stall;
    max_reads = reads_accepted < 1 ? 1 : (reads_accepted > QUEUE_DEPTH ? QUEUE_DEPTH : reads_accepted);
    rng = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng == 0) begin
      rng = 1;
    end
    $display("axi slave: latency %0d, AR stalls %0d%%, R stalls %0d%%, %0d reads accepted", latency, ar_stall_pct, r_stall_pct, max_reads);
  endtask

  // The integrator flushes the interconnect with the fabric reset, so
  // every accepted read is dropped here.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed = flushed + outstanding;
      head = 0;
      tail = 0;
      outstanding = 0;
      beat = 0;
      ar_waiting = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'd0;
      rdata <= '0;
    end else begin
      logic [31:0] word;

      cycle++;

      // check the address channel
      if ($isunknown(arvalid) || $isunknown(rready)) begin
        miss("arvalid or rready unknown");
      end
      if (ar_waiting) begin
        assert (arvalid === 1'b1)
        else miss("arvalid fell before arready");
        assert (araddr === held_addr && arlen === held_len)
        else miss($sformatf("araddr or arlen changed while waiting: %h/%0d then %h/%0d", held_addr, held_len, araddr, arlen));
      end

      // accept a read
      if (arvalid && arready) begin
        assert (arlen <= 8'd3)
        else miss($sformatf("arlen %0d at %h", arlen, araddr));
        assert (araddr[3:0] == 4'd0)
        else miss($sformatf("araddr %h not on a 16-byte beat", araddr));
        assert (int'(araddr[11:0]) + (int'(arlen) + 1) * 16 <= 4096)
        else miss($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", araddr, int'(arlen) + 1));
        assert (araddr < WORDS * 16)
        else miss($sformatf("burst at %h is outside the memory image", araddr));
        queue_addr[tail] = araddr;
        queue_beats[tail] = int'(arlen) + 1;
        queue_cycle[tail] = cycle;
        tail = (tail + 1) % QUEUE_DEPTH;
        outstanding++;
        reads++;
      end
      ar_waiting = arvalid === 1'b1 && arready === 1'b0;
      held_addr = araddr;
      held_len = arlen;

      // retire a data beat
      if (rvalid && rready) begin
        assert (outstanding > 0)
        else miss("R beat with no read outstanding");
        beats_sent++;
        if (rresp != 2'd0) begin
          error_beats++;
        end
        if (rlast) begin
          head = (head + 1) % QUEUE_DEPTH;
          outstanding--;
          beat = 0;
        end else begin
          beat++;
        end
      end

      // offer the next data beat
      if (rvalid && !rready) begin
        rvalid <= 1'b1;
      end else if (outstanding > 0 && cycle >= queue_cycle[head] + latency - 1 && !chance(r_stall_pct)) begin
        word = (queue_addr[head] >> 4) + beat;
        rdata <= mem[word[20:0]];
        rresp <= is_error(word) ? 2'd2 : 2'd0;
        rlast <= beat == queue_beats[head] - 1;
        rvalid <= 1'b1;
        offers++;
      end else begin
        rdata <= '0;
        rresp <= 2'd0;
        rlast <= 1'b0;
        rvalid <= 1'b0;
      end

      arready <= outstanding < max_reads && !chance(ar_stall_pct);
    end
  end

  // outputs of the master while the fabric reset is held
  always @(posedge clk) begin
    if (!rst_n && check_reset_levels) begin
      assert (arvalid === 1'b0 && rready === 1'b0)
      else miss($sformatf("arvalid %b rready %b during the fabric reset", arvalid, rready));
    end
  end

endmodule
