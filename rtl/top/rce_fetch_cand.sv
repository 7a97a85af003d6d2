// Candidate windows from index buckets
module rce_fetch_cand
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  config_t                   cfg [CONFIG_SLOTS],

  // segment records
  input  logic [1:0][REF_SLOTS-1:0][3:0][8:0] rec_offset,
  input  logic [1:0][REF_SLOTS-1:0][6:0]      rec_len,
  input  logic [1:0][REF_SLOTS-1:0][1:0]      rec_cfg,

  // slots of the segments in the index stage
  input  logic [3:0]                segment_assigned,
  input  logic [3:0]                segment_group,
  input  logic [3:0][1:0]           segment_slot,

  // buckets from the read data
  input  logic                      bucket_push,
  input  logic [127:0]              bucket_data,
  input  logic [1:0]                bucket_segment,
  input  logic [1:0]                bucket_rank,
  input  logic                      bucket_error,
  output logic                      head_valid,
  output logic [1:0]                head_segment,
  output logic                      bucket_release,
  output logic [1:0]                release_segment,
  output logic [1:0]                release_rank,

  // finished candidates
  output logic                      done_valid,
  output logic                      done_group,
  output logic [1:0]                done_slot,
  output logic [3:0]                done_cand,
  output logic                      done_full,
  output logic                      done_bucket_end,
  output logic [32:0]               done_cs,
  output logic [7:0]                done_vlo,
  output logic [7:0]                done_vhi,

  // window bursts
  output logic                      burst_valid,
  output logic                      burst_second,
  input  logic                      burst_take,
  output logic [27:0]               burst_addr,
  output logic [1:0]                burst_len,
  output logic [34:0]               burst_tag
);

  localparam int BUCKETS = 8;
  localparam int BUCKET_INDEX = $clog2(BUCKETS);
  localparam logic [7:0] WINDOW_EXTRA = 8'(BAND_WIDTH - 1);

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   segment;
    logic [1:0]   rank;
    logic         error;
  } bucket_t;

  typedef struct packed {
    logic        group;
    logic [1:0]  slot;
    logic [3:0]  cand;
    logic [7:0]  window;
    logic [1:0]  cfg;
    logic        empty;
    logic        bucket_end;
  } head_t;

  typedef struct packed {
    head_t       head;
    logic [31:0] entry;
    logic [8:0]  offset;
  } stage1_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
  } stage2_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
    logic [32:0] cs_negated;
    logic [33:0] room;
  } stage3_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
    logic [7:0]  vlo;
    logic [7:0]  vhi;
  } stage4_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
    logic [7:0]  vlo;
    logic [7:0]  vhi;
    logic [25:0] first_base_beat;
    logic [1:0]  beat_first;
    logic [1:0]  beat_last;
  } stage5_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
    logic [7:0]  vlo;
    logic [7:0]  vhi;
    logic [27:0] beat_addr;
    logic [1:0]  beat_first;
    logic [1:0]  beat_last;
  } stage6_t;

  typedef struct packed {
    head_t       head;
    logic [32:0] cs;
    logic [7:0]  vlo;
    logic [7:0]  vhi;
    logic [1:0]  beat_first;
    logic [1:0]  beat_last;
    logic        split;
    logic [27:0] first_addr;
    logic [1:0]  first_len;
    logic [27:0] second_addr;
    logic [1:0]  second_len;
  } out_t;

  // bucket buffer
  bucket_t                 bucket_entry [BUCKETS];
  bucket_t                 bucket_head;
  logic [BUCKET_INDEX:0]   bucket_read;
  logic [BUCKET_INDEX:0]   bucket_write;
  logic                    bucket_ready;
  logic [1:0]              entry_index;
  logic                    feed;
  logic                    head_group;
  logic [1:0]              head_slot;
  logic [6:0]              head_len;
  logic [1:0]              head_cfg;
  logic [3:0][8:0]         head_offset;

  // pipeline
  logic                    advance;
  logic                    valid1;
  logic                    valid2;
  logic                    valid3;
  logic                    valid4;
  logic                    valid5;
  logic                    valid6;
  logic                    out_valid;
  logic                    out_second;
  logic                    out_finish;
  stage1_t                 stage1_d;
  stage1_t                 stage1_q;
  stage2_t                 stage2_d;
  stage2_t                 stage2_q;
  stage3_t                 stage3_d;
  stage3_t                 stage3_q;
  stage4_t                 stage4_d;
  stage4_t                 stage4_q;
  stage5_t                 stage5_d;
  stage5_t                 stage5_q;
  stage6_t                 stage6_d;
  stage6_t                 stage6_q;
  out_t                    out_d;
  out_t                    out_q;

  // stage helpers
  logic [31:0]             ref_length;
  logic [31:0]             ref_base;
  logic [7:0]              low_sum;
  logic [7:0]              high_sum;
  logic [1:0]              beat_count;
  logic [8:0]              page_end;

  // ---------------------------------------------------------------------
  // bucket buffer

  // At most BUCKETS index bursts hold a token, so a bucket beat always
  // finds room here and the read data never waits for this pipeline.
  for (genvar e = 0; e < BUCKETS; e++) begin : g_bucket
    rce_fetch_bank #(
      .WIDTH ($bits(bucket_t))
    ) u_bank (
      .clk         (clk),
      .enable      (bucket_push & (bucket_write[BUCKET_INDEX-1:0] == e)),
      .test_enable (scan_en),
      .d           ({bucket_data, bucket_segment, bucket_rank, bucket_error}),
      .q           (bucket_entry[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_write <= '0;
    end else if (bucket_push) begin
      bucket_write <= bucket_write + 1'b1;
    end
  end

  assign bucket_head = bucket_entry[bucket_read[BUCKET_INDEX-1:0]];
  assign bucket_ready = bucket_read != bucket_write;
  assign head_valid = bucket_ready;
  assign head_segment = bucket_head.segment;
  assign head_group = segment_group[bucket_head.segment];
  assign head_slot = segment_slot[bucket_head.segment];

  // wait for the segment's slot before its first candidate
  assign feed = advance & bucket_ready & segment_assigned[bucket_head.segment];
  assign bucket_release = feed & (entry_index == 2'd3);
  assign release_segment = bucket_head.segment;
  assign release_rank = bucket_head.rank;

  // step through the four entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_read <= '0;
      entry_index <= '0;
    end else if (feed) begin
      entry_index <= entry_index + 1'b1;
      if (entry_index == 2'd3) begin
        bucket_read <= bucket_read + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // pipeline control

  // Every stage moves together, held only while the output waits for room
  // in the burst queue.
  assign out_finish = out_valid & (out_q.head.empty | (burst_take & (out_second | ~out_q.split)));
  assign advance = ~out_valid | out_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      valid4    <= 1'b0;
      valid5    <= 1'b0;
      valid6    <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid1    <= feed;
      valid2    <= valid1;
      valid3    <= valid2;
      valid4    <= valid3;
      valid5    <= valid4;
      valid6    <= valid5;
      out_valid <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_second <= 1'b0;
    end else if (advance) begin
      out_second <= 1'b0;
    end else if (burst_take) begin
      out_second <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // stage 1: pick the entry and the segment's offset

  // read the record of the segment's slot
  assign head_len = rec_len[head_group][head_slot];
  assign head_cfg = rec_cfg[head_group][head_slot];
  assign head_offset = rec_offset[head_group][head_slot];

  always_comb begin
    stage1_d.head.group      = head_group;
    stage1_d.head.slot       = head_slot;
    stage1_d.head.cand       = {bucket_head.rank, entry_index};
    stage1_d.head.window     = {1'b0, head_len} + WINDOW_EXTRA;
    stage1_d.head.cfg        = head_cfg;
    stage1_d.entry           = bucket_head.data[32*entry_index +: 32];
    stage1_d.head.empty      = bucket_head.error | (stage1_d.entry == 32'hFFFF_FFFF);
    stage1_d.head.bucket_end = entry_index == 2'd3;
    stage1_d.offset          = head_offset[bucket_head.rank];
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage1_t))
  ) u_stage1 (
    .clk         (clk),
    .enable      (feed),
    .test_enable (scan_en),
    .d           (stage1_d),
    .q           (stage1_q)
  );

  // stage 2: window start
  always_comb begin
    stage2_d.head = stage1_q.head;
    stage2_d.cs   = {1'b0, stage1_q.entry} - {24'd0, stage1_q.offset};
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage2_t))
  ) u_stage2 (
    .clk         (clk),
    .enable      (advance & valid1),
    .test_enable (scan_en),
    .d           (stage2_d),
    .q           (stage2_q)
  );

  // stage 3: distances to both reference ends
  assign ref_length = cfg[stage2_q.head.cfg].ref_length;

  always_comb begin
    stage3_d.head       = stage2_q.head;
    stage3_d.cs         = stage2_q.cs;
    stage3_d.cs_negated = 33'd0 - stage2_q.cs;
    stage3_d.room       = {2'b00, ref_length} - {stage2_q.cs[32], stage2_q.cs};
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage3_t))
  ) u_stage3 (
    .clk         (clk),
    .enable      (advance & valid2),
    .test_enable (scan_en),
    .d           (stage3_d),
    .q           (stage3_q)
  );

  // stage 4: clamp to the window
  always_comb begin
    stage4_d.head = stage3_q.head;
    stage4_d.cs   = stage3_q.cs;

    if (!stage3_q.cs[32]) begin
      stage4_d.vlo = 8'd0;
    end else if ((|stage3_q.cs_negated[32:8]) || (stage3_q.cs_negated[7:0] > stage3_q.head.window)) begin
      stage4_d.vlo = stage3_q.head.window;
    end else begin
      stage4_d.vlo = stage3_q.cs_negated[7:0];
    end

    if (stage3_q.room[33] || (stage3_q.room == 34'd0)) begin
      stage4_d.vhi = 8'd0;
    end else if ((|stage3_q.room[32:8]) || (stage3_q.room[7:0] > stage3_q.head.window)) begin
      stage4_d.vhi = stage3_q.head.window;
    end else begin
      stage4_d.vhi = stage3_q.room[7:0];
    end
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage4_t))
  ) u_stage4 (
    .clk         (clk),
    .enable      (advance & valid3),
    .test_enable (scan_en),
    .d           (stage4_d),
    .q           (stage4_q)
  );

  // stage 5: first reference base and the beats of the window
  assign low_sum = {2'b00, stage4_q.cs[5:0]} + stage4_q.vlo;
  assign high_sum = {2'b00, stage4_q.cs[5:0]} + stage4_q.vhi - 8'd1;

  always_comb begin
    stage5_d.head            = stage4_q.head;
    stage5_d.head.empty      = stage4_q.head.empty | (stage4_q.vlo >= stage4_q.vhi);
    stage5_d.cs              = stage4_q.cs;
    stage5_d.vlo             = stage4_q.vlo;
    stage5_d.vhi             = stage4_q.vhi;
    stage5_d.first_base_beat = 26'((stage4_q.cs + {25'd0, stage4_q.vlo}) >> 6);
    stage5_d.beat_first      = low_sum[7:6];
    stage5_d.beat_last       = high_sum[7:6];
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage5_t))
  ) u_stage5 (
    .clk         (clk),
    .enable      (advance & valid4),
    .test_enable (scan_en),
    .d           (stage5_d),
    .q           (stage5_q)
  );

  // stage 6: beat address
  assign ref_base = cfg[stage5_q.head.cfg].ref_base;

  always_comb begin
    stage6_d.head       = stage5_q.head;
    stage6_d.cs         = stage5_q.cs;
    stage6_d.vlo        = stage5_q.vlo;
    stage6_d.vhi        = stage5_q.vhi;
    stage6_d.beat_addr  = ref_base[31:4] + {2'b00, stage5_q.first_base_beat};
    stage6_d.beat_first = stage5_q.beat_first;
    stage6_d.beat_last  = stage5_q.beat_last;
  end

  rce_fetch_bank #(
    .WIDTH ($bits(stage6_t))
  ) u_stage6 (
    .clk         (clk),
    .enable      (advance & valid5),
    .test_enable (scan_en),
    .d           (stage6_d),
    .q           (stage6_q)
  );

  // stage 7: split at a 4 KB boundary
  assign beat_count = stage6_q.beat_last - stage6_q.beat_first;
  assign page_end = {1'b0, stage6_q.beat_addr[7:0]} + {7'd0, beat_count};

  always_comb begin
    out_d.head        = stage6_q.head;
    out_d.cs          = stage6_q.cs;
    out_d.vlo         = stage6_q.vlo;
    out_d.vhi         = stage6_q.vhi;
    out_d.beat_first  = stage6_q.beat_first;
    out_d.beat_last   = stage6_q.beat_last;
    out_d.split       = page_end[8];
    out_d.first_addr  = stage6_q.beat_addr;
    out_d.first_len   = page_end[8] ? ~stage6_q.beat_addr[1:0] : beat_count;
    out_d.second_addr = {stage6_q.beat_addr[27:8] + 20'd1, 8'h00};
    out_d.second_len  = beat_count - out_d.first_len - 2'd1;
  end

  rce_fetch_bank #(
    .WIDTH ($bits(out_t))
  ) u_out (
    .clk         (clk),
    .enable      (advance & valid6),
    .test_enable (scan_en),
    .d           (out_d),
    .q           (out_q)
  );

  // ---------------------------------------------------------------------
  // outputs

  assign done_valid      = out_finish;
  assign done_group      = out_q.head.group;
  assign done_slot       = out_q.head.slot;
  assign done_cand       = out_q.head.cand;
  assign done_full       = ~out_q.head.empty;
  assign done_bucket_end = out_q.head.bucket_end;
  assign done_cs         = out_q.cs;
  assign done_vlo        = out_q.vlo;
  assign done_vhi        = out_q.vhi;

  assign burst_valid = out_valid & ~out_q.head.empty;
  assign burst_second = out_valid & out_second;
  assign burst_addr  = out_second ? out_q.second_addr : out_q.first_addr;
  assign burst_len   = out_second ? out_q.second_len : out_q.first_len;
  assign burst_tag   = {1'b1, out_q.head.group, out_q.head.slot, out_q.head.cand, out_q.split,
                        out_q.cs[5:0], out_q.vlo, out_q.vhi, out_q.beat_first, out_q.beat_last};

endmodule
