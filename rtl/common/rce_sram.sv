// SRAM macro wrapper with BIST access
module rce_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // function port
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,

  // BIST bus
  input  logic                     bist_en,
  input  logic [6:0]               bist_select,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_inverse,
  input  logic                     bist_checker,
  input  logic                     bist_compare,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_wdata;
  logic [WIDTH-1:0]     macro_rdata;

  logic bist_hit;
  logic even_pattern;
  logic odd_pattern;

  // Drop addresses past DEPTH, so the 64-word macro sits out the upper
  // three quarters of every march element.
  assign bist_hit = bist_en & bist_select[INDEX] & (int'(bist_addr) < DEPTH);

  // form the pattern of even and odd data bits
  assign even_pattern = bist_inverse ^ (bist_checker & bist_addr[0]);
  assign odd_pattern = bist_inverse ^ (bist_checker & ~bist_addr[0]);

  // Register the bus at the macro, because it crosses the top from the
  // controller. The macro pins then see only the mux.
  logic                 issue_owned;
  logic                 issue_ce;
  logic                 issue_check;
  logic                 issue_we;
  logic [ADDR_BITS-1:0] issue_addr;
  logic                 issue_even;
  logic                 issue_odd;
  logic [WIDTH-1:0]     issue_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_owned <= 1'b0;
      issue_ce <= 1'b0;
      issue_check <= 1'b0;
    end else begin
      issue_owned <= bist_en;
      issue_ce <= bist_hit & bist_ce;
      issue_check <= bist_hit & bist_ce & bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    issue_we <= bist_we;
    issue_addr <= bist_addr[ADDR_BITS-1:0];
    issue_even <= even_pattern;
    issue_odd <= odd_pattern;
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      issue_wdata[b] = b[0] ? issue_odd : issue_even;
    end
  end

  // switch the macro pins to BIST
  assign macro_ce = issue_owned ? issue_ce : ce;
  assign macro_we = issue_owned ? issue_we : we;
  assign macro_addr = issue_owned ? issue_addr : addr;
  assign macro_wdata = issue_owned ? issue_wdata : wdata;

  // pick the macro by size
  if (DEPTH == 64 && WIDTH == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_no_macro
    assign macro_rdata = '0;
  end

  // Read data leaves the macro 218 ps after the clock, so users must
  // register rdata before any logic.
  assign rdata = macro_rdata;

  // follow the read through the macro
  logic read_check;
  logic read_even;
  logic read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_check <= 1'b0;
    end else begin
      read_check <= issue_check;
    end
  end

  always_ff @(posedge clk) begin
    read_even <= issue_even;
    read_odd <= issue_odd;
  end

  // capture the read data straight off the macro
  logic               compare_check;
  logic               compare_even;
  logic               compare_odd;
  logic [WIDTH-1:0]   compare_data;
  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;
  logic               even_wrong;
  logic               odd_wrong;
  logic               mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_check <= 1'b0;
    end else begin
      compare_check <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    compare_even <= read_even;
    compare_odd <= read_odd;
    compare_data <= macro_rdata;
  end

  always_comb begin
    for (int i = 0; i < WIDTH / 2; i++) begin
      even_bits[i] = compare_data[2*i];
      odd_bits[i] = compare_data[2*i+1];
    end
  end

  // All even bits must equal compare_even and all odd bits compare_odd.
  // Reduce each half by AND and OR and choose at the end, which keeps the
  // two pattern bits off nets with hundreds of loads.
  assign even_wrong = compare_even ? ~&even_bits : |even_bits;
  assign odd_wrong = compare_odd ? ~&odd_bits : |odd_bits;
  assign mismatch = even_wrong | odd_wrong;

  // flag a mismatch for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_check & mismatch;
    end
  end

  // check the parameters
  supported_size : assert property (@(posedge clk)
    (DEPTH == 64 && WIDTH == 256) || (DEPTH == 256 && WIDTH == 64) || (DEPTH == 256 && WIDTH == 32));
  index_in_range : assert property (@(posedge clk) INDEX >= 0 && INDEX < 7);

endmodule
