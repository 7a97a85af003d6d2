// Chapala-RCE scoring cell

module rce_score_cell (
  input  logic       core_clk,
  input  logic       query_valid,
  input  logic       query_start,
  input  logic       query_chain,
  input  logic [1:0] query_base,
  input  logic [1:0] chain0_base,
  input  logic       chain0_valid,
  input  logic [1:0] chain1_base,
  input  logic       chain1_valid,
  input  logic [7:0] up_score,
  input  logic [7:0] up_step,
  input  logic [7:0] left_score,
  input  logic [7:0] left_step,
  output logic [7:0] score,
  output logic [7:0] step
);

  logic [1:0] ref_base;
  logic       ref_valid;
  logic       mismatch;
  logic       diag_first;
  logic       up_first;
  logic [7:0] min_step;

  // Select the reference chain
  assign ref_base = query_chain ? chain1_base : chain0_base;
  assign ref_valid = query_chain ? chain1_valid : chain0_valid;
  assign mismatch = ~ref_valid | (ref_base != query_base);

  // Add one, holding 255
  assign step = score + {7'd0, ~&score};

  // Compare the raw values in parallel
  assign diag_first = (score <= up_score) & (score <= left_score);
  assign up_first = up_score < left_score;

  // Pick the smallest incremented value
  always_comb begin
    if (diag_first) begin
      min_step = step;
    end else if (up_first) begin
      min_step = up_step;
    end else begin
      min_step = left_step;
    end
  end

  // Update on a mismatch, clear on row 0
  // A match keeps the diagonal value, because inside the band the up and left
  // values are never more than one below it. The three-way minimum is therefore
  // needed only on a mismatch.
  always_ff @(posedge core_clk) begin
    if (query_valid & query_start) begin
      score <= '0;
    end else if (query_valid & mismatch) begin
      score <= min_step;
    end
  end

endmodule
