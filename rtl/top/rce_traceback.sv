// Traceback lane of one group
module rce_traceback
  import rce_pkg::*;
#(
  parameter int SRAM_INDEX = 3,
  parameter int DIAG_BITS = $clog2(BAND_WIDTH)
) (
  input  logic clk,
  input  logic rst_n,

  // configuration slots
  input  config_t               cfg [CONFIG_SLOTS],

  // best candidate from select
  input  logic                  bs_valid,
  output logic                  bs_ready,
  input  logic [5:0]            bs_addr,
  input  logic [6:0]            bs_len,
  input  logic [1:0]            bs_cfg,
  input  logic [1:0]            bs_slot,
  input  logic [1:0]            bs_kind,
  input  logic [3:0]            bs_cand,
  input  logic [7:0]            bs_score,
  input  logic [DIAG_BITS-1:0]  bs_diag,
  input  logic signed [32:0]    bs_cs,
  input  logic [7:0]            bs_vlo,
  input  logic [7:0]            bs_vhi,

  // first word of each slot's windows in their candidate rows
  input  logic [REF_SLOTS-1:0][3:0] slot_pos,

  // query read from the pending SRAM
  output logic                  pr_req,
  output logic [5:0]            pr_addr,
  input  logic                  pr_gnt,
  input  logic                  pr_valid,
  input  logic [255:0]          pr_data,

  // window reads from the reference SRAM
  output logic                  rr_req,
  output logic [7:0]            rr_addr,
  input  logic                  rr_gnt,
  input  logic                  rr_valid,
  input  logic [63:0]           rr_data,

  // reference slot release, to fetch
  output logic                  slot_free_valid,
  output logic [1:0]            slot_free_slot,

  // records to the encoder, in segment order
  // Type 0 is the header, {score, kind, addr} in [15:0]. Type 1 is an edit,
  // laid out as an edit slot of the output in [15:0]. Type 2 is the trailer,
  // laid out as the trailer beat in [47:0].
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [1:0]            rec_type,
  output logic [47:0]           rec_data,

  // BIST bus, fail bit 0 for SRAM SRAM_INDEX and bit 1 for the next
  input  logic                  bist_en,
  input  logic [6:0]            bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_inverse,
  input  logic                  bist_checker,
  input  logic                  bist_compare,
  output logic [1:0]            bist_fail
);

  localparam int END_BITS = $clog2(TB_WIDTH);

  // load to forward pass
  logic                            job_valid;
  logic                            job_take;
  logic [1:0]                      job_kind;
  logic [5:0]                      job_addr;
  logic [6:0]                      job_len;
  logic [7:0]                      job_score;
  logic [7:0]                      job_threshold;
  logic [31:0]                     job_position;
  logic [7:0]                      job_lo;
  logic [7:0]                      job_hi;
  logic [2*SEG_MAX-1:0]            job_query;
  logic [2*(SEG_MAX+TB_WIDTH)-1:0] job_stream;

  // forward pass to walk
  logic                            res_valid;
  logic                            res_take;
  logic [1:0]                      res_kind;
  logic [5:0]                      res_addr;
  logic [6:0]                      res_len;
  logic [7:0]                      res_score;
  logic [END_BITS-1:0]             res_end;
  logic                            res_used;
  logic [1:0]                      res_region;
  logic                            region_free;
  logic [1:0]                      region_free_id;
  logic [31:0]                     res_position;
  logic [2*SEG_MAX-1:0]            res_query;

  // direction SRAM ports
  logic                            dir_we;
  logic                            dir_sram;
  logic [7:0]                      dir_addr;
  logic [2*TB_WIDTH-1:0]           dir_data;
  logic                            walk_re;
  logic                            walk_sram;
  logic [7:0]                      walk_addr;
  logic [1:0][2*TB_WIDTH-1:0]      walk_rdata;

  rce_traceback_load #(
    .DIAG_BITS (DIAG_BITS)
  ) u_load (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .bs_valid        (bs_valid),
    .bs_ready        (bs_ready),
    .bs_addr         (bs_addr),
    .bs_len          (bs_len),
    .bs_cfg          (bs_cfg),
    .bs_slot         (bs_slot),
    .bs_kind         (bs_kind),
    .bs_cand         (bs_cand),
    .bs_score        (bs_score),
    .bs_diag         (bs_diag),
    .bs_cs           (bs_cs),
    .bs_vlo          (bs_vlo),
    .bs_vhi          (bs_vhi),
    .slot_pos        (slot_pos),
    .pr_req          (pr_req),
    .pr_addr         (pr_addr),
    .pr_gnt          (pr_gnt),
    .pr_valid        (pr_valid),
    .pr_data         (pr_data),
    .rr_req          (rr_req),
    .rr_addr         (rr_addr),
    .rr_gnt          (rr_gnt),
    .rr_valid        (rr_valid),
    .rr_data         (rr_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot),
    .job_valid       (job_valid),
    .job_take        (job_take),
    .job_kind        (job_kind),
    .job_addr        (job_addr),
    .job_len         (job_len),
    .job_score       (job_score),
    .job_threshold   (job_threshold),
    .job_position    (job_position),
    .job_lo          (job_lo),
    .job_hi          (job_hi),
    .job_query       (job_query),
    .job_stream      (job_stream)
  );

  rce_traceback_forward u_forward (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_take      (job_take),
    .job_kind      (job_kind),
    .job_addr      (job_addr),
    .job_len       (job_len),
    .job_score     (job_score),
    .job_threshold (job_threshold),
    .job_position  (job_position),
    .job_lo        (job_lo),
    .job_hi        (job_hi),
    .job_query     (job_query),
    .job_stream    (job_stream),
    .region_free   (region_free),
    .region_free_id (region_free_id),
    .dir_we        (dir_we),
    .dir_sram      (dir_sram),
    .dir_addr      (dir_addr),
    .dir_data      (dir_data),
    .res_valid     (res_valid),
    .res_take      (res_take),
    .res_kind      (res_kind),
    .res_addr      (res_addr),
    .res_len       (res_len),
    .res_score     (res_score),
    .res_end       (res_end),
    .res_used      (res_used),
    .res_region    (res_region),
    .res_position  (res_position),
    .res_query     (res_query)
  );

  rce_traceback_walk u_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_take     (res_take),
    .res_kind     (res_kind),
    .res_addr     (res_addr),
    .res_len      (res_len),
    .res_score    (res_score),
    .res_end      (res_end),
    .res_used     (res_used),
    .res_region   (res_region),
    .res_position (res_position),
    .res_query    (res_query),
    .region_free  (region_free),
    .region_free_id (region_free_id),
    .pass_write   (dir_we),
    .pass_sram    (dir_sram),
    .walk_re      (walk_re),
    .walk_sram    (walk_sram),
    .walk_addr    (walk_addr),
    .walk_rdata   (walk_rdata),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_type     (rec_type),
    .rec_data     (rec_data)
  );

  // Direction SRAM pair
  // The pass writes one word every other cycle, and the walk's reads give
  // way to those writes when both work in one SRAM.
  for (genvar s = 0; s < 2; s++) begin : sram
    logic       pass_owns;
    logic       walk_owns;
    logic       ce;
    logic [7:0] addr;

    assign pass_owns = dir_we & (dir_sram == 1'(s));
    assign walk_owns = walk_re & (walk_sram == 1'(s));
    assign ce = pass_owns | walk_owns;
    assign addr = pass_owns ? dir_addr : walk_addr;

    rce_sram #(
      .DEPTH (256),
      .WIDTH (2 * TB_WIDTH),
      .INDEX (SRAM_INDEX + s)
    ) u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .ce           (ce),
      .we           (pass_owns),
      .addr         (addr),
      .wdata        (dir_data),
      .rdata        (walk_rdata[s]),
      .bist_en      (bist_en),
      .bist_select  (bist_select),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_inverse (bist_inverse),
      .bist_checker (bist_checker),
      .bist_compare (bist_compare),
      .bist_fail    (bist_fail[s])
    );
  end

  // The pass and the walk never meet on one SRAM
  one_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(dir_we & walk_re & (dir_sram == walk_sram)));

endmodule
