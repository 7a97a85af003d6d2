// AXI4-Stream input driver
`timescale 1ns/1ps

module rce_stream_driver (
  input  logic        clk,
  input  logic        rst_n,

  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  localparam int MAX_BEATS = 16384;

  // beats of the case: [73] tlast, [72] tuser, [71:64] tkeep, [63:0] tdata
  logic [75:0] beats [MAX_BEATS];
  int count = 0;
  int sent = 0;

  // settings
  bit enabled = 1'b0;
  int gap_pct = 0;
  int unsigned rng = 32'h6b8b4567;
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
      $display("MISS at %0.3f ns, stream driver: %s", $realtime, text);
    end
  endfunction

  // load a case's input beats and rewind
  task automatic load(string dir, int beat_count);
    if (beat_count > MAX_BEATS) begin
      miss($sformatf("%s has %0d input beats, more than %0d", dir, beat_count, MAX_BEATS));
      beat_count = MAX_BEATS;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = '0;
    end
    $readmemh({dir, "/stream.hex"}, beats, 0, beat_count - 1);
    count = beat_count;
    sent = 0;
    enabled = 1'b0;
  endtask

  task automatic configure(int gap, int seed);
    gap_pct = gap;
    rng = 32'h6b8b4567 ^ (seed * 32'h85ebca6b);
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  function automatic bit done();
    return sent >= count;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tdata <= '0;
      tkeep <= '0;
      tuser <= 1'b0;
      tlast <= 1'b0;
    end else begin
      cycle++;

      // count the beat taken at this edge
      if ($isunknown(tready)) begin
        miss("s_axis_tready unknown");
      end
      if (tvalid && tready) begin
        sent++;
      end

      // hold, present the next beat, or idle
      if (tvalid && !tready) begin
        tvalid <= 1'b1;
      end else if (enabled && sent < count && !(gap_pct > 0 && int'(next_random() % 100) < gap_pct)) begin
        tdata <= beats[sent][63:0];
        tkeep <= beats[sent][71:64];
        tuser <= beats[sent][72];
        tlast <= beats[sent][73];
        tvalid <= 1'b1;
      end else begin
        tdata <= '0;
        tkeep <= '0;
        tuser <= 1'b0;
        tlast <= 1'b0;
        tvalid <= 1'b0;
      end
    end
  end

  // input ready while the core reset is held
  always @(posedge clk) begin
    if (!rst_n && check_reset_levels) begin
      assert (tready === 1'b0)
      else miss("s_axis_tready high during the core reset");
    end
  end

endmodule
