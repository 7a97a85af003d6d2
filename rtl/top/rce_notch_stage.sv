// Tile notch pipeline stage
module rce_notch_stage (
  input  logic        clk,
  input  logic        rst_n,

  // from dispatch
  input  logic        disp_start_in,
  input  logic        disp_qvalid_in,
  input  logic [1:0]  disp_qbase_in,
  input  logic        disp_last_in,
  input  logic        disp_chain_in,
  input  logic [3:0]  disp_lane_en_in,
  input  logic [7:0]  disp_rbase_in,
  input  logic [3:0]  disp_rvalid_in,

  // to the tile
  output logic        disp_start_out,
  output logic        disp_qvalid_out,
  output logic [1:0]  disp_qbase_out,
  output logic        disp_last_out,
  output logic        disp_chain_out,
  output logic [3:0]  disp_lane_en_out,
  output logic [7:0]  disp_rbase_out,
  output logic [3:0]  disp_rvalid_out,

  // from the tile
  input  logic [3:0]  res_valid_in,
  input  logic [31:0] res_score_in,
  input  logic [23:0] res_end_in,

  // to select
  output logic [3:0]  res_valid_out,
  output logic [31:0] res_score_out,
  output logic [23:0] res_end_out
);

  // Register the valid bits with reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_start_out <= 1'b0;
      disp_qvalid_out <= 1'b0;
      disp_last_out <= 1'b0;
      disp_rvalid_out <= '0;
      res_valid_out <= '0;
    end else begin
      disp_start_out <= disp_start_in;
      disp_qvalid_out <= disp_qvalid_in;
      disp_last_out <= disp_last_in;
      disp_rvalid_out <= disp_rvalid_in;
      res_valid_out <= res_valid_in;
    end
  end

  // Register the data
  always_ff @(posedge clk) begin
    disp_qbase_out <= disp_qbase_in;
    disp_chain_out <= disp_chain_in;
    disp_lane_en_out <= disp_lane_en_in;
    disp_rbase_out <= disp_rbase_in;
    res_score_out <= res_score_in;
    res_end_out <= res_end_in;
  end

endmodule
