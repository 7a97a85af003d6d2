// Chapala-RCE top level
module rce_top
  import rce_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  // input stream
  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // output stream
  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  // AXI4 read master
  output logic [31:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = 2;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;
  localparam int TILE_CHAIN_BITS = TILES * TILE_SCAN_CHAINS;
  localparam int DIAG_BITS = $clog2(BAND_WIDTH);

  // resets
  logic core_rst_async_n;
  logic core_rst_synced_n;
  logic core_rst_sync_n;
  logic fabric_rst_async_n;
  logic fabric_rst_synced_n;
  logic fabric_rst_sync_n;

  // configuration and status
  config_t cfg [CONFIG_SLOTS];
  logic       engine_idle;
  logic       retire_valid;
  logic [1:0] retire_cfg;

  // pending SRAM
  logic         pw_req;
  logic [5:0]   pw_addr;
  logic [255:0] pw_data;
  logic         pw_gnt;
  logic [255:0] pending_data;

  // input to minimizer
  logic       seg_valid;
  logic       seg_ready;
  logic [5:0] seg_addr;
  logic [6:0] seg_len;
  logic [1:0] seg_cfg;

  // minimizer
  logic            mz_rd_req;
  logic [5:0]      mz_rd_addr;
  logic            mz_rd_gnt;
  logic            mz_rd_valid;
  logic            mz_valid;
  logic            mz_ready;
  logic [5:0]      mz_addr;
  logic [6:0]      mz_len;
  logic [1:0]      mz_cfg;
  logic [2:0]      mz_count;
  logic [3:0][6:0] mz_pos;
  logic [3:0][29:0] mz_hash;

  // fetch and bridge
  logic         ar_valid;
  logic         ar_ready;
  logic [31:0]  ar_addr;
  logic [1:0]   ar_len;
  logic         r_valid;
  logic         r_ready;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         fabric_ready;

  // descriptor table
  logic [GROUPS-1:0][REF_SLOTS-1:0][CANDIDATES-1:0][32:0] cand_cs;
  logic [GROUPS-1:0][REF_SLOTS-1:0][CANDIDATES-1:0][7:0]  cand_vlo;
  logic [GROUPS-1:0][REF_SLOTS-1:0][CANDIDATES-1:0][7:0]  cand_vhi;
  logic [GROUPS-1:0][REF_SLOTS-1:0][3:0]                  slot_pos;

  // fetch to dispatch, and back
  logic [GROUPS-1:0]                  fd_valid;
  logic [GROUPS-1:0]                  fd_ready;
  logic [GROUPS-1:0][1:0]             fd_slot;
  logic [GROUPS-1:0][5:0]             fd_addr;
  logic [GROUPS-1:0][6:0]             fd_len;
  logic [GROUPS-1:0][1:0]             fd_cfg;
  logic [GROUPS-1:0][CANDIDATES-1:0]  fd_mask;
  logic [GROUPS-1:0]                  scoring_done;
  logic [GROUPS-1:0][6:0]             scoring_len;
  logic [GROUPS-1:0]                  scoring_ending;
  logic [GROUPS-1:0][1:0]             scoring_ending_slot;
  logic [GROUPS-1:0]                  slot_free_valid;
  logic [GROUPS-1:0][1:0]             slot_free_slot;

  // reference window writes
  logic [GROUPS-1:0]       rw_req;
  logic [GROUPS-1:0][7:0]  rw_addr;
  logic [GROUPS-1:0][63:0] rw_data;
  logic [GROUPS-1:0]       rw_gnt;

  // pending reads of the lane groups
  logic [GROUPS-1:0]      dp_rd_req;
  logic [GROUPS-1:0][5:0] dp_rd_addr;
  logic [GROUPS-1:0]      dp_rd_gnt;
  logic [GROUPS-1:0]      dp_rd_valid;
  logic [GROUPS-1:0]      tb_rd_req;
  logic [GROUPS-1:0][5:0] tb_rd_addr;
  logic [GROUPS-1:0]      tb_rd_gnt;
  logic [GROUPS-1:0]      tb_rd_valid;

  // encoder
  logic                    enc_rd_req;
  logic [5:0]              enc_rd_addr;
  logic                    enc_rd_gnt;
  logic                    enc_rd_valid;
  logic [GROUPS-1:0]       rec_valid;
  logic [GROUPS-1:0]       rec_ready;
  logic [GROUPS-1:0][1:0]  rec_type;
  logic [GROUPS-1:0][47:0] rec_data;

  // inside each lane group
  logic [GROUPS-1:0]                 dr_req;
  logic [GROUPS-1:0][7:0]            dr_addr;
  logic [GROUPS-1:0]                 dr_valid;
  logic [GROUPS-1:0][63:0]           dr_data;
  logic [GROUPS-1:0]                 tr_req;
  logic [GROUPS-1:0][7:0]            tr_addr;
  logic [GROUPS-1:0]                 tr_gnt;
  logic [GROUPS-1:0]                 tr_valid;
  logic [GROUPS-1:0][63:0]           tr_data;
  logic [GROUPS-1:0]                 sc_valid;
  logic [GROUPS-1:0]                 sc_ready;
  logic [GROUPS-1:0][5:0]            sc_addr;
  logic [GROUPS-1:0][6:0]            sc_len;
  logic [GROUPS-1:0][1:0]            sc_cfg;
  logic [GROUPS-1:0][1:0]            sc_slot;
  logic [GROUPS-1:0][CANDIDATES-1:0] sc_mask;
  logic [GROUPS-1:0]                 bs_valid;
  logic [GROUPS-1:0]                 bs_ready;
  logic [GROUPS-1:0][5:0]            bs_addr;
  logic [GROUPS-1:0][6:0]            bs_len;
  logic [GROUPS-1:0][1:0]            bs_cfg;
  logic [GROUPS-1:0][1:0]            bs_slot;
  logic [GROUPS-1:0][1:0]            bs_kind;
  logic [GROUPS-1:0][3:0]            bs_cand;
  logic [GROUPS-1:0][7:0]            bs_score;
  logic [GROUPS-1:0][DIAG_BITS-1:0]  bs_diag;
  logic [GROUPS-1:0][32:0]           bs_cs;
  logic [GROUPS-1:0][7:0]            bs_vlo;
  logic [GROUPS-1:0][7:0]            bs_vhi;

  // dispatch outputs, notch stage to tile and back
  logic [TILES-1:0]       disp_start;
  logic [TILES-1:0]       disp_qvalid;
  logic [TILES-1:0][1:0]  disp_qbase;
  logic [TILES-1:0]       disp_last;
  logic [TILES-1:0]       disp_chain;
  logic [TILES-1:0][3:0]  disp_lane_en;
  logic [TILES-1:0][7:0]  disp_rbase;
  logic [TILES-1:0][3:0]  disp_rvalid;
  logic [TILES-1:0]       tile_start;
  logic [TILES-1:0]       tile_qvalid;
  logic [TILES-1:0][1:0]  tile_qbase;
  logic [TILES-1:0]       tile_last;
  logic [TILES-1:0]       tile_chain;
  logic [TILES-1:0][3:0]  tile_lane_en;
  logic [TILES-1:0][7:0]  tile_rbase;
  logic [TILES-1:0][3:0]  tile_rvalid;
  logic [TILES-1:0][3:0]  tile_res_valid;
  logic [TILES-1:0][31:0] tile_res_score;
  logic [TILES-1:0][23:0] tile_res_end;
  logic [TILES-1:0][3:0]  res_valid;
  logic [TILES-1:0][31:0] res_score;
  logic [TILES-1:0][23:0] res_end;

  // BIST
  logic [7:0]  mbist_ctrl;
  logic        mbist_run;
  logic [15:0] mbist_status;
  logic        bist_active;
  logic        bist_en;
  logic [6:0]  bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_inverse;
  logic        bist_checker;
  logic        bist_compare;
  logic [6:0]  bist_fail;

  // Synchronize the resets
  // Each reset is asserted at once for the port gates and reaches the
  // logic through one more synchronizer. Test mode takes the pins as they are.
  rce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_async_n)
  );

  rce_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_async_n),
    .q   (core_rst_synced_n)
  );

  rce_reset_bypass u_core_bypass (
    .test_mode    (test_mode),
    .rst_n_pin    (core_rst_n),
    .rst_n_synced (core_rst_synced_n),
    .rst_n        (core_rst_sync_n)
  );

  rce_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_async_n)
  );

  rce_sync u_fabric_reset_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_async_n),
    .q   (fabric_rst_synced_n)
  );

  rce_reset_bypass u_fabric_bypass (
    .test_mode    (test_mode),
    .rst_n_pin    (fabric_rst_n),
    .rst_n_synced (fabric_rst_synced_n),
    .rst_n        (fabric_rst_sync_n)
  );

  // Pass the top's own chains through until the layout stitches them
  assign scan_out[TILE_CHAIN_BITS +: TOP_CHAINS] = scan_in[TILE_CHAIN_BITS +: TOP_CHAINS];

  // Input stream and configuration
  rce_input u_input (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .pw_req           (pw_req),
    .pw_addr          (pw_addr),
    .pw_data          (pw_data),
    .pw_gnt           (pw_gnt),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_addr         (seg_addr),
    .seg_len          (seg_len),
    .seg_cfg          (seg_cfg),
    .cfg              (cfg),
    .retire_valid     (retire_valid),
    .retire_cfg       (retire_cfg),
    .in_flight        (),
    .engine_idle      (engine_idle)
  );

  // Pending segment SRAM
  rce_pending_arb u_pending_arb (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .pw_req          (pw_req),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .pw_gnt          (pw_gnt),
    .dispatch_req    (dp_rd_req),
    .dispatch_addr   (dp_rd_addr),
    .dispatch_gnt    (dp_rd_gnt),
    .dispatch_valid  (dp_rd_valid),
    .traceback_req   (tb_rd_req),
    .traceback_addr  (tb_rd_addr),
    .traceback_gnt   (tb_rd_gnt),
    .traceback_valid (tb_rd_valid),
    .encoder_req     (enc_rd_req),
    .encoder_addr    (enc_rd_addr),
    .encoder_gnt     (enc_rd_gnt),
    .encoder_valid   (enc_rd_valid),
    .minimizer_req   (mz_rd_req),
    .minimizer_addr  (mz_rd_addr),
    .minimizer_gnt   (mz_rd_gnt),
    .minimizer_valid (mz_rd_valid),
    .read_data       (pending_data),
    .bist_en         (bist_en),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_inverse    (bist_inverse),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_fail       (bist_fail[0])
  );

  // Minimizers
  rce_minimizer u_minimizer (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .seg_valid (seg_valid),
    .seg_ready (seg_ready),
    .seg_addr  (seg_addr),
    .seg_len   (seg_len),
    .seg_cfg   (seg_cfg),
    .cfg       (cfg),
    .rd_req    (mz_rd_req),
    .rd_addr   (mz_rd_addr),
    .rd_gnt    (mz_rd_gnt),
    .rd_valid  (mz_rd_valid),
    .rd_data   (pending_data),
    .mz_valid  (mz_valid),
    .mz_ready  (mz_ready),
    .mz_addr   (mz_addr),
    .mz_len    (mz_len),
    .mz_cfg    (mz_cfg),
    .mz_count  (mz_count),
    .mz_pos    (mz_pos),
    .mz_hash   (mz_hash)
  );

  // Index and window reads
  rce_fetch u_fetch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .mz_valid        (mz_valid),
    .mz_ready        (mz_ready),
    .mz_addr         (mz_addr),
    .mz_len          (mz_len),
    .mz_cfg          (mz_cfg),
    .mz_count        (mz_count),
    .mz_pos          (mz_pos),
    .mz_hash         (mz_hash),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .r_valid         (r_valid),
    .r_ready         (r_ready),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .fabric_ready    (fabric_ready),
    .rw_req          (rw_req),
    .rw_addr         (rw_addr),
    .rw_data         (rw_data),
    .rw_gnt          (rw_gnt),
    .cand_valid      (),
    .cand_cs         (cand_cs),
    .cand_vlo        (cand_vlo),
    .cand_vhi        (cand_vhi),
    .slot_pos        (slot_pos),
    .fd_valid        (fd_valid),
    .fd_ready        (fd_ready),
    .fd_slot         (fd_slot),
    .fd_addr         (fd_addr),
    .fd_len          (fd_len),
    .fd_cfg          (fd_cfg),
    .fd_mask         (fd_mask),
    .scoring_done    (scoring_done),
    .scoring_len     (scoring_len),
    .scoring_ending  (scoring_ending),
    .scoring_ending_slot (scoring_ending_slot),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot)
  );

  // AXI4 read master and clock crossing
  rce_axi_bridge u_bridge (
    .scan_en            (scan_en),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_addr            (ar_addr),
    .ar_len             (ar_len),
    .r_valid            (r_valid),
    .r_ready            (r_ready),
    .r_data             (r_data),
    .r_resp             (r_resp),
    .r_last             (r_last),
    .fabric_ready       (fabric_ready),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_sync_n),
    .fabric_rst_async_n (fabric_rst_async_n),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready)
  );

  // Reference window SRAMs, north (tiles 0 to 3) and south (tiles 4 to 7)
  rce_ref_arb #(
    .GROUP (0)
  ) u_ref_arb0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .dr_req       (dr_req[0]),
    .dr_addr      (dr_addr[0]),
    .dr_valid     (dr_valid[0]),
    .dr_data      (dr_data[0]),
    .tr_req       (tr_req[0]),
    .tr_addr      (tr_addr[0]),
    .tr_gnt       (tr_gnt[0]),
    .tr_valid     (tr_valid[0]),
    .tr_data      (tr_data[0]),
    .rw_req       (rw_req[0]),
    .rw_addr      (rw_addr[0]),
    .rw_data      (rw_data[0]),
    .rw_gnt       (rw_gnt[0]),
    .bist_en      (bist_en),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_inverse (bist_inverse),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[1])
  );

  rce_ref_arb #(
    .GROUP (1)
  ) u_ref_arb1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .dr_req       (dr_req[1]),
    .dr_addr      (dr_addr[1]),
    .dr_valid     (dr_valid[1]),
    .dr_data      (dr_data[1]),
    .tr_req       (tr_req[1]),
    .tr_addr      (tr_addr[1]),
    .tr_gnt       (tr_gnt[1]),
    .tr_valid     (tr_valid[1]),
    .tr_data      (tr_data[1]),
    .rw_req       (rw_req[1]),
    .rw_addr      (rw_addr[1]),
    .rw_data      (rw_data[1]),
    .rw_gnt       (rw_gnt[1]),
    .bist_en      (bist_en),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_inverse (bist_inverse),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[2])
  );

  // Dispatch
  rce_dispatch u_dispatch0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .fd_valid         (fd_valid[0]),
    .fd_ready         (fd_ready[0]),
    .fd_slot          (fd_slot[0]),
    .fd_addr          (fd_addr[0]),
    .fd_len           (fd_len[0]),
    .fd_cfg           (fd_cfg[0]),
    .fd_mask          (fd_mask[0]),
    .desc_vlo         (cand_vlo[0]),
    .desc_vhi         (cand_vhi[0]),
    .slot_pos         (slot_pos[0]),
    .pr_req           (dp_rd_req[0]),
    .pr_addr          (dp_rd_addr[0]),
    .pr_gnt           (dp_rd_gnt[0]),
    .pr_valid         (dp_rd_valid[0]),
    .pr_data          (pending_data),
    .rr_req           (dr_req[0]),
    .rr_addr          (dr_addr[0]),
    .rr_valid         (dr_valid[0]),
    .rr_data          (dr_data[0]),
    .disp_start       (disp_start[3:0]),
    .disp_qvalid      (disp_qvalid[3:0]),
    .disp_qbase       (disp_qbase[3:0]),
    .disp_last        (disp_last[3:0]),
    .disp_chain       (disp_chain[3:0]),
    .disp_lane_en     (disp_lane_en[3:0]),
    .disp_rbase       (disp_rbase[3:0]),
    .disp_rvalid      (disp_rvalid[3:0]),
    .sc_valid         (sc_valid[0]),
    .sc_ready         (sc_ready[0]),
    .sc_addr          (sc_addr[0]),
    .sc_len           (sc_len[0]),
    .sc_cfg           (sc_cfg[0]),
    .sc_slot          (sc_slot[0]),
    .sc_mask          (sc_mask[0]),
    .scoring_done     (scoring_done[0]),
    .scoring_done_len (scoring_len[0]),
    .scoring_ending   (scoring_ending[0]),
    .scoring_ending_slot (scoring_ending_slot[0])
  );

  rce_dispatch u_dispatch1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .fd_valid         (fd_valid[1]),
    .fd_ready         (fd_ready[1]),
    .fd_slot          (fd_slot[1]),
    .fd_addr          (fd_addr[1]),
    .fd_len           (fd_len[1]),
    .fd_cfg           (fd_cfg[1]),
    .fd_mask          (fd_mask[1]),
    .desc_vlo         (cand_vlo[1]),
    .desc_vhi         (cand_vhi[1]),
    .slot_pos         (slot_pos[1]),
    .pr_req           (dp_rd_req[1]),
    .pr_addr          (dp_rd_addr[1]),
    .pr_gnt           (dp_rd_gnt[1]),
    .pr_valid         (dp_rd_valid[1]),
    .pr_data          (pending_data),
    .rr_req           (dr_req[1]),
    .rr_addr          (dr_addr[1]),
    .rr_valid         (dr_valid[1]),
    .rr_data          (dr_data[1]),
    .disp_start       (disp_start[7:4]),
    .disp_qvalid      (disp_qvalid[7:4]),
    .disp_qbase       (disp_qbase[7:4]),
    .disp_last        (disp_last[7:4]),
    .disp_chain       (disp_chain[7:4]),
    .disp_lane_en     (disp_lane_en[7:4]),
    .disp_rbase       (disp_rbase[7:4]),
    .disp_rvalid      (disp_rvalid[7:4]),
    .sc_valid         (sc_valid[1]),
    .sc_ready         (sc_ready[1]),
    .sc_addr          (sc_addr[1]),
    .sc_len           (sc_len[1]),
    .sc_cfg           (sc_cfg[1]),
    .sc_slot          (sc_slot[1]),
    .sc_mask          (sc_mask[1]),
    .scoring_done     (scoring_done[1]),
    .scoring_done_len (scoring_len[1]),
    .scoring_ending   (scoring_ending[1]),
    .scoring_ending_slot (scoring_ending_slot[1])
  );

  // Best candidate of each segment
  rce_select u_select0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .cfg       (cfg),
    .sc_valid  (sc_valid[0]),
    .sc_ready  (sc_ready[0]),
    .sc_addr   (sc_addr[0]),
    .sc_len    (sc_len[0]),
    .sc_cfg    (sc_cfg[0]),
    .sc_slot   (sc_slot[0]),
    .sc_mask   (sc_mask[0]),
    .res_valid (res_valid[3:0]),
    .res_score (res_score[3:0]),
    .res_end   (res_end[3:0]),
    .desc_cs   (cand_cs[0]),
    .desc_vlo  (cand_vlo[0]),
    .desc_vhi  (cand_vhi[0]),
    .bs_valid  (bs_valid[0]),
    .bs_ready  (bs_ready[0]),
    .bs_addr   (bs_addr[0]),
    .bs_len    (bs_len[0]),
    .bs_cfg    (bs_cfg[0]),
    .bs_slot   (bs_slot[0]),
    .bs_kind   (bs_kind[0]),
    .bs_cand   (bs_cand[0]),
    .bs_score  (bs_score[0]),
    .bs_diag   (bs_diag[0]),
    .bs_cs     (bs_cs[0]),
    .bs_vlo    (bs_vlo[0]),
    .bs_vhi    (bs_vhi[0])
  );

  rce_select u_select1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .cfg       (cfg),
    .sc_valid  (sc_valid[1]),
    .sc_ready  (sc_ready[1]),
    .sc_addr   (sc_addr[1]),
    .sc_len    (sc_len[1]),
    .sc_cfg    (sc_cfg[1]),
    .sc_slot   (sc_slot[1]),
    .sc_mask   (sc_mask[1]),
    .res_valid (res_valid[7:4]),
    .res_score (res_score[7:4]),
    .res_end   (res_end[7:4]),
    .desc_cs   (cand_cs[1]),
    .desc_vlo  (cand_vlo[1]),
    .desc_vhi  (cand_vhi[1]),
    .bs_valid  (bs_valid[1]),
    .bs_ready  (bs_ready[1]),
    .bs_addr   (bs_addr[1]),
    .bs_len    (bs_len[1]),
    .bs_cfg    (bs_cfg[1]),
    .bs_slot   (bs_slot[1]),
    .bs_kind   (bs_kind[1]),
    .bs_cand   (bs_cand[1]),
    .bs_score  (bs_score[1]),
    .bs_diag   (bs_diag[1]),
    .bs_cs     (bs_cs[1]),
    .bs_vlo    (bs_vlo[1]),
    .bs_vhi    (bs_vhi[1])
  );

  // Traceback
  rce_traceback #(
    .SRAM_INDEX (3)
  ) u_traceback0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg             (cfg),
    .bs_valid        (bs_valid[0]),
    .bs_ready        (bs_ready[0]),
    .bs_addr         (bs_addr[0]),
    .bs_len          (bs_len[0]),
    .bs_cfg          (bs_cfg[0]),
    .bs_slot         (bs_slot[0]),
    .bs_kind         (bs_kind[0]),
    .bs_cand         (bs_cand[0]),
    .bs_score        (bs_score[0]),
    .bs_diag         (bs_diag[0]),
    .bs_cs           (bs_cs[0]),
    .bs_vlo          (bs_vlo[0]),
    .bs_vhi          (bs_vhi[0]),
    .pr_req          (tb_rd_req[0]),
    .pr_addr         (tb_rd_addr[0]),
    .pr_gnt          (tb_rd_gnt[0]),
    .pr_valid        (tb_rd_valid[0]),
    .pr_data         (pending_data),
    .rr_req          (tr_req[0]),
    .rr_addr         (tr_addr[0]),
    .rr_gnt          (tr_gnt[0]),
    .rr_valid        (tr_valid[0]),
    .rr_data         (tr_data[0]),
    .slot_pos        (slot_pos[0]),
    .slot_free_valid (slot_free_valid[0]),
    .slot_free_slot  (slot_free_slot[0]),
    .rec_valid       (rec_valid[0]),
    .rec_ready       (rec_ready[0]),
    .rec_type        (rec_type[0]),
    .rec_data        (rec_data[0]),
    .bist_en         (bist_en),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_inverse    (bist_inverse),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_fail       (bist_fail[4:3])
  );

  rce_traceback #(
    .SRAM_INDEX (5)
  ) u_traceback1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg             (cfg),
    .bs_valid        (bs_valid[1]),
    .bs_ready        (bs_ready[1]),
    .bs_addr         (bs_addr[1]),
    .bs_len          (bs_len[1]),
    .bs_cfg          (bs_cfg[1]),
    .bs_slot         (bs_slot[1]),
    .bs_kind         (bs_kind[1]),
    .bs_cand         (bs_cand[1]),
    .bs_score        (bs_score[1]),
    .bs_diag         (bs_diag[1]),
    .bs_cs           (bs_cs[1]),
    .bs_vlo          (bs_vlo[1]),
    .bs_vhi          (bs_vhi[1]),
    .pr_req          (tb_rd_req[1]),
    .pr_addr         (tb_rd_addr[1]),
    .pr_gnt          (tb_rd_gnt[1]),
    .pr_valid        (tb_rd_valid[1]),
    .pr_data         (pending_data),
    .rr_req          (tr_req[1]),
    .rr_addr         (tr_addr[1]),
    .rr_gnt          (tr_gnt[1]),
    .rr_valid        (tr_valid[1]),
    .rr_data         (tr_data[1]),
    .slot_pos        (slot_pos[1]),
    .slot_free_valid (slot_free_valid[1]),
    .slot_free_slot  (slot_free_slot[1]),
    .rec_valid       (rec_valid[1]),
    .rec_ready       (rec_ready[1]),
    .rec_type        (rec_type[1]),
    .rec_data        (rec_data[1]),
    .bist_en         (bist_en),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_inverse    (bist_inverse),
    .bist_checker    (bist_checker),
    .bist_compare    (bist_compare),
    .bist_fail       (bist_fail[6:5])
  );

  // Output records
  rce_encoder u_encoder (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .core_rst_async_n (core_rst_async_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_type         (rec_type),
    .rec_data         (rec_data),
    .pr_req           (enc_rd_req),
    .pr_addr          (enc_rd_addr),
    .pr_gnt           (enc_rd_gnt),
    .pr_valid         (enc_rd_valid),
    .pr_data          (pending_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .retire_valid     (retire_valid),
    .retire_cfg       (retire_cfg)
  );

  // Notch stages, one in each tile's notch
  rce_notch_stage u_notch0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[0]),
    .disp_qvalid_in   (disp_qvalid[0]),
    .disp_qbase_in    (disp_qbase[0]),
    .disp_last_in     (disp_last[0]),
    .disp_chain_in    (disp_chain[0]),
    .disp_lane_en_in  (disp_lane_en[0]),
    .disp_rbase_in    (disp_rbase[0]),
    .disp_rvalid_in   (disp_rvalid[0]),
    .disp_start_out   (tile_start[0]),
    .disp_qvalid_out  (tile_qvalid[0]),
    .disp_qbase_out   (tile_qbase[0]),
    .disp_last_out    (tile_last[0]),
    .disp_chain_out   (tile_chain[0]),
    .disp_lane_en_out (tile_lane_en[0]),
    .disp_rbase_out   (tile_rbase[0]),
    .disp_rvalid_out  (tile_rvalid[0]),
    .res_valid_in     (tile_res_valid[0]),
    .res_score_in     (tile_res_score[0]),
    .res_end_in       (tile_res_end[0]),
    .res_valid_out    (res_valid[0]),
    .res_score_out    (res_score[0]),
    .res_end_out      (res_end[0])
  );

  rce_notch_stage u_notch1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[1]),
    .disp_qvalid_in   (disp_qvalid[1]),
    .disp_qbase_in    (disp_qbase[1]),
    .disp_last_in     (disp_last[1]),
    .disp_chain_in    (disp_chain[1]),
    .disp_lane_en_in  (disp_lane_en[1]),
    .disp_rbase_in    (disp_rbase[1]),
    .disp_rvalid_in   (disp_rvalid[1]),
    .disp_start_out   (tile_start[1]),
    .disp_qvalid_out  (tile_qvalid[1]),
    .disp_qbase_out   (tile_qbase[1]),
    .disp_last_out    (tile_last[1]),
    .disp_chain_out   (tile_chain[1]),
    .disp_lane_en_out (tile_lane_en[1]),
    .disp_rbase_out   (tile_rbase[1]),
    .disp_rvalid_out  (tile_rvalid[1]),
    .res_valid_in     (tile_res_valid[1]),
    .res_score_in     (tile_res_score[1]),
    .res_end_in       (tile_res_end[1]),
    .res_valid_out    (res_valid[1]),
    .res_score_out    (res_score[1]),
    .res_end_out      (res_end[1])
  );

  rce_notch_stage u_notch2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[2]),
    .disp_qvalid_in   (disp_qvalid[2]),
    .disp_qbase_in    (disp_qbase[2]),
    .disp_last_in     (disp_last[2]),
    .disp_chain_in    (disp_chain[2]),
    .disp_lane_en_in  (disp_lane_en[2]),
    .disp_rbase_in    (disp_rbase[2]),
    .disp_rvalid_in   (disp_rvalid[2]),
    .disp_start_out   (tile_start[2]),
    .disp_qvalid_out  (tile_qvalid[2]),
    .disp_qbase_out   (tile_qbase[2]),
    .disp_last_out    (tile_last[2]),
    .disp_chain_out   (tile_chain[2]),
    .disp_lane_en_out (tile_lane_en[2]),
    .disp_rbase_out   (tile_rbase[2]),
    .disp_rvalid_out  (tile_rvalid[2]),
    .res_valid_in     (tile_res_valid[2]),
    .res_score_in     (tile_res_score[2]),
    .res_end_in       (tile_res_end[2]),
    .res_valid_out    (res_valid[2]),
    .res_score_out    (res_score[2]),
    .res_end_out      (res_end[2])
  );

  rce_notch_stage u_notch3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[3]),
    .disp_qvalid_in   (disp_qvalid[3]),
    .disp_qbase_in    (disp_qbase[3]),
    .disp_last_in     (disp_last[3]),
    .disp_chain_in    (disp_chain[3]),
    .disp_lane_en_in  (disp_lane_en[3]),
    .disp_rbase_in    (disp_rbase[3]),
    .disp_rvalid_in   (disp_rvalid[3]),
    .disp_start_out   (tile_start[3]),
    .disp_qvalid_out  (tile_qvalid[3]),
    .disp_qbase_out   (tile_qbase[3]),
    .disp_last_out    (tile_last[3]),
    .disp_chain_out   (tile_chain[3]),
    .disp_lane_en_out (tile_lane_en[3]),
    .disp_rbase_out   (tile_rbase[3]),
    .disp_rvalid_out  (tile_rvalid[3]),
    .res_valid_in     (tile_res_valid[3]),
    .res_score_in     (tile_res_score[3]),
    .res_end_in       (tile_res_end[3]),
    .res_valid_out    (res_valid[3]),
    .res_score_out    (res_score[3]),
    .res_end_out      (res_end[3])
  );

  rce_notch_stage u_notch4 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[4]),
    .disp_qvalid_in   (disp_qvalid[4]),
    .disp_qbase_in    (disp_qbase[4]),
    .disp_last_in     (disp_last[4]),
    .disp_chain_in    (disp_chain[4]),
    .disp_lane_en_in  (disp_lane_en[4]),
    .disp_rbase_in    (disp_rbase[4]),
    .disp_rvalid_in   (disp_rvalid[4]),
    .disp_start_out   (tile_start[4]),
    .disp_qvalid_out  (tile_qvalid[4]),
    .disp_qbase_out   (tile_qbase[4]),
    .disp_last_out    (tile_last[4]),
    .disp_chain_out   (tile_chain[4]),
    .disp_lane_en_out (tile_lane_en[4]),
    .disp_rbase_out   (tile_rbase[4]),
    .disp_rvalid_out  (tile_rvalid[4]),
    .res_valid_in     (tile_res_valid[4]),
    .res_score_in     (tile_res_score[4]),
    .res_end_in       (tile_res_end[4]),
    .res_valid_out    (res_valid[4]),
    .res_score_out    (res_score[4]),
    .res_end_out      (res_end[4])
  );

  rce_notch_stage u_notch5 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[5]),
    .disp_qvalid_in   (disp_qvalid[5]),
    .disp_qbase_in    (disp_qbase[5]),
    .disp_last_in     (disp_last[5]),
    .disp_chain_in    (disp_chain[5]),
    .disp_lane_en_in  (disp_lane_en[5]),
    .disp_rbase_in    (disp_rbase[5]),
    .disp_rvalid_in   (disp_rvalid[5]),
    .disp_start_out   (tile_start[5]),
    .disp_qvalid_out  (tile_qvalid[5]),
    .disp_qbase_out   (tile_qbase[5]),
    .disp_last_out    (tile_last[5]),
    .disp_chain_out   (tile_chain[5]),
    .disp_lane_en_out (tile_lane_en[5]),
    .disp_rbase_out   (tile_rbase[5]),
    .disp_rvalid_out  (tile_rvalid[5]),
    .res_valid_in     (tile_res_valid[5]),
    .res_score_in     (tile_res_score[5]),
    .res_end_in       (tile_res_end[5]),
    .res_valid_out    (res_valid[5]),
    .res_score_out    (res_score[5]),
    .res_end_out      (res_end[5])
  );

  rce_notch_stage u_notch6 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[6]),
    .disp_qvalid_in   (disp_qvalid[6]),
    .disp_qbase_in    (disp_qbase[6]),
    .disp_last_in     (disp_last[6]),
    .disp_chain_in    (disp_chain[6]),
    .disp_lane_en_in  (disp_lane_en[6]),
    .disp_rbase_in    (disp_rbase[6]),
    .disp_rvalid_in   (disp_rvalid[6]),
    .disp_start_out   (tile_start[6]),
    .disp_qvalid_out  (tile_qvalid[6]),
    .disp_qbase_out   (tile_qbase[6]),
    .disp_last_out    (tile_last[6]),
    .disp_chain_out   (tile_chain[6]),
    .disp_lane_en_out (tile_lane_en[6]),
    .disp_rbase_out   (tile_rbase[6]),
    .disp_rvalid_out  (tile_rvalid[6]),
    .res_valid_in     (tile_res_valid[6]),
    .res_score_in     (tile_res_score[6]),
    .res_end_in       (tile_res_end[6]),
    .res_valid_out    (res_valid[6]),
    .res_score_out    (res_score[6]),
    .res_end_out      (res_end[6])
  );

  rce_notch_stage u_notch7 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .disp_start_in    (disp_start[7]),
    .disp_qvalid_in   (disp_qvalid[7]),
    .disp_qbase_in    (disp_qbase[7]),
    .disp_last_in     (disp_last[7]),
    .disp_chain_in    (disp_chain[7]),
    .disp_lane_en_in  (disp_lane_en[7]),
    .disp_rbase_in    (disp_rbase[7]),
    .disp_rvalid_in   (disp_rvalid[7]),
    .disp_start_out   (tile_start[7]),
    .disp_qvalid_out  (tile_qvalid[7]),
    .disp_qbase_out   (tile_qbase[7]),
    .disp_last_out    (tile_last[7]),
    .disp_chain_out   (tile_chain[7]),
    .disp_lane_en_out (tile_lane_en[7]),
    .disp_rbase_out   (tile_rbase[7]),
    .disp_rvalid_out  (tile_rvalid[7]),
    .res_valid_in     (tile_res_valid[7]),
    .res_score_in     (tile_res_score[7]),
    .res_end_in       (tile_res_end[7]),
    .res_valid_out    (res_valid[7]),
    .res_score_out    (res_score[7]),
    .res_end_out      (res_end[7])
  );

  // Scoring tiles
  rce_tile u_tile0 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[0 +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[0]),
    .disp_start   (tile_start[0]),
    .disp_last    (tile_last[0]),
    .disp_chain   (tile_chain[0]),
    .disp_qbase   (tile_qbase[0]),
    .disp_lane_en (tile_lane_en[0]),
    .disp_rbase   (tile_rbase[0]),
    .disp_rvalid  (tile_rvalid[0]),
    .res_valid    (tile_res_valid[0]),
    .res_score    (tile_res_score[0]),
    .res_end      (tile_res_end[0])
  );

  rce_tile u_tile1 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[1]),
    .disp_start   (tile_start[1]),
    .disp_last    (tile_last[1]),
    .disp_chain   (tile_chain[1]),
    .disp_qbase   (tile_qbase[1]),
    .disp_lane_en (tile_lane_en[1]),
    .disp_rbase   (tile_rbase[1]),
    .disp_rvalid  (tile_rvalid[1]),
    .res_valid    (tile_res_valid[1]),
    .res_score    (tile_res_score[1]),
    .res_end      (tile_res_end[1])
  );

  rce_tile u_tile2 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[2]),
    .disp_start   (tile_start[2]),
    .disp_last    (tile_last[2]),
    .disp_chain   (tile_chain[2]),
    .disp_qbase   (tile_qbase[2]),
    .disp_lane_en (tile_lane_en[2]),
    .disp_rbase   (tile_rbase[2]),
    .disp_rvalid  (tile_rvalid[2]),
    .res_valid    (tile_res_valid[2]),
    .res_score    (tile_res_score[2]),
    .res_end      (tile_res_end[2])
  );

  rce_tile u_tile3 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[3]),
    .disp_start   (tile_start[3]),
    .disp_last    (tile_last[3]),
    .disp_chain   (tile_chain[3]),
    .disp_qbase   (tile_qbase[3]),
    .disp_lane_en (tile_lane_en[3]),
    .disp_rbase   (tile_rbase[3]),
    .disp_rvalid  (tile_rvalid[3]),
    .res_valid    (tile_res_valid[3]),
    .res_score    (tile_res_score[3]),
    .res_end      (tile_res_end[3])
  );

  rce_tile u_tile4 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[4]),
    .disp_start   (tile_start[4]),
    .disp_last    (tile_last[4]),
    .disp_chain   (tile_chain[4]),
    .disp_qbase   (tile_qbase[4]),
    .disp_lane_en (tile_lane_en[4]),
    .disp_rbase   (tile_rbase[4]),
    .disp_rvalid  (tile_rvalid[4]),
    .res_valid    (tile_res_valid[4]),
    .res_score    (tile_res_score[4]),
    .res_end      (tile_res_end[4])
  );

  rce_tile u_tile5 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[5]),
    .disp_start   (tile_start[5]),
    .disp_last    (tile_last[5]),
    .disp_chain   (tile_chain[5]),
    .disp_qbase   (tile_qbase[5]),
    .disp_lane_en (tile_lane_en[5]),
    .disp_rbase   (tile_rbase[5]),
    .disp_rvalid  (tile_rvalid[5]),
    .res_valid    (tile_res_valid[5]),
    .res_score    (tile_res_score[5]),
    .res_end      (tile_res_end[5])
  );

  rce_tile u_tile6 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[6]),
    .disp_start   (tile_start[6]),
    .disp_last    (tile_last[6]),
    .disp_chain   (tile_chain[6]),
    .disp_qbase   (tile_qbase[6]),
    .disp_lane_en (tile_lane_en[6]),
    .disp_rbase   (tile_rbase[6]),
    .disp_rvalid  (tile_rvalid[6]),
    .res_valid    (tile_res_valid[6]),
    .res_score    (tile_res_score[6]),
    .res_end      (tile_res_end[6])
  );

  rce_tile u_tile7 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .disp_qvalid  (tile_qvalid[7]),
    .disp_start   (tile_start[7]),
    .disp_last    (tile_last[7]),
    .disp_chain   (tile_chain[7]),
    .disp_qbase   (tile_qbase[7]),
    .disp_lane_en (tile_lane_en[7]),
    .disp_rbase   (tile_rbase[7]),
    .disp_rvalid  (tile_rvalid[7]),
    .res_valid    (tile_res_valid[7]),
    .res_score    (tile_res_score[7]),
    .res_end      (tile_res_end[7])
  );

  // Test access port, in the tck domain
  rce_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (),
    .mbist_ctrl   (mbist_ctrl),
    .mbist_status (mbist_status)
  );

  // Bring the run bit into the core domain
  // The mask is written with run in the same update, so it has settled
  // when run leaves the synchronizer and the controller samples it.
  rce_sync u_mbist_run_sync (
    .clk (core_clk),
    .d   (mbist_ctrl[0]),
    .q   (mbist_run)
  );

  // Memory BIST
  rce_mbist u_mbist (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .run_level    (mbist_run),
    .mask         (mbist_ctrl[7:1]),
    .engine_idle  (engine_idle),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_inverse (bist_inverse),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .fail         (bist_fail),
    .status       (mbist_status)
  );

endmodule
