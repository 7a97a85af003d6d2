// Sliding window minimum over up to 15 hashes
module rce_minimizer_window (
  input  logic        clk,
  input  logic        rst_n,

  // newest k-mer
  input  logic        in_valid,
  input  logic [29:0] in_hash,
  input  logic [6:0]  in_pos,
  input  logic [3:0]  in_window,
  input  logic        in_eval,
  input  logic        in_end,

  // minimum of the window that ends at that k-mer, five cycles later
  output logic        out_eval,
  output logic        out_end,
  output logic        out_found,
  output logic [29:0] out_hash,
  output logic [6:0]  out_pos
);

  localparam int SPAN = 15;

  typedef struct packed {
    logic        valid;
    logic [29:0] hash;
    logic [6:0]  pos;
  } entry_t;

  // Of two entries, b is the older one, so it wins a tie of hashes.
  function automatic entry_t pick(input entry_t a, input entry_t b);
    if (b.valid && (!a.valid || b.hash <= a.hash)) begin
      return b;
    end else begin
      return a;
    end
  endfunction

  // window register, newest in entry 0
  logic [29:0] hash_q [SPAN];
  logic [6:0]  pos_q [SPAN];
  logic [14:0] live;
  logic [4:0]  eval_q;
  logic [4:0]  end_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hash_q[0] <= in_hash;
      pos_q[0] <= in_pos;
      for (int i = 1; i < SPAN; i++) begin
        hash_q[i] <= hash_q[i-1];
        pos_q[i] <= pos_q[i-1];
      end
    end
  end

  // Entries of an earlier segment sit past the newest position, so the
  // position bound also clears them at a segment start.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPAN; i++) begin
      live[i] <= (4'(i) < in_window) && (7'(i) <= in_pos);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_q <= '0;
      end_q <= '0;
    end else begin
      eval_q <= {eval_q[3:0], in_eval};
      end_q <= {end_q[3:0], in_end};
    end
  end

  // comparison tree, one level a cycle
  entry_t level1 [8];
  entry_t level2 [4];
  entry_t level3 [2];
  entry_t level4;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 7; n++) begin
      level1[n] <= pick({live[2*n], hash_q[2*n], pos_q[2*n]}, {live[2*n+1], hash_q[2*n+1], pos_q[2*n+1]});
    end
    level1[7] <= {live[14], hash_q[14], pos_q[14]};
    for (int n = 0; n < 4; n++) begin
      level2[n] <= pick(level1[2*n], level1[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      level3[n] <= pick(level2[2*n], level2[2*n+1]);
    end
    level4 <= pick(level3[0], level3[1]);
  end

  assign out_eval = eval_q[4];
  assign out_end = end_q[4];
  assign out_found = level4.valid;
  assign out_hash = level4.hash;
  assign out_pos = level4.pos;

endmodule
