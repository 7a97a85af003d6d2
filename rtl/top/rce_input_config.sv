// Configuration slots
module rce_input_config
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beat 0 and beat 1 of a configuration packet
  input  logic        load_first,
  input  logic        load_second,
  input  logic [1:0]  target,
  input  logic [63:0] beat,

  output config_t     cfg [CONFIG_SLOTS]
);

  // beat 0 fields, clamped as stored
  logic [3:0] window;
  logic [4:0] index_log2;

  always_comb begin
    if (beat[7:0] == 8'd0) begin
      window = 4'd1;
    end else if (beat[7:0] > 8'd15) begin
      window = 4'd15;
    end else begin
      window = beat[3:0];
    end
  end

  assign index_log2 = (beat[28:24] > 5'd24) ? 5'd24 : beat[28:24];

  for (genvar s = 0; s < CONFIG_SLOTS; s++) begin : g_slot
    logic first_clk;
    logic second_clk;

    rce_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((load_first & (target == 2'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rce_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((load_second & (target == 2'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    logic [3:0]  window_q;
    logic [7:0]  band_offset_q;
    logic [7:0]  threshold_q;
    logic [4:0]  index_log2_q;
    logic [31:0] ref_length_q;
    logic [31:0] index_base_q;
    logic [31:0] ref_base_q;

    always_ff @(posedge first_clk) begin
      if (!rst_n) begin
        window_q <= CFG_WINDOW_RESET;
        band_offset_q <= CFG_BAND_OFFSET_RESET;
        threshold_q <= CFG_THRESHOLD_RESET;
        index_log2_q <= CFG_INDEX_LOG2_RESET;
        ref_length_q <= 32'd0;
      end else begin
        window_q <= window;
        band_offset_q <= beat[15:8];
        threshold_q <= beat[23:16];
        index_log2_q <= index_log2;
        ref_length_q <= beat[63:32];
      end
    end

    // Clear the low four address bits here, so that no user has to.
    always_ff @(posedge second_clk) begin
      if (!rst_n) begin
        index_base_q <= 32'd0;
        ref_base_q <= 32'd0;
      end else begin
        index_base_q <= {beat[31:4], 4'd0};
        ref_base_q <= {beat[63:36], 4'd0};
      end
    end

    assign cfg[s].window = window_q;
    assign cfg[s].band_offset = band_offset_q;
    assign cfg[s].threshold = threshold_q;
    assign cfg[s].index_log2 = index_log2_q;
    assign cfg[s].ref_length = ref_length_q;
    assign cfg[s].index_base = index_base_q;
    assign cfg[s].ref_base = ref_base_q;
  end

endmodule
