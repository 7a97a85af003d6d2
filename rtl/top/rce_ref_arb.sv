// Reference window SRAM arbiter
module rce_ref_arb #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // dispatch reads, never held off
  input  logic        dr_req,
  input  logic [7:0]  dr_addr,
  output logic        dr_valid,
  output logic [63:0] dr_data,

  // traceback reads
  input  logic        tr_req,
  input  logic [7:0]  tr_addr,
  output logic        tr_gnt,
  output logic        tr_valid,
  output logic [63:0] tr_data,

  // window writes from fetch
  input  logic        rw_req,
  input  logic [7:0]  rw_addr,
  input  logic [63:0] rw_data,
  output logic        rw_gnt,

  // BIST bus
  input  logic        bist_en,
  input  logic [6:0]  bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_inverse,
  input  logic        bist_checker,
  input  logic        bist_compare,
  output logic        bist_fail
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        dr_issued;
  logic        tr_issued;
  logic [63:0] rdata_q;

  // Grant in fixed order: dispatch, traceback, fetch
  // Dispatch counts on a fixed two-cycle read latency, so it never waits.
  assign tr_gnt = tr_req & ~dr_req;
  assign rw_gnt = rw_req & ~dr_req & ~tr_req;

  assign sram_ce = dr_req | tr_req | rw_req;
  assign sram_we = rw_gnt;

  always_comb begin
    if (dr_req) begin
      sram_addr = dr_addr;
    end else if (tr_req) begin
      sram_addr = tr_addr;
    end else begin
      sram_addr = rw_addr;
    end
  end

  rce_sram #(
    .DEPTH (256),
    .WIDTH (64),
    .INDEX (1 + GROUP)
  ) u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_addr),
    .wdata        (rw_data),
    .rdata        (sram_rdata),
    .bist_en      (bist_en),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_inverse (bist_inverse),
    .bist_checker (bist_checker),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail)
  );

  // Track which client the macro answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_issued <= 1'b0;
      tr_issued <= 1'b0;
      dr_valid <= 1'b0;
      tr_valid <= 1'b0;
    end else begin
      dr_issued <= dr_req;
      tr_issued <= tr_gnt;
      dr_valid <= dr_issued;
      tr_valid <= tr_issued;
    end
  end

  // Register the read data straight off the macro
  // No enable: the macro holds its output between reads.
  always_ff @(posedge clk) begin
    rdata_q <= sram_rdata;
  end

  assign dr_data = rdata_q;
  assign tr_data = rdata_q;

endmodule
