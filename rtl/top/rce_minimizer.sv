// Minimizer selection
module rce_minimizer
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // written segments, from the input unit
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [5:0]   seg_addr,
  input  logic [6:0]   seg_len,
  input  logic [1:0]   seg_cfg,

  input  config_t      cfg [CONFIG_SLOTS],

  // pending SRAM read
  output logic         rd_req,
  output logic [5:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,

  // selections, to fetch
  output logic                 mz_valid,
  input  logic                 mz_ready,
  output logic [5:0]           mz_addr,
  output logic [6:0]           mz_len,
  output logic [1:0]           mz_cfg,
  output logic [2:0]           mz_count,
  output logic [3:0][6:0]      mz_pos,
  output logic [3:0][29:0]     mz_hash
);

  localparam int SHIFT_BITS = 2 * (SEG_MAX - KMER);

  typedef enum logic [1:0] {
    F_IDLE,
    F_REQUEST,
    F_WAIT,
    F_RUN
  } front_t;

  // Segments between acceptance and the output register. With the output
  // register counted too, at most two are held, so a finished selection
  // always has either the output register or its own list to wait in.
  logic [1:0] held;
  logic       accept;
  logic       transfer;

  assign accept = seg_valid & seg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + 2'(accept) - 2'(transfer);
    end
  end

  // Segment details, in acceptance order. The queue holds exactly the
  // held segments.
  logic [1:0][14:0] info;
  logic [14:0]      info_head;
  logic             info_kept;

  assign info_kept = 1'(held - 2'(transfer));

  always_ff @(posedge clk) begin
    if (transfer) begin
      info[0] <= info[1];
    end
    if (accept) begin
      info[info_kept] <= {seg_addr, seg_len, seg_cfg};
    end
  end

  assign info_head = info[0];

  // front: read the word, then one k-mer a cycle
  front_t                state;
  logic [5:0]            word_addr;
  logic [3:0]            window;
  logic                  no_kmer;
  logic [29:0]           kmer;
  logic [6:0]            position;
  logic [6:0]            left;
  logic                  token_end;
  logic [SHIFT_BITS-1:0] bases;
  logic [29:0]           first_kmer;

  assign seg_ready = (state == F_IDLE) & ((held + 2'(mz_valid)) < 2'd2);
  assign rd_req = state == F_REQUEST;
  assign rd_addr = word_addr;
  assign token_end = no_kmer | (left == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= F_IDLE;
    end else begin
      case (state)
        F_IDLE: begin
          if (accept) begin
            state <= (seg_len < 7'(KMER)) ? F_RUN : F_REQUEST;
          end
        end
        F_REQUEST: begin
          if (rd_gnt) begin
            state <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (rd_valid) begin
            state <= F_RUN;
          end
        end
        F_RUN: begin
          if (token_end) begin
            state <= F_IDLE;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_addr <= seg_addr;
      window <= cfg[seg_cfg].window;
      no_kmer <= seg_len < 7'(KMER);
      left <= seg_len - 7'(KMER);
      position <= 7'd0;
    end else if (state == F_RUN) begin
      left <= left - 7'd1;
      position <= position + 7'd1;
    end
  end

  // first base in the most significant bits
  always_comb begin
    for (int m = 0; m < KMER; m++) begin
      first_kmer[2*(KMER-1-m) +: 2] = rd_data[2*m +: 2];
    end
  end

  logic bases_clk;

  rce_clock_gate u_bases_gate (
    .clk         (clk),
    .enable      ((state == F_WAIT) | (state == F_RUN)),
    .test_enable (scan_en),
    .gated_clk   (bases_clk)
  );

  always_ff @(posedge bases_clk) begin
    if (state == F_WAIT) begin
      kmer <= first_kmer;
      bases <= rd_data[2*KMER +: SHIFT_BITS];
    end else begin
      kmer <= {kmer[27:0], bases[1:0]};
      bases <= bases >> 2;
    end
  end

  // k-mer token: valid k-mer, window, evaluate, last of the segment
  logic       token_valid;
  logic       token_kmer;
  logic       token_eval;

  assign token_valid = state == F_RUN;
  assign token_kmer = token_valid & ~no_kmer;
  assign token_eval = token_kmer & ((position >= 7'(window) - 7'd1) | token_end);

  // hash, with the token delayed alongside
  logic [29:0] hash;
  logic [2:0]  kmer_d;
  logic [2:0]  eval_d;
  logic [2:0]  end_d;
  logic [6:0]  position_d [3];
  logic [3:0]  window_d [3];

  rce_minimizer_hash u_hash (
    .clk  (clk),
    .kmer (kmer),
    .hash (hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kmer_d <= '0;
      eval_d <= '0;
      end_d <= '0;
    end else begin
      kmer_d <= {kmer_d[1:0], token_kmer};
      eval_d <= {eval_d[1:0], token_eval};
      end_d <= {end_d[1:0], token_valid & token_end};
    end
  end

  always_ff @(posedge clk) begin
    position_d[0] <= position;
    window_d[0] <= window;
    for (int s = 1; s < 3; s++) begin
      position_d[s] <= position_d[s-1];
      window_d[s] <= window_d[s-1];
    end
  end

  // window minimum
  logic        min_eval;
  logic        min_end;
  logic        min_found;
  logic [29:0] min_hash;
  logic [6:0]  min_pos;

  rce_minimizer_window u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (kmer_d[2]),
    .in_hash   (hash),
    .in_pos    (position_d[2]),
    .in_window (window_d[2]),
    .in_eval   (eval_d[2]),
    .in_end    (end_d[2]),
    .out_eval  (min_eval),
    .out_end   (min_end),
    .out_found (min_found),
    .out_hash  (min_hash),
    .out_pos   (min_pos)
  );

  // Drop a minimizer equal to the previous window's. Windows that share a
  // minimizer are always consecutive, so this leaves distinct positions.
  logic        last_valid;
  logic [6:0]  last_pos;
  logic        cand_valid;
  logic        cand_end;
  logic [29:0] cand_hash;
  logic [6:0]  cand_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      cand_valid <= 1'b0;
      cand_end <= 1'b0;
    end else begin
      cand_valid <= min_eval & min_found & ~(last_valid & (last_pos == min_pos));
      cand_end <= min_end;
      if (min_end) begin
        last_valid <= 1'b0;
      end else if (min_eval && min_found) begin
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (min_eval) begin
      last_pos <= min_pos;
    end
    cand_hash <= min_hash;
    cand_pos <= min_pos;
  end

  // insertion into the four smallest (H, p)
  logic [3:0]       list_valid;
  logic [3:0][29:0] list_hash;
  logic [3:0][6:0]  list_pos;
  logic [3:0]       smaller;
  logic [3:0]       new_valid;
  logic [3:0][29:0] new_hash;
  logic [3:0][6:0]  new_pos;
  logic             list_done;
  logic             out_free;

  // Minimizer positions never fall from one window to the next, so every
  // candidate lies behind all listed ones and loses every tie of hashes.
  // The (H, p) order then needs the hash comparison alone.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      smaller[k] = cand_valid & (~list_valid[k] | (cand_hash < list_hash[k]));
    end
    new_valid[0] = smaller[0] | list_valid[0];
    new_hash[0] = smaller[0] ? cand_hash : list_hash[0];
    new_pos[0] = smaller[0] ? cand_pos : list_pos[0];
    for (int k = 1; k < 4; k++) begin
      if (smaller[k-1]) begin
        new_valid[k] = list_valid[k-1];
        new_hash[k] = list_hash[k-1];
        new_pos[k] = list_pos[k-1];
      end else if (smaller[k]) begin
        new_valid[k] = 1'b1;
        new_hash[k] = cand_hash;
        new_pos[k] = cand_pos;
      end else begin
        new_valid[k] = list_valid[k];
        new_hash[k] = list_hash[k];
        new_pos[k] = list_pos[k];
      end
    end
  end

  // A finished list waits in place until the output register is empty. No
  // k-mer of another segment can arrive meanwhile, because at most two
  // segments are held. mz_ready is left out of the transfer, so that the
  // fetch unit's ready drives only mz_valid.
  assign out_free = ~mz_valid;
  assign transfer = list_done & out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_done <= 1'b0;
    end else if (transfer) begin
      list_valid <= '0;
      list_done <= 1'b0;
    end else begin
      list_valid <= new_valid;
      if (cand_end) begin
        list_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!list_done) begin
      list_hash <= new_hash;
      list_pos <= new_pos;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mz_valid <= 1'b0;
    end else if (transfer) begin
      mz_valid <= 1'b1;
    end else if (mz_ready) begin
      mz_valid <= 1'b0;
    end
  end

  logic out_clk;

  rce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {mz_addr, mz_len, mz_cfg} <= info_head;
    mz_count <= 3'(list_valid[0]) + 3'(list_valid[1]) + 3'(list_valid[2]) + 3'(list_valid[3]);
    for (int j = 0; j < 4; j++) begin
      mz_hash[j] <= list_valid[j] ? list_hash[j] : 30'd0;
      mz_pos[j] <= list_valid[j] ? list_pos[j] : 7'd0;
    end
  end

  candidate_behind_list : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cand_valid |-> (!list_valid[0] || cand_pos > list_pos[0]) && (!list_valid[1] || cand_pos > list_pos[1])
                && (!list_valid[2] || cand_pos > list_pos[2]) && (!list_valid[3] || cand_pos > list_pos[3]));
  no_token_while_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) list_done |-> !cand_valid && !cand_end);
  held_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held <= 2'd2);

endmodule
