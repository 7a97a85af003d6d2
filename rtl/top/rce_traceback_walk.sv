// Traceback walk
module rce_traceback_walk
  import rce_pkg::*;
#(
  parameter int END_BITS = $clog2(TB_WIDTH)
) (
  input  logic clk,
  input  logic rst_n,

  // scored segment from the forward pass
  input  logic                         res_valid,
  output logic                         res_take,
  input  logic [1:0]                   res_kind,
  input  logic [5:0]                   res_addr,
  input  logic [6:0]                   res_len,
  input  logic [7:0]                   res_score,
  input  logic [END_BITS-1:0]          res_end,
  input  logic                         res_used,
  input  logic [1:0]                   res_region,
  input  logic [31:0]                  res_position,
  input  logic [2*SEG_MAX-1:0]         res_query,

  // direction region release, to the forward pass
  output logic                         region_free,
  output logic [1:0]                   region_free_id,

  // direction reads, which yield to the pass's writes
  input  logic                         pass_write,
  input  logic                         pass_sram,
  output logic                         walk_re,
  output logic                         walk_sram,
  output logic [7:0]                   walk_addr,
  input  logic [1:0][2*TB_WIDTH-1:0]   walk_rdata,

  // records to the encoder
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [1:0]                   rec_type,
  output logic [47:0]                  rec_data
);

  localparam logic [1:0] REC_HEADER = 2'd0;
  localparam logic [1:0] REC_EDIT = 2'd1;
  localparam logic [1:0] REC_TRAILER = 2'd2;
  localparam int DEPTH = 16;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int TRAIL_DEPTH = 2;
  localparam int WORDS_AHEAD = 4;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    FINISH,
    CARRY,
    TRAIL
  } state_t;

  state_t                     state;

  // next segment, taken from the pass
  logic                       next_valid;
  logic [1:0]                 next_kind;
  logic [5:0]                 next_addr;
  logic [6:0]                 next_len;
  logic [7:0]                 next_score;
  logic [END_BITS-1:0]        next_end;
  logic                       next_used;
  logic [1:0]                 next_region;
  logic [31:0]                next_position;
  logic [2*SEG_MAX-1:0]       next_query;
  logic                       begin_walk;

  // segment that the walk begins, from the register or straight from the pass
  logic [1:0]                 begin_kind;
  logic [5:0]                 begin_addr;
  logic [6:0]                 begin_len;
  logic [7:0]                 begin_score;
  logic [END_BITS-1:0]        begin_end;
  logic                       begin_used;
  logic [1:0]                 begin_region;
  logic [31:0]                begin_position;
  logic [2*SEG_MAX-1:0]       begin_query;

  // walk position
  logic [6:0]                 row;
  logic [6:0]                 row_less;
  logic                       row_last;
  logic [END_BITS-1:0]        diag;
  logic                       walk_half;
  logic [2*SEG_MAX-1:0]       query;
  logic [31:0]                position;
  logic                       position_carry;
  logic [15:0]                edit_count;

  // word reads ahead of the walk
  logic [7:0]                 read_next;
  logic                       read_want;
  logic                       read_blocked;
  logic                       arrive1;
  logic                       arrive2;
  logic [1:0][2*TB_WIDTH-1:0] word;
  logic [WORDS_AHEAD-1:0][2*TB_WIDTH-1:0] ahead;
  logic [1:0]                 ahead_head;
  logic [1:0]                 ahead_tail;
  logic [2:0]                 ahead_count;
  logic [2:0]                 ahead_tracked;
  logic                       word_valid;
  logic [2*TB_WIDTH-1:0]      word_now;
  logic                       move_down;

  // decode of the current step
  logic [1:0]                 direction;
  logic                       is_edit;
  logic                       is_left;
  logic                       is_up;
  logic                       is_diagonal;
  logic                       step;
  logic                       done;

  // record queue
  logic                       push;
  logic [1:0]                 push_type;
  logic [15:0]                push_data;
  logic                       push_trail;
  logic [DEPTH-1:0][1:0]      queue_type;
  logic [DEPTH-1:0][15:0]     queue_data;
  logic [PTR_BITS-1:0]        queue_head;
  logic [PTR_BITS-1:0]        queue_tail;
  logic [PTR_BITS:0]          queue_count;
  logic                       queue_space;
  logic [TRAIL_DEPTH-1:0][47:0] trail_data;
  logic                       trail_head;
  logic                       trail_tail;
  logic [1:0]                 trail_count;
  logic                       load;
  logic                       trail_load;

  assign queue_space = queue_count != (PTR_BITS+1)'(DEPTH);

  // Take the next segment while the walk works on the one before
  // An idle walk begins a segment straight from the pass.
  assign res_take = res_valid & ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (res_take & ~begin_walk) begin
      next_valid <= 1'b1;
    end else if (begin_walk) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_take) begin
      next_kind <= res_kind;
      next_addr <= res_addr;
      next_len <= res_len;
      next_score <= res_score;
      next_end <= res_end;
      next_used <= res_used;
      next_region <= res_region;
      next_position <= res_position;
      next_query <= res_query;
    end
  end

  // Start the walk, or pass the header of a segment with no walk
  assign begin_walk = (state == IDLE) & (next_valid | res_valid) & queue_space;

  always_comb begin
    if (next_valid) begin
      begin_kind = next_kind;
      begin_addr = next_addr;
      begin_len = next_len;
      begin_score = next_score;
      begin_end = next_end;
      begin_used = next_used;
      begin_region = next_region;
      begin_position = next_position;
      begin_query = next_query;
    end else begin
      begin_kind = res_kind;
      begin_addr = res_addr;
      begin_len = res_len;
      begin_score = res_score;
      begin_end = res_end;
      begin_used = res_used;
      begin_region = res_region;
      begin_position = res_position;
      begin_query = res_query;
    end
  end

  // Free the region once the walk is over, or at once if there is none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_free <= 1'b0;
    end else begin
      region_free <= (begin_walk & begin_used & (begin_kind != KIND_ALIGNED)) | ((state == WALK) & step & done);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_walk) begin
      region_free_id <= begin_region;
    end
  end

  // Read the words ahead of the walk
  // Segment word p holds the cell of diagonal e in row p - e/2 (rounded
  // down), so each step moves to the word below or stays. The reads run up
  // to four words ahead, one a cycle, and give way to the pass, which
  // writes the same SRAM in at most every other cycle.
  assign read_want = (state == WALK) & ~read_next[7] & (ahead_tracked < 3'(WORDS_AHEAD));
  assign read_blocked = pass_write & (pass_sram == walk_sram);
  assign walk_re = read_want & ~read_blocked;
  assign walk_addr = {walk_half, read_next[6:0]};
  assign ahead_tracked = ahead_count + {2'b00, arrive1} + {2'b00, arrive2};

  always_ff @(posedge clk) begin
    if (begin_walk) begin
      read_next <= {1'b0, begin_len} + 8'(begin_end[END_BITS-1:1]);
    end else if (walk_re) begin
      read_next <= read_next - 8'd1;
    end
  end

  // Register the read data straight off the macros
  always_ff @(posedge clk) begin
    word <= walk_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive1 <= 1'b0;
      arrive2 <= 1'b0;
    end else if (begin_walk) begin
      arrive1 <= 1'b0;
      arrive2 <= 1'b0;
    end else begin
      arrive1 <= walk_re;
      arrive2 <= arrive1;
    end
  end

  assign word_valid = ahead_count != '0;
  assign word_now = ahead[ahead_head];
  assign move_down = step & (is_diagonal | ~diag[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_head <= '0;
      ahead_tail <= '0;
      ahead_count <= '0;
    end else if (begin_walk) begin
      ahead_head <= '0;
      ahead_tail <= '0;
      ahead_count <= '0;
    end else begin
      if (arrive2) begin
        ahead_tail <= ahead_tail + 2'd1;
      end
      if (move_down) begin
        ahead_head <= ahead_head + 2'd1;
      end
      ahead_count <= ahead_count + {2'b00, arrive2} - {2'b00, move_down};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive2) begin
      ahead[ahead_tail] <= word[walk_sram];
    end
  end

  // Decode the step
  // An edit that finds the record queue full waits.
  assign direction = word_now[2*diag +: 2];
  assign is_edit = direction != DIR_MATCH;
  assign is_left = direction == DIR_LEFT;
  assign is_up = direction == DIR_UP;
  assign is_diagonal = ~is_left & ~is_up;
  assign step = (state == WALK) & word_valid & (~is_edit | queue_space);
  assign row_less = row - 7'd1;
  assign row_last = row == 7'd1;
  assign done = row_last & ~is_left;

  // Walk from (L, e*) down to row 0
  // The position then adds e0 in two steps, the low byte and its carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_walk & (begin_kind == KIND_ALIGNED)) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (step & done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= CARRY;
        end
        CARRY: begin
          state <= TRAIL;
        end
        TRAIL: begin
          if (queue_space & (trail_count != 2'(TRAIL_DEPTH))) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_walk) begin
      walk_sram <= begin_region[1];
      walk_half <= begin_region[0];
      row <= begin_len;
      diag <= begin_end;
      query <= begin_query;
      position <= begin_position;
      edit_count <= '0;
    end else if (step) begin
      if (~is_left) begin
        row <= row_less;
        query <= {2'd0, query[2*SEG_MAX-1:2]};
      end
      if (is_up) begin
        diag <= diag + END_BITS'(1);
      end else if (is_left) begin
        diag <= diag - END_BITS'(1);
      end
      if (is_edit) begin
        edit_count <= edit_count + 16'd1;
      end
    end else if (state == FINISH) begin
      {position_carry, position[7:0]} <= {1'b0, position[7:0]} + 9'(diag);
    end else if (state == CARRY) begin
      position[31:8] <= position[31:8] + 24'(position_carry);
    end
  end

  // Queue the header, the edits and the trailer
  // The trailer's position and count wait in a queue of their own, so the
  // main queue stays 16 bits wide.
  always_comb begin
    push = 1'b0;
    push_type = REC_HEADER;
    push_data = {begin_score, begin_kind, begin_addr};
    push_trail = 1'b0;
    if (begin_walk) begin
      push = 1'b1;
    end else if (step & is_edit) begin
      push = 1'b1;
      push_type = REC_EDIT;
      push_data = {5'd0, is_left ? row : row_less, is_left ? 2'd0 : query[1:0], direction};
    end else if ((state == TRAIL) & queue_space & (trail_count != 2'(TRAIL_DEPTH))) begin
      push = 1'b1;
      push_type = REC_TRAILER;
      push_data = '0;
      push_trail = 1'b1;
    end
  end

  // Load the output register from the queue head
  assign load = (~rec_valid | rec_ready) & (queue_count != '0);
  assign trail_load = load & (queue_type[queue_head] == REC_TRAILER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      trail_head <= 1'b0;
      trail_tail <= 1'b0;
      trail_count <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + PTR_BITS'(1);
      end
      if (load) begin
        queue_head <= queue_head + PTR_BITS'(1);
      end
      if (push & ~load) begin
        queue_count <= queue_count + (PTR_BITS+1)'(1);
      end else if (load & ~push) begin
        queue_count <= queue_count - (PTR_BITS+1)'(1);
      end
      if (push_trail) begin
        trail_tail <= ~trail_tail;
      end
      if (trail_load) begin
        trail_head <= ~trail_head;
      end
      if (push_trail & ~trail_load) begin
        trail_count <= trail_count + 2'd1;
      end else if (trail_load & ~push_trail) begin
        trail_count <= trail_count - 2'd1;
      end
      if (load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_type[queue_tail] <= push_type;
      queue_data[queue_tail] <= push_data;
    end
    if (push_trail) begin
      trail_data[trail_tail] <= {edit_count, position};
    end
    if (load) begin
      rec_type <= queue_type[queue_head];
      if (trail_load) begin
        rec_data <= trail_data[trail_head];
      end else begin
        rec_data <= {32'd0, queue_data[queue_head]};
      end
    end
  end

  // checks
  walk_reads_segment : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    walk_re |-> (state == WALK) & ~read_next[7]);
  word_ahead_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ahead_count <= 3'(WORDS_AHEAD));

endmodule
