// Best candidate select
module rce_select
  import rce_pkg::*;
#(
  parameter int DIAG_BITS = $clog2(BAND_WIDTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration slots
  input  config_t               cfg [CONFIG_SLOTS],

  // segments from dispatch, in order
  input  logic                  sc_valid,
  output logic                  sc_ready,
  input  logic [5:0]            sc_addr,
  input  logic [6:0]            sc_len,
  input  logic [1:0]            sc_cfg,
  input  logic [1:0]            sc_slot,
  input  logic [CANDIDATES-1:0] sc_mask,

  // lane results of tiles 4g .. 4g+3, through their notch stages
  input  logic [3:0][3:0]       res_valid,
  input  logic [3:0][31:0]      res_score,
  input  logic [3:0][23:0]      res_end,

  // descriptors of the group
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][32:0] desc_cs,
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0]  desc_vlo,
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0]  desc_vhi,

  // best candidate to traceback
  output logic                  bs_valid,
  input  logic                  bs_ready,
  output logic [5:0]            bs_addr,
  output logic [6:0]            bs_len,
  output logic [1:0]            bs_cfg,
  output logic [1:0]            bs_slot,
  output logic [1:0]            bs_kind,
  output logic [3:0]            bs_cand,
  output logic [7:0]            bs_score,
  output logic [DIAG_BITS-1:0]  bs_diag,
  output logic signed [32:0]    bs_cs,
  output logic [7:0]            bs_vlo,
  output logic [7:0]            bs_vhi
);

  localparam int DEPTH = 4;

  // segment queue
  logic [DEPTH-1:0][5:0]            entry_addr;
  logic [DEPTH-1:0][6:0]            entry_len;
  logic [DEPTH-1:0][1:0]            entry_cfg;
  logic [DEPTH-1:0][1:0]            entry_slot;
  logic [DEPTH-1:0][CANDIDATES-1:0] entry_mask;
  logic [DEPTH-1:0]                 entry_done;
  logic [DEPTH-1:0][1:0]            entry_kind;
  logic [DEPTH-1:0][3:0]            entry_cand;
  logic [DEPTH-1:0][7:0]            entry_score;
  logic [DEPTH-1:0][DIAG_BITS-1:0]  entry_diag;

  logic [1:0] head;
  logic [1:0] collect;
  logic [1:0] tail;
  logic [2:0] count;
  logic [2:0] pending;
  logic       push;
  logic       pop;
  logic       leave;

  // lane results
  logic [CANDIDATES-1:0]      got;
  logic [CANDIDATES-1:0][7:0] lane_score;
  logic [CANDIDATES-1:0][DIAG_BITS-1:0] lane_diag;
  logic [CANDIDATES-1:0][7:0] result_score;
  logic [CANDIDATES-1:0][DIAG_BITS-1:0] result_diag;
  logic [CANDIDATES-1:0]      arrived;

  // scan
  logic                  scanning;
  logic [3:0]            scan_index;
  logic                  scan_first;
  logic [CANDIDATES-1:0] scan_mask;
  logic [7:0]            best_score;
  logic [3:0]            best_cand;
  logic [DIAG_BITS-1:0]  best_diag;
  logic                  scan_start;
  logic                  scan_take;
  logic                  scan_last;
  logic                  scan_end;
  logic                  skip;
  logic [7:0]            threshold;

  assign sc_ready = count < 3'(DEPTH);
  assign push = sc_valid & sc_ready;

  // Queue the segment
  // A segment without candidates is complete as it arrives.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    rce_dispatch_bank #(
      .WIDTH (6 + 7 + 2 + 2 + CANDIDATES)
    ) u_fields (
      .clk         (clk),
      .enable      (push & (tail == 2'(i))),
      .test_enable (scan_en),
      .d           ({sc_addr, sc_len, sc_cfg, sc_slot, sc_mask}),
      .q           ({entry_addr[i], entry_len[i], entry_cfg[i], entry_slot[i], entry_mask[i]})
    );
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[tail] <= KIND_NO_CANDIDATE;
      entry_cand[tail] <= '0;
      entry_score[tail] <= 8'hFF;
      entry_diag[tail] <= '0;
    end
    if (scan_end) begin
      entry_kind[collect] <= (best_score > threshold) ? KIND_SCORE_FAIL : KIND_ALIGNED;
      entry_cand[collect] <= best_cand;
      entry_score[collect] <= best_score;
      entry_diag[collect] <= best_diag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push & (tail == 2'(i))) begin
          entry_done[i] <= ~(|sc_mask);
        end else if (scan_end & (collect == 2'(i))) begin
          entry_done[i] <= 1'b1;
        end
      end
    end
  end

  // Capture the lane results
  // All lanes load when any result arrives. A tile holds each lane's result
  // until that lane reports again, so a reload keeps the values already
  // taken, and a lane outside the mask is never scanned.
  for (genvar t = 0; t < 4; t++) begin : tile
    for (genvar m = 0; m < 4; m++) begin : lane
      assign arrived[4*t + m] = res_valid[t][m];
      assign result_score[4*t + m] = res_score[t][8*m +: 8];
      assign result_diag[4*t + m] = res_end[t][6*m +: DIAG_BITS];
    end
  end

  rce_dispatch_bank #(
    .WIDTH (CANDIDATES * (8 + DIAG_BITS))
  ) u_results (
    .clk         (clk),
    .enable      (|arrived),
    .test_enable (scan_en),
    .d           ({result_score, result_diag}),
    .q           ({lane_score, lane_diag})
  );

  // Start the scan once every candidate of the mask has reported
  // pending counts the entries from collect up to tail.
  assign skip = ~scanning & ~scan_end & (pending != '0) & entry_done[collect];
  assign scan_start = ~scanning & ~scan_end & (pending != '0) & ~entry_done[collect]
                    & ((got & entry_mask[collect]) == entry_mask[collect]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got <= '0;
    end else if (scan_start) begin
      got <= arrived;
    end else begin
      got <= got | arrived;
    end
  end

  // Scan the lanes in order, keeping the first smallest score
  // The next segment's results come at least 2L + B cycles later, with L
  // that segment's length. No scored segment is shorter than the 15-base
  // k-mer, so the captured values hold through the 17 cycles of the scan.
  assign scan_take = scan_mask[scan_index] & (scan_first | (lane_score[scan_index] < best_score));
  assign scan_last = scanning & (scan_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_end <= 1'b0;
    end else begin
      scan_end <= scan_last;
      if (scan_start) begin
        scanning <= 1'b1;
      end else if (scan_last) begin
        scanning <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_index <= '0;
      scan_first <= 1'b1;
      scan_mask <= entry_mask[collect];
      threshold <= cfg[entry_cfg[collect]].threshold;
    end else if (scanning) begin
      scan_index <= scan_index + 4'd1;
      if (scan_take) begin
        scan_first <= 1'b0;
        best_score <= lane_score[scan_index];
        best_cand <= scan_index;
        best_diag <= lane_diag[scan_index];
      end
    end
  end

  // Move the pointers
  // Only entries behind collect leave, so collect never trails head.
  assign pop = ~bs_valid | bs_ready;
  assign leave = pop & (count != pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      collect <= '0;
      tail <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (skip | scan_end) begin
        collect <= collect + 2'd1;
      end
      if (leave) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(leave);
      pending <= pending + 3'(push) - 3'(skip | scan_end);
    end
  end

  // Hand the head segment to traceback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
    end else if (pop) begin
      bs_valid <= count != pending;
    end
  end

  rce_dispatch_bank #(
    .WIDTH (6 + 7 + 2 + 2 + 2 + 4 + 8 + DIAG_BITS + 33 + 8 + 8)
  ) u_best (
    .clk         (clk),
    .enable      (leave),
    .test_enable (scan_en),
    .d           ({entry_addr[head], entry_len[head], entry_cfg[head], entry_slot[head],
                   entry_kind[head], entry_cand[head], entry_score[head], entry_diag[head],
                   desc_cs[entry_slot[head]][entry_cand[head]],
                   desc_vlo[entry_slot[head]][entry_cand[head]],
                   desc_vhi[entry_slot[head]][entry_cand[head]]}),
    .q           ({bs_addr, bs_len, bs_cfg, bs_slot, bs_kind, bs_cand, bs_score, bs_diag,
                   bs_cs, bs_vlo, bs_vhi})
  );

endmodule
