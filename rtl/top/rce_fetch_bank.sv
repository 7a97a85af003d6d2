// Clock-gated register bank
module rce_fetch_bank #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // gate the bank clock
  rce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // load on every gated edge
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
