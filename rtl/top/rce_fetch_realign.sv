// Read data into reference windows
module rce_fetch_realign
  import rce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fabric_ready,

  // first word of each slot's windows in their candidate rows
  input  logic [1:0][REF_SLOTS-1:0][3:0] slot_pos,
  input  logic [1:0][REF_SLOTS-1:0]      slot_writable,

  // oldest burst not yet started
  input  logic              next_valid,
  input  logic [34:0]       next_tag,
  output logic              next_take,
  output logic              retire,
  output logic              retire_pair,

  // read data
  input  logic              r_valid,
  output logic              r_ready,
  input  logic [127:0]      r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,

  // index buckets
  output logic              bucket_push,
  output logic [127:0]      bucket_data,
  output logic [1:0]        bucket_segment,
  output logic [1:0]        bucket_rank,
  output logic              bucket_error,

  // reference window writes
  output logic [1:0]        rw_req,
  output logic [1:0][7:0]   rw_addr,
  output logic [1:0][63:0]  rw_data,
  input  logic [1:0]        rw_gnt,

  // windows written
  output logic [1:0]        window_done,
  output logic [1:0][1:0]   window_slot,
  output logic [1:0][3:0]   window_cand,
  output logic [1:0]        window_error
);

  // Each group's queue holds 32 words. A dispatch read burst takes every
  // other port cycle for 32 cycles, so the realigner runs on through two
  // such bursts in one segment's fill, and on into the other group's
  // segment while this one drains.
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic       kind;
    logic       group;
    logic [1:0] slot;
    logic [3:0] cand;
    logic       split;
    logic [5:0] offset;
    logic [7:0] vlo;
    logic [7:0] vhi;
    logic [1:0] beat_first;
    logic [1:0] beat_last;
  } tag_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
    logic        last;
    logic        error;
    logic [1:0]  slot;
    logic [3:0]  cand;
  } write_t;

  tag_t               next;
  logic               current_group;
  logic [1:0]         current_slot;
  logic [3:0]         current_cand;
  logic               current_split;
  logic [1:0]         current_first;
  logic [1:0]         current_last;
  logic [2:0]         current_end;
  logic [7:0]         next_top;
  logic               active;
  logic [2:0]         beat;
  logic [7:0]         skew;
  logic [7:0]         skew_after;
  logic [2:0]         word;
  logic [2:0]         word_after;
  logic signed [8:0]  low_edge;
  logic signed [8:0]  high_edge;
  logic [7:0]         word_base;
  logic [7:0]         start_base;
  logic               error;
  logic [127:0]       previous_beat;
  logic [127:0]       current_beat;
  logic [127:0]       ahead_beat;
  logic               ahead_valid;
  logic               ahead_error;

  logic               all_popped;
  logic               word_ready;
  logic               emit;
  logic               finish;
  logic               need_beat;
  logic               beat_real;
  logic               window_pop;
  logic               shift;
  logic               read_free;
  logic               bucket_pop;
  logic               start;
  logic               start_real;
  logic               start_shift;
  logic               start_pop;
  logic               window_last_pop;
  logic               start_last_pop;
  logic               abandon;
  logic               ahead_want;
  logic               ahead_pop;
  logic               second_real;
  logic               start_ahead;
  logic               ahead_second_pop;
  logic               ahead_last;

  logic [189:0]       funnel_source;
  logic [189:0]       funnel_shifted;
  logic [31:0]        keep;
  logic [63:0]        keep_bits;
  write_t             word_out;

  logic [1:0]                     queue_room;
  logic [1:0][QUEUE_INDEX:0]      queue_count;
  logic [1:0][QUEUE_INDEX-1:0]    queue_read;
  logic [1:0][QUEUE_INDEX-1:0]    queue_write;
  write_t                         queue_entry [2][QUEUE_DEPTH];
  write_t [1:0]                   queue_head;

  assign next = next_tag;

  // ---------------------------------------------------------------------
  // beat and word sequencing

  // skew is the start of the next word in the beat pair, less 33 bases,
  // so the word is complete in the pair once skew is 63 or less.
  assign all_popped = beat > {1'b0, current_last};
  assign word_ready = active & (skew[7:6] == 2'b00);
  assign emit = word_ready & queue_room[current_group];
  assign finish = emit & (word == current_end);
  assign word_after = word + {2'b00, emit};
  assign skew_after = skew + (emit ? 8'd32 : 8'd0);
  assign need_beat = active & ~finish & (skew_after[7:6] != 2'b00);
  assign beat_real = (beat >= {1'b0, current_first}) & (beat <= {1'b0, current_last});
  assign window_pop = fabric_ready & need_beat & beat_real & r_valid;
  assign shift = need_beat & (~beat_real | window_pop);
  assign window_last_pop = window_pop & (beat == {1'b0, current_last});

  // A window whose beats are not all in is dropped when the fabric side
  // goes away, and starts again from its first beat after the replay.
  assign abandon = ~fabric_ready & active & ~all_popped;

  // take the next bucket once the window needs no more beats
  assign read_free = ~active | all_popped;
  assign bucket_pop = fabric_ready & next_valid & ~next.kind & read_free & r_valid;

  // A window whose first word starts past base 32 of its first beat needs
  // two beats before that word. Its first beat is taken ahead, while the
  // window before it writes its last words, and the second beat in the
  // cycle it starts, so that its first word follows the last one before.
  assign ahead_want = next_valid & next.kind & (next.beat_first == 2'd0) & (next.offset > 6'd32);
  assign ahead_pop = fabric_ready & ahead_want & ~ahead_valid & active & all_popped & ~finish & r_valid;
  assign second_real = next.beat_last != 2'd0;

  // start the next window in the cycle the last word leaves, and one with
  // its first beat taken ahead once its second beat is in
  assign start = fabric_ready & next_valid & next.kind & (~active | finish)
               & (~ahead_valid | ~second_real | r_valid);
  assign start_ahead = start & ahead_valid;
  assign start_real = next.beat_first == 2'd0;
  assign start_pop = start & ~ahead_valid & start_real & r_valid;
  assign start_shift = start & ~ahead_valid & (~start_real | r_valid);
  assign start_last_pop = start_pop & (next.beat_last == 2'd0);
  assign ahead_second_pop = start_ahead & second_real;
  assign ahead_last = start_ahead & (next.beat_last[1] == 1'b0);

  assign r_ready = window_pop | bucket_pop | start_pop | ahead_pop | ahead_second_pop;
  assign next_take = bucket_pop | start;
  assign retire = bucket_pop | window_last_pop | start_last_pop | ahead_last;
  assign retire_pair = (window_last_pop & current_split) | ((start_last_pop | ahead_last) & next.split);

  // Stop at the word that holds the last valid base. Dispatch reads only
  // the words that hold valid bases, and traceback masks the rest, so the
  // words above are left as they are.
  assign next_top = next.vhi - 8'd1;

  // window base address: the candidate's row, at the slot's first word
  assign start_base = {next.cand, slot_pos[next.group][next.slot]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (abandon) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_group <= next.group;
      current_slot  <= next.slot;
      current_cand  <= next.cand;
      current_split <= next.split;
      current_first <= next.beat_first;
      current_last  <= next.beat_last;
      current_end   <= next_top[7:5];
      beat          <= start_ahead ? 3'd2 : (start_shift ? 3'd1 : 3'd0);
      skew          <= start_ahead ? {2'b00, next.offset} - 8'd33
                                   : {2'b00, next.offset} + (start_shift ? 8'd31 : 8'd95);
      word          <= '0;
      low_edge      <= $signed({1'b0, next.vlo});
      high_edge     <= $signed({1'b0, next.vhi});
      word_base     <= start_base;
      error         <= start_ahead ? ahead_error | (ahead_second_pop & (r_resp != 2'b00))
                                   : start_pop & (r_resp != 2'b00);
    end else if (active) begin
      beat <= beat + {2'b00, shift};
      skew <= skew_after - (shift ? 8'd64 : 8'd0);
      word <= word_after;
      if (emit) begin
        low_edge  <= low_edge - 9'sd32;
        high_edge <= high_edge - 9'sd32;
        word_base <= {word_base[7:4], word_base[3:0] + 4'd1};
      end
      if (window_pop && (r_resp != 2'b00)) begin
        error <= 1'b1;
      end
    end
  end

  // the next window's first beat, taken ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else if (!fabric_ready) begin
      ahead_valid <= 1'b0;
    end else if (ahead_pop) begin
      ahead_valid <= 1'b1;
    end else if (start) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_pop) begin
      ahead_error <= r_resp != 2'b00;
    end
  end

  rce_fetch_bank #(
    .WIDTH (128)
  ) u_ahead (
    .clk         (clk),
    .enable      (ahead_pop),
    .test_enable (scan_en),
    .d           (r_data),
    .q           (ahead_beat)
  );

  // keep the last two beats
  rce_fetch_bank #(
    .WIDTH (128)
  ) u_previous (
    .clk         (clk),
    .enable      (shift | start_shift | start_ahead),
    .test_enable (scan_en),
    .d           (start_ahead ? ahead_beat : current_beat),
    .q           (previous_beat)
  );

  rce_fetch_bank #(
    .WIDTH (128)
  ) u_current (
    .clk         (clk),
    .enable      (window_pop | start_pop | ahead_second_pop),
    .test_enable (scan_en),
    .d           (r_data),
    .q           (current_beat)
  );

  // ---------------------------------------------------------------------
  // funnel shift and mask

  assign funnel_source = {current_beat, previous_beat[127:66]};
  assign funnel_shifted = funnel_source >> {skew[5:0], 1'b0};

  // Bases outside the valid range are written as 0.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = (low_edge <= 9'(i)) & (high_edge > 9'(i));
      keep_bits[2*i]   = keep[i];
      keep_bits[2*i+1] = keep[i];
    end
  end

  assign word_out.addr  = word_base;
  assign word_out.data  = funnel_shifted[63:0] & keep_bits;
  assign word_out.last  = word == current_end;
  assign word_out.error = error;
  assign word_out.slot  = current_slot;
  assign word_out.cand  = current_cand;

  // ---------------------------------------------------------------------
  // write queues, one for each lane group

  for (genvar g = 0; g < 2; g++) begin : g_queue
    logic push;
    logic pop;

    assign push = emit & (current_group == g);
    assign pop = rw_req[g] & rw_gnt[g];

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      rce_fetch_bank #(
        .WIDTH ($bits(write_t))
      ) u_bank (
        .clk         (clk),
        .enable      (push & (queue_write[g] == e)),
        .test_enable (scan_en),
        .d           (word_out),
        .q           (queue_entry[g][e])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[g] <= '0;
        queue_read[g]  <= '0;
        queue_write[g] <= '0;
      end else begin
        queue_count[g] <= queue_count[g] + (QUEUE_INDEX+1)'(push) - (QUEUE_INDEX+1)'(pop);
        if (push) begin
          queue_write[g] <= queue_write[g] + 1'b1;
        end
        if (pop) begin
          queue_read[g] <= queue_read[g] + 1'b1;
        end
      end
    end

    assign queue_room[g] = queue_count[g] < (QUEUE_INDEX+1)'(QUEUE_DEPTH);
    assign queue_head[g] = queue_entry[g][queue_read[g]];
    assign rw_req[g] = (queue_count[g] != '0) & slot_writable[g][queue_head[g].slot];
    assign rw_addr[g] = queue_head[g].addr;
    assign rw_data[g] = queue_head[g].data;
    assign window_done[g] = pop & queue_head[g].last;
    assign window_slot[g] = queue_head[g].slot;
    assign window_cand[g] = queue_head[g].cand;
    assign window_error[g] = queue_head[g].error;
  end

  // ---------------------------------------------------------------------
  // buckets

  assign bucket_push  = bucket_pop;
  assign bucket_data  = r_data;
  assign bucket_segment = next.slot;
  assign bucket_rank    = next.cand[3:2];
  assign bucket_error = r_resp != 2'b00;

  // A burst ends exactly where the descriptors say it does.
  always_ff @(posedge clk) begin
    if (rst_n && (bucket_pop || window_last_pop || start_last_pop
                  || (ahead_pop && next.beat_last == 2'd0)
                  || (ahead_second_pop && next.beat_last == 2'd1))) begin
      assert (r_last);
    end
  end

endmodule
