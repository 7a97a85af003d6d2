// AXI4 read master, core side
module rce_fetch
  import rce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  config_t                     cfg [CONFIG_SLOTS],

  // selections from the minimizer
  input  logic                        mz_valid,
  output logic                        mz_ready,
  input  logic [5:0]                  mz_addr,
  input  logic [6:0]                  mz_len,
  input  logic [1:0]                  mz_cfg,
  input  logic [2:0]                  mz_count,
  input  logic [3:0][6:0]             mz_pos,
  input  logic [3:0][29:0]            mz_hash,

  // read requests and data through the bridge
  output logic                        ar_valid,
  input  logic                        ar_ready,
  output logic [31:0]                 ar_addr,
  output logic [1:0]                  ar_len,
  input  logic                        r_valid,
  output logic                        r_ready,
  input  logic [127:0]                r_data,
  input  logic [1:0]                  r_resp,
  input  logic                        r_last,
  input  logic                        fabric_ready,

  // reference window writes, one port for each lane group
  output logic [1:0]                  rw_req,
  output logic [1:0][7:0]             rw_addr,
  output logic [1:0][63:0]            rw_data,
  input  logic [1:0]                  rw_gnt,

  // descriptor table
  output logic [1:0][REF_SLOTS-1:0][15:0]       cand_valid,
  output logic [1:0][REF_SLOTS-1:0][15:0][32:0] cand_cs,
  output logic [1:0][REF_SLOTS-1:0][15:0][7:0]  cand_vlo,
  output logic [1:0][REF_SLOTS-1:0][15:0][7:0]  cand_vhi,

  // first word of each slot's windows in their candidate rows
  output logic [1:0][REF_SLOTS-1:0][3:0]        slot_pos,

  // slots ready for dispatch
  output logic [1:0]                  fd_valid,
  input  logic [1:0]                  fd_ready,
  output logic [1:0][1:0]             fd_slot,
  output logic [1:0][5:0]             fd_addr,
  output logic [1:0][6:0]             fd_len,
  output logic [1:0][1:0]             fd_cfg,
  output logic [1:0][15:0]            fd_mask,

  // scoring progress and slot release
  input  logic [1:0]                  scoring_done,
  input  logic [1:0][6:0]             scoring_len,
  input  logic [1:0]                  scoring_ending,
  input  logic [1:0][1:0]             scoring_ending_slot,
  input  logic [1:0]                  slot_free_valid,
  input  logic [1:0][1:0]             slot_free_slot
);

  localparam int BURSTS = MAX_OUTSTANDING;
  localparam int BURST_INDEX = $clog2(BURSTS);
  localparam int BUCKETS = 8;
  localparam int INDEX_LOG2_MAX = 24;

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
    logic [27:0] addr;
    logic [1:0]  len;
    tag_t        tag;
  } burst_t;

  typedef struct packed {
    logic [5:0]      addr;
    logic [6:0]      len;
    logic [1:0]      cfg;
    logic [3:0][8:0] offset;
  } segment_t;

  // segments in the index stage
  segment_t                   intake_d;
  segment_t                   intake [4];
  logic [3:0][2:0]            intake_count;
  logic [3:0]                 intake_used;
  logic [3:0]                 intake_assigned;
  logic [3:0]                 intake_group;
  logic [3:0][1:0]            intake_slot;
  logic [1:0]                 intake_write;
  logic [1:0]                 intake_next;
  logic                       accept;
  logic                       head_valid;
  logic [1:0]                 head_segment;
  logic [1:0]                 release_segment;
  logic [1:0]                 release_rank;

  // group assignment
  logic [1:0][REF_SLOTS-1:0]  slot_busy;
  logic [1:0][REF_SLOTS-1:0][2:0] slot_words;
  logic [1:0][3:0]            row_tail;
  logic [1:0][4:0]            row_used;
  logic [1:0][4:0]            row_head;
  logic [1:0][REF_SLOTS-1:0]  slot_ending;
  logic [1:0][REF_SLOTS-1:0][4:0] slot_end;
  logic [1:0][REF_SLOTS-1:0]  slot_writable;
  logic [1:0][4:0]            ending_words;
  logic [2:0]                 next_words;
  logic [1:0][9:0]            work;
  logic [1:0]                 group_open;
  logic [1:0][1:0]            open_slot;
  logic                       pick;
  logic [1:0]                 pick_slot;
  logic                       assign_ready;
  logic                       assign_now;
  logic [1:0][REF_SLOTS-1:0]  assign_here;

  // segment records
  segment_t                   record [2][REF_SLOTS];
  logic [1:0][REF_SLOTS-1:0][3:0][8:0] rec_offset;
  logic [1:0][REF_SLOTS-1:0][6:0] rec_len;
  logic [1:0][REF_SLOTS-1:0][1:0] rec_cfg;
  logic [1:0][REF_SLOTS-1:0][4:0] pending;

  // index requests
  logic                       index_busy;
  logic [1:0]                 index_segment;
  logic [1:0]                 index_cfg;
  logic [2:0]                 index_count;
  logic [1:0]                 index_rank;
  logic [4:0]                 index_bits;
  logic [23:0]                index_mask;
  logic [3:0][23:0]           index_hash;
  logic [3:0][23:0]           index_hash_d;
  logic                       request_valid;
  logic                       request_load;
  logic [27:0]                request_addr;
  logic [1:0]                 request_segment;
  logic [1:0]                 request_rank;
  logic [3:0]                 tokens;

  // burst queue
  burst_t                     burst_entry [BURSTS];
  burst_t                     push_entry;
  logic [BURST_INDEX:0]       head;
  logic [BURST_INDEX:0]       tail;
  logic [BURST_INDEX:0]       next_ptr;
  logic [BURST_INDEX:0]       issue_ptr;
  logic [BURST_INDEX:0]       occupancy;
  logic [BURST_INDEX:0]       next_available;
  logic                       burst_space;
  logic                       window_push;
  logic                       index_push;
  logic                       push;
  logic                       issue_load;
  tag_t                       next_entry;
  tag_t                       next_tag;
  logic                       next_valid;
  logic                       next_take;
  logic                       retire;
  logic                       retire_pair;
  logic [29:0]                ar_request;

  // candidate results
  logic                       cand_burst_valid;
  logic                       cand_burst_second;
  logic [27:0]                cand_burst_addr;
  logic [1:0]                 cand_burst_len;
  logic [34:0]                cand_burst_tag;
  logic                       done_valid;
  logic                       done_group;
  logic [1:0]                 done_slot;
  logic [3:0]                 done_cand;
  logic                       done_full;
  logic                       done_bucket_end;
  logic [32:0]                done_cs;
  logic [7:0]                 done_vlo;
  logic [7:0]                 done_vhi;
  logic                       bucket_push;
  logic [127:0]               bucket_data;
  logic [1:0]                 bucket_segment;
  logic [1:0]                 bucket_rank;
  logic                       bucket_error;
  logic                       bucket_release;
  logic [1:0]                 window_done;
  logic [1:0][1:0]            window_slot;
  logic [1:0][3:0]            window_cand;
  logic [1:0]                 window_error;

  // announcements
  logic [1:0][REF_SLOTS-1:0][1:0] order;
  logic [1:0][2:0]            order_count;
  logic [1:0]                 announce;

  // ---------------------------------------------------------------------
  // intake

  // A selection is taken once its index reads can all hold a token. It
  // needs no reference slot until its first bucket returns, so the slot is
  // not held over the index round trip.
  assign mz_ready = ~index_busy & ~intake_used[intake_write]
                  & ({1'b0, tokens} + {2'b00, mz_count} <= 5'(BUCKETS));
  assign accept = mz_valid & mz_ready;

  always_comb begin
    intake_d.addr = mz_addr;
    intake_d.len  = mz_len;
    intake_d.cfg  = mz_cfg;
    for (int j = 0; j < 4; j++) begin
      intake_d.offset[j] = {2'b00, mz_pos[j]} + {1'b0, cfg[mz_cfg].band_offset};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_intake
    rce_fetch_bank #(
      .WIDTH ($bits(segment_t))
    ) u_intake (
      .clk         (clk),
      .enable      (accept & (intake_write == e)),
      .test_enable (scan_en),
      .d           (intake_d),
      .q           (intake[e])
    );

    always_ff @(posedge clk) begin
      if (accept && (intake_write == e)) begin
        intake_count[e] <= mz_count;
      end
      if (assign_now && (intake_next == e)) begin
        intake_group[e] <= pick;
        intake_slot[e]  <= pick_slot;
      end
    end

    // free the entry once its last bucket has gone into the pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        intake_used[e]     <= 1'b0;
        intake_assigned[e] <= 1'b0;
      end else if (accept && (intake_write == e)) begin
        intake_used[e]     <= 1'b1;
        intake_assigned[e] <= 1'b0;
      end else begin
        if (assign_now && (intake_next == e)) begin
          intake_assigned[e] <= 1'b1;
          if (intake_count[e] == 3'd0) begin
            intake_used[e] <= 1'b0;
          end
        end
        if (bucket_release && (release_segment == e) && ({1'b0, release_rank} + 3'd1 == intake_count[e])) begin
          intake_used[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_write <= '0;
      intake_next  <= '0;
    end else begin
      if (accept) begin
        intake_write <= intake_write + 1'b1;
      end
      if (assign_now) begin
        intake_next <= intake_next + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // group assignment

  // Segments are assigned in input order: one without selections as soon
  // as a slot is open, any other when its first bucket heads the bucket
  // buffer.
  //
  // Each group's reference SRAM is 16 rows of 16 words, a row for each
  // candidate. A segment takes the same run of words in every row, as many
  // as its windows need: ceil((L + B - 1) / 32), 3 up to 61 bases, 4 up to
  // 93 and 5 above. The runs follow each other round the rows, and slots
  // are freed in assignment order, so the words in use are one run of
  // row_used words that ends at row_tail. A group is open while it has a
  // free slot and room in the rows for the next segment: four slots of up
  // to 4 words, or three of 5.
  //
  // The words of a slot whose scoring ends within ENDING_LEAD cycles count
  // as room, so that the next segment's window reads overlap the end of its
  // scoring, its select and traceback's read of the best window. The new
  // slot's writes wait until those words are freed (slot_writable).
  assign next_words = 3'(({2'b00, intake[intake_next].len} + 9'(BAND_WIDTH - 1) + 9'd31) >> 5);

  for (genvar g = 0; g < 2; g++) begin : g_open
    always_comb begin
      ending_words[g] = '0;
      for (int s = 0; s < REF_SLOTS; s++) begin
        if (slot_busy[g][s] & slot_ending[g][s]) begin
          ending_words[g] = ending_words[g] + {2'b00, slot_words[g][s]};
        end
      end
    end

    assign group_open[g] = ~&slot_busy[g]
                         & ({3'b000, next_words} + {1'b0, row_used[g]} <= 6'd16 + {1'b0, ending_words[g]});
    assign open_slot[g] = !slot_busy[g][0] ? 2'd0 : (!slot_busy[g][1] ? 2'd1 : (!slot_busy[g][2] ? 2'd2 : 2'd3));
  end

  // take the group with less queued work, group 0 on a tie
  assign pick = group_open[1] & (~group_open[0] | (work[1] < work[0]));
  assign pick_slot = open_slot[pick];
  assign assign_ready = intake_used[intake_next] & ~intake_assigned[intake_next]
                      & ((intake_count[intake_next] == 3'd0) | (head_valid & (head_segment == intake_next)));
  assign assign_now = assign_ready & (|group_open);

  for (genvar g = 0; g < 2; g++) begin : g_assign_group
    for (genvar s = 0; s < REF_SLOTS; s++) begin : g_assign_slot
      assign assign_here[g][s] = assign_now & (pick == g) & (pick_slot == s);
    end
  end

  // hold a slot from assignment until traceback frees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int s = 0; s < REF_SLOTS; s++) begin
          if (assign_here[g][s]) begin
            slot_busy[g][s] <= 1'b1;
          end else if (slot_free_valid[g] && (slot_free_slot[g] == 2'(s))) begin
            slot_busy[g][s] <= 1'b0;
          end
        end
      end
    end
  end

  // mark the slots whose scoring ends soon
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ending <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int s = 0; s < REF_SLOTS; s++) begin
          if (assign_here[g][s]) begin
            slot_ending[g][s] <= 1'b0;
          end else if (scoring_ending[g] && (scoring_ending_slot[g] == 2'(s))) begin
            slot_ending[g][s] <= 1'b1;
          end
        end
      end
    end
  end

  // place the slot's words at the tail of the run in use
  // slot_end counts words from reset, as row_head does, so the two tell
  // how far the slot reaches past the words freed so far.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pos   <= '0;
      slot_words <= '0;
      slot_end   <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int s = 0; s < REF_SLOTS; s++) begin
          if (assign_here[g][s]) begin
            slot_pos[g][s]   <= row_tail[g];
            slot_words[g][s] <= next_words;
            slot_end[g][s]   <= row_head[g] + row_used[g] + {2'b00, next_words};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_tail <= '0;
      row_used <= '0;
      row_head <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        logic [2:0] taken;
        logic [2:0] given;
        taken = (assign_now && (pick == 1'(g))) ? next_words : 3'd0;
        given = slot_free_valid[g] ? slot_words[g][slot_free_slot[g]] : 3'd0;
        row_tail[g] <= row_tail[g] + {1'b0, taken};
        row_used[g] <= row_used[g] + {2'b00, taken} - {2'b00, given};
        row_head[g] <= row_head[g] + {2'b00, given};
      end
    end
  end

  // Let a slot's windows be written once every word it takes is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_writable <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int s = 0; s < REF_SLOTS; s++) begin
          slot_writable[g][s] <= slot_busy[g][s] & (5'(slot_end[g][s] - row_head[g]) <= 5'd16);
        end
      end
    end
  end

  // Slots are freed in assignment order, so a freed slot's words start
  // the run in use: they lie row_used words before row_tail.
  for (genvar g = 0; g < 2; g++) begin : g_free_order
    always_ff @(posedge clk) begin
      if (rst_n && slot_free_valid[g]) begin
        assert (slot_busy[g][slot_free_slot[g]]
                && (4'(slot_pos[g][slot_free_slot[g]] + row_used[g][3:0]) == row_tail[g]));
      end
    end
  end

  // count queued work, 2L + B for each segment until it is scored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        work[g] <= work[g]
                 + ((assign_now && (pick == 1'(g))) ? {2'b00, intake[intake_next].len, 1'b0} + 10'(BAND_WIDTH) : 10'd0)
                 - (scoring_done[g] ? {2'b00, scoring_len[g], 1'b0} + 10'(BAND_WIDTH) : 10'd0);
      end
    end
  end

  // ---------------------------------------------------------------------
  // segment records

  for (genvar g = 0; g < 2; g++) begin : g_record_group
    for (genvar s = 0; s < REF_SLOTS; s++) begin : g_record_slot
      rce_fetch_bank #(
        .WIDTH ($bits(segment_t))
      ) u_record (
        .clk         (clk),
        .enable      (assign_here[g][s]),
        .test_enable (scan_en),
        .d           (intake[intake_next]),
        .q           (record[g][s])
      );

      assign rec_offset[g][s] = record[g][s].offset;
      assign rec_len[g][s] = record[g][s].len;
      assign rec_cfg[g][s] = record[g][s].cfg;
    end
  end

  // ---------------------------------------------------------------------
  // index requests

  // mask the hashes to the index size
  assign index_bits = (cfg[mz_cfg].index_log2 > 5'(INDEX_LOG2_MAX)) ? 5'(INDEX_LOG2_MAX) : cfg[mz_cfg].index_log2;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      index_mask[b] = 5'(b) < index_bits;
    end
    for (int j = 0; j < 4; j++) begin
      index_hash_d[j] = mz_hash[j][23:0] & index_mask;
    end
  end

  rce_fetch_bank #(
    .WIDTH (96)
  ) u_index_hash (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           (index_hash_d),
    .q           (index_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_busy <= 1'b0;
    end else if (accept) begin
      index_busy <= mz_count != 3'd0;
    end else if (request_load && ({1'b0, index_rank} + 3'd1 == index_count)) begin
      index_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_segment <= intake_write;
      index_cfg     <= mz_cfg;
      index_count   <= mz_count;
      index_rank    <= '0;
    end else if (request_load) begin
      index_rank <= index_rank + 1'b1;
    end
  end

  // Each index burst holds a token from here until its bucket leaves the
  // bucket buffer, which has one entry for each token.
  assign request_load = index_busy & (~request_valid | index_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (index_push) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_addr    <= cfg[index_cfg].index_base[31:4] + {4'd0, index_hash[index_rank]};
      request_segment <= index_segment;
      request_rank    <= index_rank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      tokens <= tokens + (accept ? {1'b0, mz_count} : 4'd0) - {3'd0, bucket_release};
    end
  end

  // ---------------------------------------------------------------------
  // burst queue

  // Entries stay from the push until the last beat of their burst has
  // been taken, so the queue is also the count of outstanding bursts.
  assign occupancy = tail - head;
  assign burst_space = ~occupancy[BURST_INDEX];
  // Index bursts go first, to bring the next buckets in early, but never
  // between the two bursts of a split window, which must stay adjacent.
  assign index_push = request_valid & ~cand_burst_second & burst_space;
  assign window_push = cand_burst_valid & ~index_push & burst_space;
  assign push = window_push | index_push;

  always_comb begin
    if (!index_push) begin
      push_entry.addr = cand_burst_addr;
      push_entry.len  = cand_burst_len;
      push_entry.tag  = cand_burst_tag;
    end else begin
      push_entry.addr      = request_addr;
      push_entry.len       = 2'd0;
      push_entry.tag       = '0;
      push_entry.tag.slot  = request_segment;
      push_entry.tag.cand  = {request_rank, 2'b00};
    end
  end

  for (genvar e = 0; e < BURSTS; e++) begin : g_burst
    rce_fetch_bank #(
      .WIDTH ($bits(burst_t))
    ) u_bank (
      .clk         (clk),
      .enable      (push & (tail[BURST_INDEX-1:0] == e)),
      .test_enable (scan_en),
      .d           (push_entry),
      .q           (burst_entry[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (push) begin
      tail <= tail + 1'b1;
    end
  end

  // retire finished bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (retire) begin
      head <= head + (retire_pair ? 6'd2 : 6'd1);
    end
  end

  // ---------------------------------------------------------------------
  // read requests

  // While the fabric side is away, the issue pointer and the read side
  // fall back to the oldest burst, so that every burst not fully taken is
  // issued again once the fabric side returns.
  assign issue_load = fabric_ready & (issue_ptr != tail) & (~ar_valid | ar_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      ar_valid  <= 1'b0;
    end else if (!fabric_ready) begin
      issue_ptr <= head;
      ar_valid  <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_ptr <= issue_ptr + 1'b1;
        ar_valid  <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      ar_request <= {burst_entry[issue_ptr[BURST_INDEX-1:0]].addr, burst_entry[issue_ptr[BURST_INDEX-1:0]].len};
    end
  end

  assign ar_addr = {ar_request[29:2], 4'b0000};
  assign ar_len = ar_request[1:0];

  // ---------------------------------------------------------------------
  // next burst for the read side

  // Read the entry at next_ptr into a register each cycle. It is valid
  // one cycle after next_ptr settles, and a split window waits for its
  // second burst to be pushed.
  assign next_entry = burst_entry[next_ptr[BURST_INDEX-1:0]].tag;
  assign next_available = tail - next_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ptr   <= '0;
      next_valid <= 1'b0;
    end else begin
      if (!fabric_ready) begin
        next_ptr <= head;
      end else if (next_take) begin
        next_ptr <= next_ptr + (next_tag.split ? 6'd2 : 6'd1);
      end
      next_valid <= fabric_ready & ~next_take & (next_available != '0)
                  & (~next_entry.split | (next_available > 6'd1));
    end
  end

  always_ff @(posedge clk) begin
    next_tag <= next_entry;
  end

  // ---------------------------------------------------------------------
  // read data

  rce_fetch_realign u_realign (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fabric_ready (fabric_ready),
    .slot_pos     (slot_pos),
    .slot_writable (slot_writable),
    .next_valid   (next_valid),
    .next_tag     (next_tag),
    .next_take    (next_take),
    .retire       (retire),
    .retire_pair  (retire_pair),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .bucket_push  (bucket_push),
    .bucket_data  (bucket_data),
    .bucket_segment (bucket_segment),
    .bucket_rank  (bucket_rank),
    .bucket_error (bucket_error),
    .rw_req       (rw_req),
    .rw_addr      (rw_addr),
    .rw_data      (rw_data),
    .rw_gnt       (rw_gnt),
    .window_done  (window_done),
    .window_slot  (window_slot),
    .window_cand  (window_cand),
    .window_error (window_error)
  );

  rce_fetch_cand u_cand (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .rec_offset      (rec_offset),
    .rec_len         (rec_len),
    .rec_cfg         (rec_cfg),
    .bucket_push     (bucket_push),
    .bucket_data     (bucket_data),
    .segment_assigned (intake_assigned),
    .segment_group    (intake_group),
    .segment_slot     (intake_slot),
    .bucket_segment  (bucket_segment),
    .bucket_rank     (bucket_rank),
    .bucket_error    (bucket_error),
    .head_valid      (head_valid),
    .head_segment    (head_segment),
    .bucket_release  (bucket_release),
    .release_segment (release_segment),
    .release_rank    (release_rank),
    .done_valid      (done_valid),
    .done_group      (done_group),
    .done_slot       (done_slot),
    .done_cand       (done_cand),
    .done_full       (done_full),
    .done_bucket_end (done_bucket_end),
    .done_cs         (done_cs),
    .done_vlo        (done_vlo),
    .done_vhi        (done_vhi),
    .burst_valid     (cand_burst_valid),
    .burst_second    (cand_burst_second),
    .burst_take      (window_push),
    .burst_addr      (cand_burst_addr),
    .burst_len       (cand_burst_len),
    .burst_tag       (cand_burst_tag)
  );

  // ---------------------------------------------------------------------
  // descriptor table

  for (genvar g = 0; g < 2; g++) begin : g_table_group
    for (genvar s = 0; s < REF_SLOTS; s++) begin : g_table_slot
      for (genvar c = 0; c < 16; c++) begin : g_table_cand
        logic write;
        logic failed;

        assign write = done_valid & (done_group == g) & (done_slot == s) & (done_cand == c);
        assign failed = window_done[g] & window_error[g] & (window_slot[g] == s) & (window_cand[g] == c);

        rce_fetch_bank #(
          .WIDTH (49)
        ) u_entry (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .d           ({done_cs, done_vlo, done_vhi}),
          .q           ({cand_cs[g][s][c], cand_vlo[g][s][c], cand_vhi[g][s][c]})
        );

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            cand_valid[g][s][c] <= 1'b0;
          end else if (assign_here[g][s]) begin
            cand_valid[g][s][c] <= 1'b0;
          end else if (write) begin
            cand_valid[g][s][c] <= done_full;
          end else if (failed) begin
            cand_valid[g][s][c] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // pending work of each segment

  // Count buckets from the assignment and windows from their candidate,
  // so the count reaches 0 only once every window is written.
  for (genvar g = 0; g < 2; g++) begin : g_pending_group
    for (genvar s = 0; s < REF_SLOTS; s++) begin : g_pending_slot
      logic here;
      logic add;
      logic sub_bucket;
      logic sub_window;

      assign here = done_valid & (done_group == g) & (done_slot == s);
      assign add = here & done_full;
      assign sub_bucket = here & done_bucket_end;
      assign sub_window = window_done[g] & (window_slot[g] == s);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[g][s] <= '0;
        end else if (assign_here[g][s]) begin
          pending[g][s] <= {2'b00, intake_count[intake_next]};
        end else begin
          pending[g][s] <= pending[g][s] + {4'd0, add} - {4'd0, sub_bucket} - {4'd0, sub_window};
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // announcements in assignment order

  for (genvar g = 0; g < 2; g++) begin : g_announce
    logic [1:0] head_slot;
    logic       push_slot;
    logic [1:0] push_place;
    logic [4:0] head_pending;
    segment_t   head_record;

    assign head_slot = order[g][0];
    assign head_pending = pending[g][head_slot];
    assign head_record = record[g][head_slot];
    assign push_slot = assign_now & (pick == g);
    assign push_place = 2'(order_count[g] - {2'b00, announce[g]});

    assign fd_valid[g] = (order_count[g] != 3'd0) & (head_pending == 5'd0);
    assign announce[g] = fd_valid[g] & fd_ready[g];
    assign fd_slot[g] = head_slot;
    assign fd_addr[g] = head_record.addr;
    assign fd_len[g] = head_record.len;
    assign fd_cfg[g] = head_record.cfg;
    assign fd_mask[g] = cand_valid[g][head_slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_count[g] <= '0;
      end else begin
        order_count[g] <= order_count[g] + {2'b00, push_slot} - {2'b00, announce[g]};
      end
    end

    always_ff @(posedge clk) begin
      if (announce[g]) begin
        order[g][0] <= order[g][1];
        order[g][1] <= order[g][2];
        order[g][2] <= order[g][3];
      end
      if (push_slot) begin
        order[g][push_place] <= pick_slot;
      end
    end
  end

endmodule
