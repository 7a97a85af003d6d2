// Chapala-RCE scoring lane

module rce_lane #(
  parameter int BAND_WIDTH = 32,
  parameter int DIAG_BITS = $clog2(BAND_WIDTH)
) (
  input  logic                        core_clk,
  input  logic [BAND_WIDTH-1:0]       query_valid,
  input  logic [BAND_WIDTH-1:0]       query_start,
  input  logic [BAND_WIDTH-1:0]       query_chain,
  input  logic [BAND_WIDTH-1:0][1:0]  query_base,
  input  logic [1:0]                  ref_base,
  input  logic                        ref_valid,
  output logic [7:0]                  best_score,
  output logic [DIAG_BITS-1:0]        best_end
);

  localparam logic [7:0] INF = 8'hFF;

  logic [BAND_WIDTH:0][1:0]        chain_base;
  logic [BAND_WIDTH:0]             chain_valid;
  logic [BAND_WIDTH+1:0][7:0]      band_score;
  logic [BAND_WIDTH+1:0][7:0]      band_step;
  logic [BAND_WIDTH-2:0][7:0]      run_score;
  logic [BAND_WIDTH-2:0][DIAG_BITS-1:0] run_end;

  // Shift the reference toward cell 0
  // Both reference chains share these registers. Chain 1 runs one cycle behind
  // chain 0, which places it one entry lower, so cell d takes chain 0 from entry
  // d+1 and chain 1 from entry d.
  always_ff @(posedge core_clk) begin
    chain_base <= {ref_base, chain_base[BAND_WIDTH:1]};
    chain_valid <= {ref_valid, chain_valid[BAND_WIDTH:1]};
  end

  // Close the band
  assign band_score[0] = INF;
  assign band_step[0] = INF;
  assign band_score[BAND_WIDTH+1] = INF;
  assign band_step[BAND_WIDTH+1] = INF;

  // Place one cell per diagonal, cell d on band entry d+1
  for (genvar d = 0; d < BAND_WIDTH; d++) begin : diagonal
    rce_score_cell u_cell (
      .core_clk     (core_clk),
      .query_valid  (query_valid[d]),
      .query_start  (query_start[d]),
      .query_chain  (query_chain[d]),
      .query_base   (query_base[d]),
      .chain0_base  (chain_base[d+1]),
      .chain0_valid (chain_valid[d+1]),
      .chain1_base  (chain_base[d]),
      .chain1_valid (chain_valid[d]),
      .up_score     (band_score[d+2]),
      .up_step      (band_step[d+2]),
      .left_score   (band_score[d]),
      .left_step    (band_step[d]),
      .score        (band_score[d+1]),
      .step         (band_step[d+1])
    );
  end

  // Start the minimum chain at cell 0
  // Cell 0 needs no stage of its own. Its final value stays in its register
  // until the next candidate's row 0 reaches it, which is after stage 1 reads it.
  assign run_score[0] = band_score[1];
  assign run_end[0] = '0;

  // Merge one cell per stage, the lower diagonal winning ties
  // Every stage shifts each cycle, and only the value that follows the last
  // query element is used. Each stage holds just the bits its diagonal needs.
  for (genvar d = 1; d < BAND_WIDTH - 1; d++) begin : stage
    localparam int END_BITS = $clog2(d + 1);

    logic [7:0]          score_q;
    logic [END_BITS-1:0] end_q;

    always_ff @(posedge core_clk) begin
      if (band_score[d+1] < run_score[d-1]) begin
        score_q <= band_score[d+1];
        end_q <= END_BITS'(d);
      end else begin
        score_q <= run_score[d-1];
        end_q <= END_BITS'(run_end[d-1]);
      end
    end

    assign run_score[d] = score_q;
    assign run_end[d] = DIAG_BITS'(end_q);
  end

  // Merge the last cell into the result
  always_comb begin
    if (band_score[BAND_WIDTH] < run_score[BAND_WIDTH-2]) begin
      best_score = band_score[BAND_WIDTH];
      best_end = DIAG_BITS'(BAND_WIDTH - 1);
    end else begin
      best_score = run_score[BAND_WIDTH-2];
      best_end = run_end[BAND_WIDTH-2];
    end
  end

endmodule
