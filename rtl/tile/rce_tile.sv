// Chapala-RCE scoring tile

// res_valid rises BAND_WIDTH + 3 cycles after the cycle that presents the
// last query element (disp_last), so 2L + BAND_WIDTH + 3 cycles after disp_start.
module rce_tile #(
  parameter int BAND_WIDTH = rce_pkg::BAND_WIDTH,
  parameter int SCAN_CHAINS = rce_pkg::TILE_SCAN_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   disp_qvalid,
  input  logic                   disp_start,
  input  logic                   disp_last,
  input  logic                   disp_chain,
  input  logic [1:0]             disp_qbase,
  input  logic [3:0]             disp_lane_en,
  input  logic [7:0]             disp_rbase,
  input  logic [3:0]             disp_rvalid,
  output logic [3:0]             res_valid,
  output logic [31:0]            res_score,
  output logic [23:0]            res_end
);

  localparam int LANES = 4;
  localparam int DIAG_BITS = $clog2(BAND_WIDTH);

  logic                        pin_reset_n;
  logic                        pin_query_valid;
  logic                        pin_start;
  logic                        pin_last;
  logic                        pin_chain;
  logic [1:0]                  pin_query_base;
  logic [LANES-1:0]            pin_lane_enable;
  logic [LANES-1:0][1:0]       pin_ref_base;
  logic [LANES-1:0]            pin_ref_valid;

  logic [BAND_WIDTH-1:0]       query_valid;
  logic [BAND_WIDTH-1:0]       query_start;
  logic [BAND_WIDTH-1:0]       query_last;
  logic [BAND_WIDTH-1:0]       query_chain;
  logic [BAND_WIDTH-1:0][1:0]  query_base;

  logic                        result_due;
  logic                        result_chain;
  logic [1:0][LANES-1:0]       lane_enable;
  logic [LANES-1:0]            result_take;

  logic [LANES-1:0][7:0]       lane_score;
  logic [LANES-1:0][DIAG_BITS-1:0] lane_end;

  // Pass the scan chains through
  // The chains are stitched in the layout.
  assign scan_out = scan_in;

  // Register the control inputs
  always_ff @(posedge core_clk) begin
    pin_reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!pin_reset_n) begin
      pin_query_valid <= 1'b0;
      pin_start <= 1'b0;
      pin_last <= 1'b0;
      pin_chain <= 1'b0;
      pin_lane_enable <= '0;
    end else begin
      pin_query_valid <= disp_qvalid;
      pin_start <= disp_start;
      pin_last <= disp_last;
      pin_chain <= disp_chain;
      pin_lane_enable <= disp_lane_en;
    end
  end

  // Register the data inputs
  always_ff @(posedge core_clk) begin
    pin_query_base <= disp_qbase;
    pin_ref_base <= disp_rbase;
    pin_ref_valid <= disp_rvalid;
  end

  // Shift the query toward cell BAND_WIDTH-1
  always_ff @(posedge core_clk) begin
    if (!pin_reset_n) begin
      query_valid <= '0;
      query_start <= '0;
      query_last <= '0;
      query_chain <= '0;
    end else begin
      query_valid <= {query_valid[BAND_WIDTH-2:0], pin_query_valid};
      query_start <= {query_start[BAND_WIDTH-2:0], pin_start};
      query_last <= {query_last[BAND_WIDTH-2:0], pin_last};
      query_chain <= {query_chain[BAND_WIDTH-2:0], pin_chain};
    end
  end

  always_ff @(posedge core_clk) begin
    query_base <= {query_base[BAND_WIDTH-2:0], pin_query_base};
  end

  // Mark the cycle of the last merge
  always_ff @(posedge core_clk) begin
    if (!pin_reset_n) begin
      result_due <= 1'b0;
      result_chain <= 1'b0;
    end else begin
      result_due <= query_valid[BAND_WIDTH-1] & query_last[BAND_WIDTH-1];
      result_chain <= query_chain[BAND_WIDTH-1];
    end
  end

  // Keep the lane enables per reference chain
  // The next candidate starts before this one's result is out, and it always
  // uses the other chain.
  always_ff @(posedge core_clk) begin
    if (!pin_reset_n) begin
      lane_enable <= '0;
    end else if (pin_query_valid & pin_start) begin
      lane_enable[pin_chain] <= pin_lane_enable;
    end
  end

  assign result_take = result_due ? lane_enable[result_chain] : '0;

  // Instantiate the lanes
  for (genvar m = 0; m < LANES; m++) begin : lane
    rce_lane #(
      .BAND_WIDTH (BAND_WIDTH),
      .DIAG_BITS  (DIAG_BITS)
    ) u_lane (
      .core_clk    (core_clk),
      .query_valid (query_valid),
      .query_start (query_start),
      .query_chain (query_chain),
      .query_base  (query_base),
      .ref_base    (pin_ref_base[m]),
      .ref_valid   (pin_ref_valid[m]),
      .best_score  (lane_score[m]),
      .best_end    (lane_end[m])
    );
  end

  // Register the results
  always_ff @(posedge core_clk) begin
    if (!pin_reset_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= result_take;
    end
  end

  for (genvar m = 0; m < LANES; m++) begin : result
    logic [7:0]           score_q;
    logic [DIAG_BITS-1:0] end_q;

    always_ff @(posedge core_clk) begin
      if (!pin_reset_n) begin
        score_q <= '0;
        end_q <= '0;
      end else if (result_take[m]) begin
        score_q <= lane_score[m];
        end_q <= lane_end[m];
      end
    end

    assign res_score[8*m+7:8*m] = score_q;
    assign res_end[6*m+5:6*m] = 6'(end_q);
  end

endmodule
