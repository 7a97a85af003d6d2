// Scan shift driver
`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 64
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] state [CHAINS];

  // Step one chain's sequence
  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    clock = 1'b0;
    forever begin
      #5 clock = ~clock;
    end
  end

  // Seed each chain with a sequence of its own
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      scan_in[chain] = 1'b0;
    end
  end

  // Set scan_in and sample scan_out while the clock is low
  // Row t holds the bit that the next rising edge takes in and what the
  // chain gave out before that edge, so a chain of L flops gives
  // out[t] = in[t - L].
  initial begin
    $display("shift start: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #1;
      $display("shift %0d in %b out %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
