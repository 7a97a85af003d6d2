// k-mer hash, three pipeline stages
module rce_minimizer_hash
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic [29:0] kmer,
  output logic [29:0] hash
);

  localparam int TERMS = 18;

  // bit positions of the multiplier's set bits
  function automatic int term_shift(input int index);
    int seen;
    seen = 0;
    for (int b = 0; b < 30; b++) begin
      if (HASH_MULT[b]) begin
        if (seen == index) begin
          return b;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic int count_terms();
    int total;
    total = 0;
    for (int b = 0; b < 30; b++) begin
      total += int'(HASH_MULT[b]);
    end
    return total;
  endfunction

  function automatic logic [29:0] csa_sum(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [29:0] csa_carry(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [28:0] majority;
    majority = (a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]);
    return {majority, 1'b0};
  endfunction

  // stage 1: eighteen shifted copies reduced to four
  logic [29:0] level0 [TERMS];
  logic [29:0] level1 [12];
  logic [29:0] level2 [8];
  logic [29:0] level3 [6];
  logic [29:0] level4 [4];

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      level0[t] = kmer << term_shift(t);
    end
    for (int g = 0; g < 6; g++) begin
      level1[2*g] = csa_sum(level0[3*g], level0[3*g+1], level0[3*g+2]);
      level1[2*g+1] = csa_carry(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  logic [29:0] partial [4];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      partial[v] <= level4[v];
    end
  end

  // stage 2: four to two
  logic [29:0] level5 [3];
  logic [29:0] sum_q;
  logic [29:0] carry_q;

  always_comb begin
    level5[0] = csa_sum(partial[0], partial[1], partial[2]);
    level5[1] = csa_carry(partial[0], partial[1], partial[2]);
    level5[2] = partial[3];
  end

  always_ff @(posedge clk) begin
    sum_q <= csa_sum(level5[0], level5[1], level5[2]);
    carry_q <= csa_carry(level5[0], level5[1], level5[2]);
  end

  // stage 3: carry-propagate add
  always_ff @(posedge clk) begin
    hash <= sum_q + carry_q;
  end

  eighteen_terms : assert property (@(posedge clk) count_terms() == TERMS);

endmodule
