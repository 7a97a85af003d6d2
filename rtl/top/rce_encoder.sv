// Output record encoder
module rce_encoder
  import rce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_async_n,

  // records of groups 0 and 1, each in segment order
  // A record once offered must stay offered until it is taken.
  input  logic [1:0]       rec_valid,
  output logic [1:0]       rec_ready,
  input  logic [1:0][1:0]  rec_type,
  input  logic [1:0][47:0] rec_data,

  // pending word reads
  output logic             pr_req,
  output logic [5:0]       pr_addr,
  input  logic             pr_gnt,
  input  logic             pr_valid,
  input  logic [255:0]     pr_data,

  // output stream
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  // emitted segments, to the input unit
  output logic             retire_valid,
  output logic [1:0]       retire_cfg
);

  localparam logic [1:0] REC_HEADER = 2'd0;
  localparam logic [1:0] REC_EDIT = 2'd1;
  localparam logic [1:0] REC_TRAILER = 2'd2;
  localparam int BASE_BITS = 2 * SEG_MAX;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    HEAD,
    EDITS,
    RAW
  } state_t;

  state_t               state;
  logic [5:0]           next_addr;
  logic [1:0]           match;
  logic [1:0]           match_q;
  logic                 take;
  logic                 group;
  logic [1:0]           kind;
  logic [7:0]           score;
  logic [15:0]          read_id;
  logic                 first;
  logic                 last;
  logic [6:0]           len;
  logic [1:0]           cfg;
  logic [BASE_BITS-1:0] bases;
  logic [6:0]           raw_left;
  logic                 raw_last;
  logic [63:0]          raw_mask;
  logic [8:0]           raw_keep;
  logic [1:0]           edit_slot;
  logic [47:0]          edit_beat;
  logic                 head_valid;
  logic [1:0]           head_type;
  logic [47:0]          head_data;
  logic [7:0]           part_keep;

  // beat to the output stage
  logic                 push;
  logic [63:0]          push_data;
  logic [7:0]           push_keep;
  logic                 push_last;
  logic                 push_ready;
  logic                 pop;
  logic                 record_end;

  // output stage: pin register and skid register
  logic                 out_valid;
  logic                 out_load;
  logic [63:0]          out_data;
  logic [7:0]           out_keep;
  logic                 out_last;
  logic [1:0]           out_cfg;
  logic                 skid_valid;
  logic [63:0]          skid_data;
  logic [7:0]           skid_keep;
  logic                 skid_last;
  logic [1:0]           skid_cfg;

  // Find the group whose head is the next segment's header
  for (genvar g = 0; g < 2; g++) begin : group_match
    assign match[g] = rec_valid[g] & (rec_type[g] == REC_HEADER) & (rec_data[g][5:0] == next_addr);
  end

  // Register the match and pop the header a cycle later
  // The header stays at the head meanwhile, since only this unit pops it. The
  // register keeps the address compare off the traceback units' pop logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= 2'b00;
    end else if ((state == IDLE) & ~take) begin
      match_q <= match;
    end else begin
      match_q <= 2'b00;
    end
  end

  assign take = (state == IDLE) & (match_q != 2'b00);

  // Follow the chosen group until its record ends
  assign head_valid = rec_valid[group];
  assign head_type = rec_type[group];
  assign head_data = rec_data[group];

  // Last base beat
  assign raw_last = raw_left <= 7'd32;
  assign raw_mask = raw_last ? ~(64'hFFFF_FFFF_FFFF_FFFC << {raw_left[4:0] - 5'd1, 1'b0}) : '1;
  assign raw_keep = (9'd1 << ((raw_left[5:0] + 6'd3) >> 2)) - 9'd1;

  // Used slots of a partial edit beat
  always_comb begin
    case (edit_slot)
      2'd1: part_keep = 8'h03;
      2'd2: part_keep = 8'h0F;
      default: part_keep = 8'h3F;
    endcase
  end

  // Form the beats
  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_keep = 8'hFF;
    push_last = 1'b0;
    pop = 1'b0;
    record_end = 1'b0;
    case (state)
      HEAD: begin
        push = push_ready;
        push_data = {29'd0, score, len, kind, last, first, read_id};
      end
      EDITS: begin
        if (push_ready & head_valid & (head_type == REC_EDIT)) begin
          pop = 1'b1;
          if (edit_slot == 2'd3) begin
            push = 1'b1;
            push_data = {head_data[15:0], edit_beat};
          end
        end else if (push_ready & head_valid & (head_type == REC_TRAILER) & (edit_slot != 2'd0)) begin
          push = 1'b1;
          push_data = {16'd0, edit_beat};
          push_keep = part_keep;
        end else if (push_ready & head_valid & (head_type == REC_TRAILER)) begin
          push = 1'b1;
          push_data = {16'd0, head_data};
          push_last = 1'b1;
          pop = 1'b1;
          record_end = 1'b1;
        end
      end
      RAW: begin
        push = push_ready;
        push_data = bases[63:0] & raw_mask;
        push_keep = raw_last ? raw_keep[7:0] : 8'hFF;
        push_last = raw_last;
        record_end = push_ready & raw_last;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    rec_ready = 2'b00;
    if (take) begin
      rec_ready = match_q[0] ? 2'b01 : 2'b10;
    end else if (pop) begin
      rec_ready[group] = 1'b1;
    end
  end

  // Step through each record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      next_addr <= '0;
      pr_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= READ;
            pr_req <= 1'b1;
          end
        end
        READ: begin
          if (pr_gnt) begin
            pr_req <= 1'b0;
          end
          if (pr_valid) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (push & (kind == KIND_ALIGNED)) begin
            state <= EDITS;
          end else if (push) begin
            state <= RAW;
          end
        end
        EDITS, RAW: begin
          if (record_end) begin
            state <= IDLE;
            next_addr <= next_addr + 6'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pr_addr = next_addr;

  // Take the header and the pending word
  always_ff @(posedge clk) begin
    if (take) begin
      group <= ~match_q[0];
      kind <= match_q[0] ? rec_data[0][7:6] : rec_data[1][7:6];
      score <= match_q[0] ? rec_data[0][15:8] : rec_data[1][15:8];
    end
    if ((state == READ) & pr_valid) begin
      read_id <= pr_data[PW_ID_LSB +: 16];
      first <= pr_data[PW_FIRST];
      last <= pr_data[PW_LAST];
      len <= pr_data[PW_LEN_LSB +: 7];
      cfg <= pr_data[PW_CFG_LSB +: 2];
      bases <= pr_data[BASE_BITS-1:0];
      raw_left <= pr_data[PW_LEN_LSB +: 7];
    end else if ((state == RAW) & push) begin
      bases <= {64'd0, bases[BASE_BITS-1:64]};
      raw_left <= raw_left - 7'd32;
    end
  end

  // Gather four edits a beat
  always_ff @(posedge clk) begin
    if (state == HEAD) begin
      edit_slot <= '0;
      edit_beat <= '0;
    end else if ((state == EDITS) & push) begin
      edit_slot <= '0;
      edit_beat <= '0;
    end else if ((state == EDITS) & pop) begin
      edit_slot <= edit_slot + 2'd1;
      case (edit_slot)
        2'd0: edit_beat[15:0] <= head_data[15:0];
        2'd1: edit_beat[31:16] <= head_data[15:0];
        default: edit_beat[47:32] <= head_data[15:0];
      endcase
    end
  end

  // Output stage
  // m_axis_tready only loads the pin register. The skid register takes every
  // beat while it is empty and the beat logic sees only its registered state,
  // so no other path runs from the pin.
  assign push_ready = ~skid_valid;
  assign out_load = ~out_valid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load & skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
      out_last <= skid_last;
      out_cfg <= skid_cfg;
    end else if (out_load) begin
      out_data <= push_data;
      out_keep <= push_keep;
      out_last <= push_last;
      out_cfg <= cfg;
    end
    if (~skid_valid) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_cfg <= cfg;
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tkeep = out_keep;
  assign m_axis_tlast = out_last;
  assign m_axis_tvalid = out_valid & core_rst_async_n;

  // Retire the segment once its last beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= out_valid & m_axis_tready & out_last;
    end
  end

  always_ff @(posedge clk) begin
    retire_cfg <= out_cfg;
  end

endmodule
