// Traceback cell
module rce_tb_cell
  import rce_pkg::*;
(
  input  logic       clk,
  input  logic       query_valid,
  input  logic       query_start,
  input  logic [1:0] query_base,
  input  logic [1:0] ref_base,
  input  logic       ref_valid,
  input  logic [7:0] up_score,
  input  logic [7:0] left_score,
  output logic [7:0] score,
  output logic [1:0] direction
);

  logic       mismatch;
  logic       diag_first;
  logic       up_first;
  logic [7:0] diag_step;
  logic [7:0] up_step;
  logic [7:0] left_step;
  logic [7:0] min_step;
  logic [1:0] choice;

  assign mismatch = ~ref_valid | (ref_base != query_base);

  // Add one, holding 255
  assign diag_step = score + {7'd0, ~&score};
  assign up_step = up_score + {7'd0, ~&up_score};
  assign left_step = left_score + {7'd0, ~&left_score};

  // Compare the raw values in parallel
  // Inside the band the up and left values are never more than one below the
  // diagonal value, so a match always takes the diagonal. On a mismatch all
  // three options add one, and the raw comparisons give the tie order:
  // diagonal, then up, then left.
  assign diag_first = (score <= up_score) & (score <= left_score);
  assign up_first = up_score <= left_score;

  always_comb begin
    if (~mismatch) begin
      min_step = score;
      choice = DIR_MATCH;
    end else if (diag_first) begin
      min_step = diag_step;
      choice = DIR_SUB;
    end else if (up_first) begin
      min_step = up_step;
      choice = DIR_UP;
    end else begin
      min_step = left_step;
      choice = DIR_LEFT;
    end
  end

  // Row 0 and idle cycles record direction 0
  assign direction = (query_valid & ~query_start) ? choice : DIR_MATCH;

  always_ff @(posedge clk) begin
    if (query_valid & query_start) begin
      score <= '0;
    end else if (query_valid) begin
      score <= min_step;
    end
  end

endmodule
