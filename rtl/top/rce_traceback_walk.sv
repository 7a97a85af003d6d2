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
  input  logic                         res_sram,
  input  logic [31:0]                  res_position,
  input  logic [2*SEG_MAX-1:0]         res_query,

  // direction reads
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

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECODE,
    FINISH,
    CARRY,
    TRAIL
  } state_t;

  state_t                     state;
  logic [6:0]                 row;
  logic [6:0]                 row_less;
  logic                       row_last;
  logic [END_BITS-1:0]        diag;
  logic [7:0]                 addr;
  logic [7:0]                 addr_less1;
  logic [7:0]                 addr_less2;
  logic [7:0]                 addr_less4;
  logic [2*SEG_MAX-1:0]       query;
  logic [31:0]                position;
  logic                       position_carry;
  logic [15:0]                edit_count;
  logic [1:0][2*TB_WIDTH-1:0] word;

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

  // Register the read data straight off the macros
  // No enable: a macro holds its output until its next read.
  always_ff @(posedge clk) begin
    word <= walk_rdata;
  end

  // Decode the step
  // A diagonal step leaves address t - 2, the others t - 1. In the cycle
  // before a word is decoded, the word two addresses below it is read, as
  // if the step were diagonal. A diagonal step then decodes that word in
  // the next cycle and reads the one two below it: one step a cycle. Any
  // other step reads t - 1 in the decode cycle and the word two below that
  // in the next, and decodes two cycles later, as every step did before.
  // An edit that finds the record queue full reads its word again.
  assign direction = word[walk_sram][2*diag +: 2];
  assign is_edit = direction != DIR_MATCH;
  assign is_left = direction == DIR_LEFT;
  assign is_up = direction == DIR_UP;
  assign is_diagonal = ~is_left & ~is_up;
  assign step = (state == DECODE) & (~is_edit | queue_space);
  assign row_less = row - 7'd1;
  assign row_last = row == 7'd1;
  assign done = row_last & ~is_left;
  assign addr_less1 = addr - 8'd1;
  assign addr_less2 = addr - 8'd2;
  assign addr_less4 = addr - 8'd4;

  assign res_take = (state == IDLE) & res_valid & queue_space;

  always_comb begin
    walk_re = 1'b0;
    walk_addr = addr;
    if (state == READ) begin
      walk_re = 1'b1;
    end else if (state == WAIT) begin
      walk_re = 1'b1;
      walk_addr = addr_less2;
    end else if (step & ~done) begin
      walk_re = 1'b1;
      walk_addr = is_diagonal ? addr_less4 : addr_less1;
    end
  end

  // Walk from (L, e*) down to row 0
  // The position then adds e0 in two steps, the low byte and its carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (res_take & (res_kind == KIND_ALIGNED)) begin
            state <= READ;
          end
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= DECODE;
        end
        DECODE: begin
          if (step & done) begin
            state <= FINISH;
          end else if (step & ~is_diagonal) begin
            state <= WAIT;
          end else if (~step) begin
            state <= READ;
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
    if (res_take) begin
      walk_sram <= res_sram;
      row <= res_len;
      diag <= res_end;
      addr <= {res_len, 1'b0} + 8'(res_end);
      query <= res_query;
      position <= res_position;
      edit_count <= '0;
    end else if (step) begin
      addr <= is_diagonal ? addr_less2 : addr_less1;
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
    push_data = {res_score, res_kind, res_addr};
    push_trail = 1'b0;
    if (res_take) begin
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

endmodule
