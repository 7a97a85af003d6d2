// Dispatch lane reference shifter
module rce_dispatch_lane #(
  parameter int LEAD = 0
) (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] word,
  output logic [1:0]  base
);

  logic [LEAD+63:0] shift;

  // Load a word above the LEAD bits still owed by the word before
  always_ff @(posedge clk) begin
    if (load) begin
      shift[LEAD+63:LEAD] <= word;
    end else begin
      shift[LEAD+63:LEAD] <= {1'b0, shift[LEAD+63:LEAD+1]};
    end
  end

  // Shift one bit a cycle below the load field
  if (LEAD > 0) begin : g_lead
    always_ff @(posedge clk) begin
      shift[LEAD-1:0] <= shift[LEAD:1];
    end
  end

  assign base = shift[1:0];

endmodule
