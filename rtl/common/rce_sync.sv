// Clock-domain synchronizer
module rce_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] chain;

  // Only the next stage may load chain[0], because it samples a foreign
  // signal and can go metastable.
  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      chain[i] <= chain[i-1];
    end
  end

  assign q = chain[STAGES-1];

endmodule
