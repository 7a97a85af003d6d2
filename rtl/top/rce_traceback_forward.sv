// Traceback forward pass
module rce_traceback_forward
  import rce_pkg::*;
#(
  parameter int END_BITS = $clog2(TB_WIDTH)
) (
  input  logic clk,
  input  logic rst_n,

  // loaded segment
  input  logic                            job_valid,
  output logic                            job_take,
  input  logic [1:0]                      job_kind,
  input  logic [5:0]                      job_addr,
  input  logic [6:0]                      job_len,
  input  logic [7:0]                      job_score,
  input  logic [7:0]                      job_threshold,
  input  logic [31:0]                     job_position,
  input  logic [7:0]                      job_lo,
  input  logic [7:0]                      job_hi,
  input  logic [2*SEG_MAX-1:0]            job_query,
  input  logic [2*(SEG_MAX+TB_WIDTH)-1:0] job_stream,

  // direction regions freed by the walk
  input  logic                            region_free,
  input  logic [1:0]                      region_free_id,

  // direction words, one for every two cycles of the pass
  output logic                            dir_we,
  output logic                            dir_sram,
  output logic [7:0]                      dir_addr,
  output logic [2*TB_WIDTH-1:0]           dir_data,

  // scored segment, to the walk
  output logic                            res_valid,
  input  logic                            res_take,
  output logic [1:0]                      res_kind,
  output logic [5:0]                      res_addr,
  output logic [6:0]                      res_len,
  output logic [7:0]                      res_score,
  output logic [END_BITS-1:0]             res_end,
  output logic                            res_used,
  output logic [1:0]                      res_region,
  output logic [31:0]                     res_position,
  output logic [2*SEG_MAX-1:0]            res_query
);

  localparam int LEAD = TB_WIDTH / 2 + 1;
  localparam int SOURCE_BITS = 2 * (SEG_MAX + TB_WIDTH - LEAD);
  localparam int LEVELS = $clog2(TB_WIDTH);
  localparam int NODES = 2 * TB_WIDTH - 1;
  localparam logic [7:0] INF = 8'hFF;
  localparam logic [2*TB_WIDTH-1:0] EVEN_CELLS = {TB_WIDTH/2{4'b0011}};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REDUCE,
    HOLD
  } state_t;

  state_t                     state;
  logic                       start;
  logic [7:0]                 cycle;
  logic [7:0]                 last_cycle;
  logic [2:0]                 reduce_count;
  logic [6:0]                 next_element;
  logic                       issue;
  logic                       sram_next;
  logic [1:0][1:0]            region_busy;
  logic                       region_open;
  logic                       half_next;
  logic [2*TB_WIDTH-1:0]      even_hold;
  logic [7:0]                 threshold;
  logic [7:0]                 lo;
  logic [7:0]                 hi;
  logic [2*SEG_MAX-1:0]       query_source;
  logic [SOURCE_BITS-1:0]     ref_source;
  logic [7:0]                 feed;

  // query elements moving up the cells
  logic [TB_WIDTH-1:0]        element_valid;
  logic [TB_WIDTH-1:0]        element_start;
  logic [TB_WIDTH-1:0][1:0]   element_base;

  // reference line, stream positions k .. k + LEAD - 1 in step k
  logic [LEAD-1:0][1:0]       line_base;
  logic [LEAD-1:0]            line_valid;

  // cells
  logic [TB_WIDTH+1:0][7:0]   band_score;
  logic [TB_WIDTH-1:0][1:0]   direction;

  // minimum tree, node n over children 2n+1 and 2n+2
  logic [NODES-1:0][7:0]          node_score;
  logic [NODES-1:0][END_BITS-1:0] node_end;

  // Each SRAM of the pair holds two segments, one in each half. The pass
  // takes the SRAMs in turn, and a free half of the one it takes.
  assign region_open = ~&region_busy[sram_next];
  assign half_next = region_busy[sram_next][0];
  assign job_take = (state == IDLE) & job_valid & ((job_kind != KIND_ALIGNED) | region_open);
  assign start = job_take & (job_kind == KIND_ALIGNED);
  assign res_valid = state == HOLD;

  // Step through the pass and the minimum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sram_next <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            sram_next <= ~sram_next;
          end else if (job_take) begin
            state <= HOLD;
          end
        end
        RUN: begin
          if (cycle == last_cycle) begin
            state <= REDUCE;
          end
        end
        REDUCE: begin
          if (reduce_count == 3'(LEVELS)) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (res_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count cycles of the pass and of the minimum
  always_ff @(posedge clk) begin
    if (start) begin
      cycle <= '0;
      last_cycle <= {job_len, 1'b0} + 8'(TB_WIDTH - 1);
    end else begin
      cycle <= cycle + 8'd1;
    end
    if (state == REDUCE) begin
      reduce_count <= reduce_count + 3'd1;
    end else begin
      reduce_count <= '0;
    end
  end

  // Take the segment
  always_ff @(posedge clk) begin
    if (job_take) begin
      res_addr <= job_addr;
      res_len <= job_len;
      res_position <= job_position;
      res_kind <= job_kind;
      res_score <= job_score;
      res_end <= '0;
      threshold <= job_threshold;
      lo <= job_lo;
      hi <= job_hi;
    end else if ((state == REDUCE) & (reduce_count == 3'(LEVELS))) begin
      res_score <= node_score[0];
      res_end <= node_end[0];
      res_kind <= (node_score[0] > threshold) ? KIND_TRACEBACK_FAIL : KIND_ALIGNED;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      res_used <= start;
      res_region <= {sram_next, half_next};
    end
  end

  // Hold a region from the start of its pass until the walk frees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_busy <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (start && ({sram_next, half_next} == 2'(r))) begin
          region_busy[r / 2][r % 2] <= 1'b1;
        end else if (region_free && (region_free_id == 2'(r))) begin
          region_busy[r / 2][r % 2] <= 1'b0;
        end
      end
    end
  end

  // Issue query element k in cycle 2k
  // Element 0 is row 0. Each later element carries the next query base and
  // also pushes it onto the reversed copy, whose bottom base is then s[L-1]
  // when the walk begins.
  assign issue = (state == RUN) & cycle[0] & (next_element <= res_len);

  always_ff @(posedge clk) begin
    if (start) begin
      next_element <= 7'd1;
      query_source <= job_query;
    end else if (issue) begin
      next_element <= next_element + 7'd1;
      query_source <= {2'd0, query_source[2*SEG_MAX-1:2]};
      res_query <= {res_query[2*SEG_MAX-3:0], query_source[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= '0;
    end else begin
      element_valid <= {element_valid[TB_WIDTH-2:0], start | issue};
    end
  end

  always_ff @(posedge clk) begin
    element_start <= {element_start[TB_WIDTH-2:0], start};
    element_base <= {element_base[TB_WIDTH-2:0], query_source[1:0]};
  end

  // Slide the reference line by one base after every odd cycle
  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < LEAD; j++) begin
        line_base[j] <= job_stream[2*j +: 2];
        line_valid[j] <= (8'(j) >= job_lo) & (8'(j) < job_hi);
      end
      ref_source <= job_stream[2*LEAD +: SOURCE_BITS];
      feed <= 8'(LEAD);
    end else if ((state == RUN) & cycle[0]) begin
      for (int j = 0; j < LEAD - 1; j++) begin
        line_base[j] <= line_base[j+1];
        line_valid[j] <= line_valid[j+1];
      end
      line_base[LEAD-1] <= ref_source[1:0];
      line_valid[LEAD-1] <= (feed >= lo) & (feed < hi);
      ref_source <= {2'd0, ref_source[SOURCE_BITS-1:2]};
      feed <= feed + 8'd1;
    end
  end

  // Place one cell per diagonal, cell e on band entry e + 1
  // Cell e computes row i in cycle 2i + e and then needs traceback base
  // i + e - 1, which is line entry ceil(e/2) in that cycle.
  assign band_score[0] = INF;
  assign band_score[TB_WIDTH+1] = INF;

  for (genvar e = 0; e < TB_WIDTH; e++) begin : diagonal
    rce_tb_cell u_cell (
      .clk         (clk),
      .query_valid (element_valid[e]),
      .query_start (element_start[e]),
      .query_base  (element_base[e]),
      .ref_base    (line_base[(e+1)/2]),
      .ref_valid   (line_valid[(e+1)/2]),
      .up_score    (band_score[e+2]),
      .left_score  (band_score[e]),
      .score       (band_score[e+1]),
      .direction   (direction[e])
    );

    // The cell's shortcut for a match rests on this
    neighbours_close : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (element_valid[e] & ~element_start[e]) |->
      (({1'b0, band_score[e+2]} + 9'd1 >= {1'b0, band_score[e+1]})
       & ({1'b0, band_score[e]} + 9'd1 >= {1'b0, band_score[e+1]})));
  end

  // Write cycles 2p and 2p + 1 together at word p of the region
  // Cell e works in cycles of the parity of e, so the even cells of cycle
  // 2p and the odd cells of cycle 2p + 1 fill one word, and the SRAM is
  // free for the walk in every other cycle.
  always_ff @(posedge clk) begin
    if ((state == RUN) & ~cycle[0]) begin
      even_hold <= direction & EVEN_CELLS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_we <= 1'b0;
    end else begin
      dir_we <= (state == RUN) & cycle[0];
    end
  end

  always_ff @(posedge clk) begin
    dir_addr <= {res_region[0], cycle[7:1]};
    dir_data <= (direction & ~EVEN_CELLS) | even_hold;
    dir_sram <= res_region[1];
  end

  // Find the smallest final score, the lower diagonal winning ties
  // The cells hold row L from the first REDUCE cycle on, and the root is
  // ready LEVELS cycles later.
  for (genvar e = 0; e < TB_WIDTH; e++) begin : leaf
    assign node_score[TB_WIDTH-1+e] = band_score[e+1];
    assign node_end[TB_WIDTH-1+e] = END_BITS'(e);
  end

  for (genvar n = 0; n < TB_WIDTH - 1; n++) begin : node
    always_ff @(posedge clk) begin
      if (node_score[2*n+2] < node_score[2*n+1]) begin
        node_score[n] <= node_score[2*n+2];
        node_end[n] <= node_end[2*n+2];
      end else begin
        node_score[n] <= node_score[2*n+1];
        node_end[n] <= node_end[2*n+1];
      end
    end
  end

endmodule
