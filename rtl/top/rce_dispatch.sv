// Lane group dispatch
module rce_dispatch
  import rce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // segments ready to score, from fetch
  input  logic                  fd_valid,
  output logic                  fd_ready,
  input  logic [1:0]            fd_slot,
  input  logic [5:0]            fd_addr,
  input  logic [6:0]            fd_len,
  input  logic [1:0]            fd_cfg,
  input  logic [CANDIDATES-1:0] fd_mask,

  // window bounds of the group's descriptors
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0] desc_vlo,
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0] desc_vhi,

  // first word of each slot's windows in their candidate rows
  input  logic [REF_SLOTS-1:0][3:0] slot_pos,

  // query reads from the pending SRAM
  output logic                  pr_req,
  output logic [5:0]            pr_addr,
  input  logic                  pr_gnt,
  input  logic                  pr_valid,
  input  logic [255:0]          pr_data,

  // base reads from the reference SRAM
  output logic                  rr_req,
  output logic [7:0]            rr_addr,
  input  logic                  rr_valid,
  input  logic [63:0]           rr_data,

  // tiles 4g .. 4g+3, through their notch stages
  output logic [3:0]            disp_start,
  output logic [3:0]            disp_qvalid,
  output logic [3:0][1:0]       disp_qbase,
  output logic [3:0]            disp_last,
  output logic [3:0]            disp_chain,
  output logic [3:0][3:0]       disp_lane_en,
  output logic [3:0][7:0]       disp_rbase,
  output logic [3:0][3:0]       disp_rvalid,

  // segments to select, pulsed only while sc_ready is high
  output logic                  sc_valid,
  input  logic                  sc_ready,
  output logic [5:0]            sc_addr,
  output logic [6:0]            sc_len,
  output logic [1:0]            sc_cfg,
  output logic [1:0]            sc_slot,
  output logic [CANDIDATES-1:0] sc_mask,

  // scoring finished, to fetch
  output logic                  scoring_done,
  output logic [6:0]            scoring_done_len,
  output logic                  scoring_ending,
  output logic [1:0]            scoring_ending_slot
);

  localparam int QUERY_BITS = 2 * SEG_MAX;

  // query states of the staged segment
  typedef enum logic [1:0] {
    QUERY_EMPTY,
    QUERY_READ,
    QUERY_STAGED
  } query_state_t;

  logic                  staged;
  logic [1:0]            staged_slot;
  logic [5:0]            staged_addr;
  logic [6:0]            staged_len;
  logic [1:0]            staged_cfg;
  logic [CANDIDATES-1:0] staged_mask;
  logic                  staged_lanes;

  query_state_t          query_state;
  logic [1:0][QUERY_BITS-1:0] query_entry;
  logic                  query_write;
  logic                  query_read;
  logic [1:0]            query_count;
  logic [QUERY_BITS-1:0] query_shift;

  logic                  phase;
  logic                  last_chain;
  logic                  next_chain;
  logic                  launch;
  logic                  pass;

  logic [1:0]                        engine_launch;
  logic [1:0]                        engine_busy;
  logic [1:0]                        engine_ready;
  logic [1:0]                        engine_follow;
  logic [1:0]                        engine_done;
  logic [1:0]                        engine_ending;
  logic [1:0][1:0]                   engine_ending_slot;
  logic [1:0][6:0]                   engine_len;
  logic [1:0][6:0]                   engine_done_len;
  logic [1:0][CANDIDATES-1:0]        engine_mask;
  logic [1:0]                        engine_load;
  logic [1:0]                        engine_start;
  logic [1:0]                        engine_qvalid;
  logic [1:0]                        engine_last;
  logic [1:0]                        engine_req;
  logic [1:0][7:0]                   engine_addr;
  logic [1:0][CANDIDATES-1:0][1:0]   engine_base;
  logic [1:0][CANDIDATES-1:0]        engine_valid;

  logic                  out_start;
  logic                  out_qvalid;
  logic                  out_last;
  logic                  out_chain;
  logic [CANDIDATES-1:0] out_mask;
  logic [CANDIDATES-1:0][1:0] out_base;
  logic [CANDIDATES-1:0] out_rvalid;

  // Stage one segment
  assign fd_ready = ~staged;
  assign staged_lanes = |staged_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (fd_valid & fd_ready) begin
      staged <= 1'b1;
    end else if (launch | pass) begin
      staged <= 1'b0;
    end
  end

  rce_dispatch_bank #(
    .WIDTH (2 + 6 + 7 + 2 + CANDIDATES)
  ) u_staged (
    .clk         (clk),
    .enable      (fd_valid & fd_ready),
    .test_enable (scan_en),
    .d           ({fd_slot, fd_addr, fd_len, fd_cfg, fd_mask}),
    .q           ({staged_slot, staged_addr, staged_len, staged_cfg, staged_mask})
  );

  // Read the staged segment's query
  // A launched segment's query moves into the shifter only at tau = -1,
  // BAND_WIDTH + 34 cycles after the launch, which is later than the next
  // launch of a segment under 20 bases. Two buffers let the next query be
  // read in the meantime.
  assign pr_req = staged & staged_lanes & (query_state == QUERY_EMPTY) & (query_count != 2'd2);
  assign pr_addr = staged_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_state <= QUERY_EMPTY;
    end else begin
      case (query_state)
        QUERY_EMPTY: begin
          if (pr_req & pr_gnt) begin
            query_state <= QUERY_READ;
          end
        end
        QUERY_READ: begin
          if (pr_valid) begin
            query_state <= QUERY_STAGED;
          end
        end
        default: begin
          if (launch) begin
            query_state <= QUERY_EMPTY;
          end
        end
      endcase
    end
  end

  // Queue the queries from their read to the shifter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_write <= 1'b0;
      query_read <= 1'b0;
      query_count <= '0;
    end else begin
      if ((query_state == QUERY_READ) & pr_valid) begin
        query_write <= ~query_write;
      end
      if (|engine_load) begin
        query_read <= ~query_read;
      end
      query_count <= query_count + {1'b0, (query_state == QUERY_READ) & pr_valid} - {1'b0, |engine_load};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : query_buffer
    rce_dispatch_bank #(
      .WIDTH (QUERY_BITS)
    ) u_query (
      .clk         (clk),
      .enable      ((query_state == QUERY_READ) & pr_valid & (query_write == 1'(b))),
      .test_enable (scan_en),
      .d           (pr_data[QUERY_BITS-1:0]),
      .q           (query_entry[b])
    );
  end

  // Shift the query one bit a cycle
  // Element k >= 1 is prepared at tau = 2k - 2, when q[k-1] sits in the
  // two low bits.
  always_ff @(posedge clk) begin
    if (|engine_load) begin
      query_shift <= query_entry[query_read];
    end else begin
      query_shift <= {1'b0, query_shift[QUERY_BITS-1:1]};
    end
  end

  // Launch on alternate chains
  // A launch in a cycle with phase = 1 puts the segment's cycle 0 on a
  // cycle with phase = 0, so chain 0 bases always fall on phase 1 and
  // chain 1 bases on phase 0, even after a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      last_chain <= 1'b1;
    end else begin
      phase <= ~phase;
      if (launch) begin
        last_chain <= next_chain;
      end
    end
  end

  assign next_chain = ~last_chain;

  assign launch = staged & staged_lanes & (query_state == QUERY_STAGED) & sc_ready & phase
                & engine_ready[next_chain] & engine_follow[last_chain];

  // Pass segments without candidates straight to select
  // Hold off while an engine finishes, so scoring_done pulses once a cycle.
  assign pass = staged & ~staged_lanes & sc_ready & ~(|engine_done);

  assign engine_launch = {launch & next_chain, launch & ~next_chain};

  for (genvar e = 0; e < 2; e++) begin : engine
    rce_dispatch_engine #(
      .CHAIN (1'(e))
    ) u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .launch      (engine_launch[e]),
      .launch_slot (staged_slot),
      .launch_len  (staged_len),
      .launch_mask (staged_mask),
      .slot_pos    (slot_pos),
      .desc_vlo    (desc_vlo),
      .desc_vhi    (desc_vhi),
      .busy        (engine_busy[e]),
      .ready       (engine_ready[e]),
      .follow_ok   (engine_follow[e]),
      .done        (engine_done[e]),
      .ending      (engine_ending[e]),
      .ending_slot (engine_ending_slot[e]),
      .len         (engine_len[e]),
      .done_len    (engine_done_len[e]),
      .mask        (engine_mask[e]),
      .query_load  (engine_load[e]),
      .query_start (engine_start[e]),
      .query_valid (engine_qvalid[e]),
      .query_last  (engine_last[e]),
      .rd_req      (engine_req[e]),
      .rd_addr     (engine_addr[e]),
      .rd_valid    (rr_valid),
      .rd_data     (rr_data),
      .lane_base   (engine_base[e]),
      .lane_valid  (engine_valid[e])
    );
  end

  // Merge the reference reads
  assign rr_req = |engine_req;
  assign rr_addr = engine_req[1] ? engine_addr[1] : engine_addr[0];

  // Segments to select, in order
  assign sc_valid = launch | pass;
  assign sc_addr = staged_addr;
  assign sc_len = staged_len;
  assign sc_cfg = staged_cfg;
  assign sc_slot = staged_slot;
  assign sc_mask = staged_mask;

  // Report finished segments to fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoring_done <= 1'b0;
    end else begin
      scoring_done <= pass | (|engine_done);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_done[1]) begin
      scoring_done_len <= engine_done_len[1];
    end else if (engine_done[0]) begin
      scoring_done_len <= engine_done_len[0];
    end else begin
      scoring_done_len <= staged_len;
    end
  end

  // Tell fetch which slot's scoring ends in ENDING_LEAD cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoring_ending <= 1'b0;
    end else begin
      scoring_ending <= |engine_ending;
    end
  end

  always_ff @(posedge clk) begin
    scoring_ending_slot <= engine_ending[1] ? engine_ending_slot[1] : engine_ending_slot[0];
  end

  // Select what the tiles see
  // Only one segment is in its query phase at a time, so the two engines'
  // query controls are merged by OR.
  assign out_start = |engine_start;
  assign out_qvalid = |engine_qvalid;
  assign out_last = |engine_last;
  assign out_chain = engine_start[1];
  assign out_mask = engine_start[1] ? engine_mask[1] : engine_mask[0];
  assign out_base = phase ? engine_base[0] : engine_base[1];
  assign out_rvalid = phase ? engine_valid[0] : engine_valid[1];

  // Register once for each tile before the fan-out
  for (genvar t = 0; t < 4; t++) begin : tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        disp_start[t] <= 1'b0;
        disp_qvalid[t] <= 1'b0;
        disp_last[t] <= 1'b0;
        disp_chain[t] <= 1'b0;
        disp_lane_en[t] <= '0;
        disp_rvalid[t] <= '0;
      end else begin
        disp_start[t] <= out_start;
        disp_qvalid[t] <= out_qvalid;
        disp_last[t] <= out_last;
        if (out_start) begin
          disp_chain[t] <= out_chain;
          disp_lane_en[t] <= out_mask[4*t +: 4];
        end
        disp_rvalid[t] <= out_rvalid[4*t +: 4];
      end
    end

    always_ff @(posedge clk) begin
      disp_qbase[t] <= (out_qvalid & ~out_start) ? query_shift[1:0] : 2'b00;
      for (int m = 0; m < 4; m++) begin
        disp_rbase[t][2*m +: 2] <= out_base[4*t + m];
      end
    end
  end

  // checks
  one_engine_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_done[0] & engine_done[1]));
  one_engine_ending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_ending[0] & engine_ending[1]));
  one_query_phase : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_qvalid[0] & engine_qvalid[1]));
  one_reader : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_req[0] & engine_req[1]));
  query_loaded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|engine_load) |-> (query_count != 2'd0));

endmodule
