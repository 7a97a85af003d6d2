// Stream input, segment cut and configuration
module rce_input
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_async_n,
  input  logic         scan_en,
  input  logic         bist_active,

  // input stream pins
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // pending SRAM write
  output logic         pw_req,
  output logic [5:0]   pw_addr,
  output logic [255:0] pw_data,
  input  logic         pw_gnt,

  // written segments, to the minimizer
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [5:0]   seg_addr,
  output logic [6:0]   seg_len,
  output logic [1:0]   seg_cfg,

  // configuration slots
  output config_t      cfg [CONFIG_SLOTS],

  // oldest segment emitted, from the encoder
  input  logic         retire_valid,
  input  logic [1:0]   retire_cfg,

  // status
  output logic [6:0]   in_flight,
  output logic         engine_idle
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_CFG1,
    P_DATA,
    P_FILL,
    P_DROP,
    P_HEAD
  } parse_t;

  localparam logic [15:0] ONE_SEGMENT = 16'(SEG_MAX);
  localparam logic [15:0] TWO_SEGMENTS = 16'(2 * SEG_MAX);

  // Segment cut. More than 216 bases left gives 108, up to 216 gives the
  // larger half, up to 108 gives the rest.
  function automatic logic [6:0] cut_length(input logic [15:0] remaining);
    if (remaining > TWO_SEGMENTS) begin
      return 7'(SEG_MAX);
    end else if (remaining > ONE_SEGMENT) begin
      return 7'(({1'b0, remaining[7:0]} + 9'd1) >> 1);
    end else begin
      return remaining[6:0];
    end
  endfunction

  function automatic logic [15:0] cut_rest(input logic [15:0] remaining);
    if (remaining > TWO_SEGMENTS) begin
      return remaining - ONE_SEGMENT;
    end else if (remaining > ONE_SEGMENT) begin
      return remaining >> 1;
    end else begin
      return 16'd0;
    end
  endfunction

  // Rotate a beat right by a number of bases
  function automatic logic [63:0] rotate_bases(input logic [63:0] beat, input logic [4:0] bases);
    return 64'({beat, beat} >> {bases, 1'b0});
  endfunction

  // port stage
  logic        open;
  logic        config_ok;
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_user;
  logic        head_last;
  logic        pop;
  logic        port_empty;
  logic        cautious;
  logic        config_taken;

  rce_input_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .open             (open),
    .config_ok        (config_ok),
    .cautious         (cautious),
    .config_taken     (config_taken),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_keep        (head_keep),
    .head_user        (head_user),
    .head_last        (head_last),
    .pop              (pop),
    .empty            (port_empty)
  );

  // parser and segment tracker state
  parse_t      state;
  logic [1:0]  current_cfg;
  logic [15:0] read_id;
  logic [1:0]  read_cfg;
  logic [6:0]  seg_length;
  logic        seg_first;
  logic        seg_last;
  logic [4:0]  seg_phase;
  logic [7:0]  seg_end;
  logic [2:0]  seg_slot;

  // lengths of the next two segments of the read
  logic [15:0]     unassigned;
  logic [1:0][6:0] queue_len;
  logic [1:0]      queue_last;
  logic [1:0]      queue_count;

  // counters
  logic [6:0]                    cfg_count [CONFIG_SLOTS];
  logic [1:0]                    next_cfg;
  logic                          blocked;
  logic                          stall;
  logic                          advance;

  assign next_cfg = current_cfg + 2'd1;
  assign blocked = cfg_count[next_cfg] != 7'd0;
  assign advance = ~stall;

  // header beat
  logic [15:0] header_length;

  assign header_length = head_data[15:0];

  // data beat with tkeep applied, or bases of A after an early tlast
  logic [63:0] keep_mask;
  logic [63:0] beat_in;
  logic        beat_step;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      keep_mask[8*b +: 8] = {8{head_keep[b]}};
    end
  end

  assign beat_in = (state == P_FILL) ? 64'd0 : (head_data & keep_mask);
  assign beat_step = advance & ((state == P_DATA & head_valid) | (state == P_FILL));

  // where the current segment ends in this beat
  logic        seg_ends;
  logic        seg_straddles;
  logic        read_done;
  logic [63:0] end_mask;

  assign seg_ends = seg_end <= 8'd32;
  assign seg_straddles = seg_ends & ~seg_last & (seg_end != 8'd32);
  assign read_done = seg_ends & seg_last;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      end_mask[2*q +: 2] = {2{8'(q) < seg_end}};
    end
  end

  // parser
  logic load_first;
  logic load_second;
  logic queue_pop;

  always_comb begin
    pop = 1'b0;
    load_first = 1'b0;
    load_second = 1'b0;
    if (advance && head_valid) begin
      case (state)
        P_IDLE: begin
          if (!head_user || !blocked) begin
            pop = 1'b1;
            load_first = head_user & ~head_last;
          end
        end
        P_CFG1: begin
          pop = 1'b1;
          load_second = 1'b1;
        end
        P_DATA, P_DROP: begin
          pop = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign queue_pop = beat_step & seg_ends & ~seg_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_IDLE;
      current_cfg <= 2'd0;
    end else begin
      case (state)
        P_IDLE: begin
          if (pop) begin
            if (head_user) begin
              state <= head_last ? P_IDLE : P_CFG1;
            end else if (header_length == 16'd0) begin
              state <= head_last ? P_IDLE : P_DROP;
            end else begin
              state <= P_HEAD;
            end
          end
        end
        P_HEAD: begin
          state <= header_last ? P_FILL : P_DATA;
        end
        P_CFG1: begin
          if (pop) begin
            current_cfg <= next_cfg;
            state <= head_last ? P_IDLE : P_DROP;
          end
        end
        P_DATA: begin
          if (beat_step) begin
            if (read_done) begin
              state <= head_last ? P_IDLE : P_DROP;
            end else if (head_last) begin
              state <= P_FILL;
            end
          end
        end
        P_FILL: begin
          if (beat_step && read_done) begin
            state <= P_IDLE;
          end
        end
        P_DROP: begin
          if (pop && head_last) begin
            state <= P_IDLE;
          end
        end
        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

  // Segment tracker. The header's length is registered first, and the
  // first cut is made from the register in P_HEAD, to keep the skid
  // buffer's output mux out of the cut logic.
  logic        header_taken;
  logic        cut_first;
  logic [15:0] read_length;
  logic        header_last;

  assign header_taken = pop & (state == P_IDLE) & ~head_user & (header_length != 16'd0);
  assign cut_first = state == P_HEAD;

  always_ff @(posedge clk) begin
    if (header_taken) begin
      read_id <= head_data[31:16];
      read_length <= header_length;
      header_last <= head_last;
      read_cfg <= current_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_first) begin
      seg_length <= cut_length(read_length);
      seg_first <= 1'b1;
      seg_last <= read_length <= ONE_SEGMENT;
      seg_phase <= 5'd0;
      seg_end <= {1'b0, cut_length(read_length)};
      seg_slot <= 3'd0;
    end else if (beat_step) begin
      if (!seg_ends) begin
        seg_end <= seg_end - 8'd32;
        seg_slot <= seg_slot + 3'd1;
      end else if (!seg_last) begin
        seg_length <= queue_len[0];
        seg_first <= 1'b0;
        seg_last <= queue_last[0];
        if (seg_straddles) begin
          seg_phase <= seg_end[4:0];
          seg_end <= seg_end + {1'b0, queue_len[0]} - 8'd32;
          seg_slot <= 3'd1;
        end else begin
          seg_phase <= 5'd0;
          seg_end <= {1'b0, queue_len[0]};
          seg_slot <= 3'd0;
        end
      end
    end
  end

  // Fill the length queue one entry a cycle. A segment start can follow
  // the one before in the next cycle, so two lengths are kept ready. The
  // fill looks at the registered count only, to keep the segment end out
  // of the cut logic.
  logic [1:0] kept;
  logic       queue_push;
  logic [6:0] push_len;
  logic       push_last;

  assign kept = queue_count - 2'(queue_pop);
  assign queue_push = (queue_count != 2'd2) & (unassigned != 16'd0);
  assign push_len = cut_length(unassigned);
  assign push_last = unassigned <= ONE_SEGMENT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      unassigned <= 16'd0;
    end else if (cut_first) begin
      queue_count <= 2'd0;
      unassigned <= cut_rest(read_length);
    end else begin
      queue_count <= kept + 2'(queue_push);
      if (queue_push) begin
        unassigned <= cut_rest(unassigned);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_len[0] <= queue_len[1];
      queue_last[0] <= queue_last[1];
    end
    if (queue_push) begin
      queue_len[kept[0]] <= push_len;
      queue_last[kept[0]] <= push_last;
    end
  end

  // the beat rotated for the current segment and for the one that starts
  // inside it
  logic        rotated_valid;
  logic [63:0] rotated_current;
  logic [63:0] rotated_next;
  logic [4:0]  rotated_phase;
  logic [2:0]  rotated_slot;
  logic        rotated_complete;
  logic        rotated_start_next;
  logic [4:0]  rotated_next_phase;
  logic [6:0]  rotated_length;
  logic        rotated_first;
  logic        rotated_last;
  logic [1:0]  rotated_cfg;
  logic [15:0] rotated_read_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else if (advance) begin
      rotated_valid <= beat_step;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_step) begin
      rotated_current <= rotate_bases(beat_in & end_mask, seg_phase);
      rotated_next <= rotate_bases(beat_in, seg_end[4:0]);
      rotated_phase <= seg_phase;
      rotated_slot <= seg_slot;
      rotated_complete <= seg_ends;
      rotated_start_next <= seg_straddles;
      rotated_next_phase <= seg_end[4:0];
      rotated_length <= seg_length;
      rotated_first <= seg_first;
      rotated_last <= seg_last;
      rotated_cfg <= read_cfg;
      rotated_read_id <= read_id;
    end
  end

  // assembly and the pending word
  logic       word_valid;
  logic       word_loaded;
  logic [1:0] word_cfg;
  logic       full;

  rce_input_assembly u_assembly (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (rotated_valid),
    .beat_current (rotated_current),
    .beat_next    (rotated_next),
    .phase        (rotated_phase),
    .slot         (rotated_slot),
    .complete     (rotated_complete),
    .start_next   (rotated_start_next),
    .next_phase   (rotated_next_phase),
    .seg_len      (rotated_length),
    .seg_first    (rotated_first),
    .seg_last     (rotated_last),
    .seg_cfg      (rotated_cfg),
    .seg_read_id  (rotated_read_id),
    .stall        (stall),
    .word_valid   (word_valid),
    .word_data    (pw_data),
    .word_loaded  (word_loaded),
    .word_cfg     (word_cfg),
    .word_written (pw_gnt)
  );

  // write pointer and segments in flight
  logic [5:0] write_ptr;
  logic       written;
  logic [6:0] in_flight_next;

  assign full = in_flight == 7'(PENDING_WORDS);
  assign pw_req = word_valid & ~full;
  assign pw_addr = write_ptr;
  assign written = pw_req & pw_gnt;
  assign in_flight_next = in_flight + 7'(written) - 7'(retire_valid);

  // Take the request rather than the grant, to keep the arbiter out of the
  // ready path. The input may then close one cycle early.
  logic [6:0] in_flight_soon;

  assign in_flight_soon = in_flight + 7'(pw_req) - 7'(retire_valid);
  assign open = in_flight_soon != 7'(PENDING_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      in_flight <= 7'd0;
    end else begin
      if (written) begin
        write_ptr <= write_ptr + 6'd1;
      end
      in_flight <= in_flight_next;
    end
  end

  // Count segments of each configuration slot from assembly to retire, so
  // that a segment still waiting for its write already holds its slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < CONFIG_SLOTS; s++) begin
        cfg_count[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < CONFIG_SLOTS; s++) begin
        cfg_count[s] <= cfg_count[s] + 7'(word_loaded && rotated_cfg == 2'(s)) - 7'(retire_valid && retire_cfg == 2'(s));
      end
    end
  end

  // A configuration packet is taken only once the parser has drained, so
  // that the slot it will fill is known.
  assign config_ok = (state == P_IDLE) & port_empty & ~rotated_valid & ~blocked;

  // A configuration packet is in transit from its first beat until the
  // parser applies or drops it.
  logic config_pending;
  logic config_done;
  logic older_busy;

  assign config_done = (load_second | (pop & (state == P_IDLE) & head_user & head_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else if (config_taken) begin
      config_pending <= 1'b1;
    end else if (config_done) begin
      config_pending <= 1'b0;
    end
  end

  always_comb begin
    older_busy = 1'b0;
    for (int s = 0; s < CONFIG_SLOTS; s++) begin
      if (2'(s) != current_cfg && cfg_count[s] != 7'd0) begin
        older_busy = 1'b1;
      end
    end
  end

  assign cautious = config_pending | older_busy;

  // written segments waiting for the minimizer
  logic [6:0] offer_len [PENDING_WORDS];
  logic [1:0] offer_cfg [PENDING_WORDS];
  logic [5:0] offer_ptr;
  logic [6:0] offer_count;
  logic       offered;

  always_ff @(posedge clk) begin
    if (written) begin
      offer_len[write_ptr] <= pw_data[PW_LEN_LSB +: 7];
      offer_cfg[write_ptr] <= word_cfg;
    end
  end

  assign seg_valid = offer_count != 7'd0;
  assign seg_addr = offer_ptr;
  assign seg_len = offer_len[offer_ptr];
  assign seg_cfg = offer_cfg[offer_ptr];
  assign offered = seg_valid & seg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ptr <= 6'd0;
      offer_count <= 7'd0;
    end else begin
      if (offered) begin
        offer_ptr <= offer_ptr + 6'd1;
      end
      offer_count <= offer_count + 7'(written) - 7'(offered);
    end
  end

  // configuration slots
  rce_input_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_first  (load_first),
    .load_second (load_second),
    .target      (next_cfg),
    .beat        (head_data),
    .cfg         (cfg)
  );

  // A read waiting for more beats does not keep a BIST run from starting:
  // its bases stay in the assembly register while the input is closed.
  assign engine_idle = (in_flight == 7'd0) & ~word_valid & port_empty & ~rotated_valid & (state != P_FILL) & (state != P_HEAD);

  next_length_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_pop |-> queue_count != 2'd0);
  retire_in_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) retire_valid |-> in_flight != 7'd0 || written);

endmodule
