// Pending segment SRAM and its arbiter
module rce_pending_arb (
  input  logic              clk,
  input  logic              rst_n,

  // segment write, from the input unit
  input  logic              pw_req,
  input  logic [5:0]        pw_addr,
  input  logic [255:0]      pw_data,
  output logic              pw_gnt,

  // reads of the two dispatch units
  input  logic [1:0]        dispatch_req,
  input  logic [1:0][5:0]   dispatch_addr,
  output logic [1:0]        dispatch_gnt,
  output logic [1:0]        dispatch_valid,

  // reads of the two traceback units
  input  logic [1:0]        traceback_req,
  input  logic [1:0][5:0]   traceback_addr,
  output logic [1:0]        traceback_gnt,
  output logic [1:0]        traceback_valid,

  // encoder read
  input  logic              encoder_req,
  input  logic [5:0]        encoder_addr,
  output logic              encoder_gnt,
  output logic              encoder_valid,

  // minimizer read
  input  logic              minimizer_req,
  input  logic [5:0]        minimizer_addr,
  output logic              minimizer_gnt,
  output logic              minimizer_valid,

  // read data of every client, valid with its client's pulse
  output logic [255:0]      read_data,

  // BIST bus
  input  logic              bist_en,
  input  logic [6:0]        bist_select,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_inverse,
  input  logic              bist_checker,
  input  logic              bist_compare,
  output logic              bist_fail
);

  localparam int READERS = 6;

  // readers in priority order: dispatch 0 and 1, traceback 0 and 1,
  // encoder, minimizer
  logic [READERS-1:0]      read_req;
  logic [READERS-1:0][5:0] read_addr;
  logic [READERS-1:0]      read_gnt;
  logic [READERS-1:0]      issued;
  logic [READERS-1:0]      returned;

  assign read_req = {minimizer_req, encoder_req, traceback_req, dispatch_req};
  assign read_addr = {minimizer_addr, encoder_addr, traceback_addr, dispatch_addr};

  // Grant in fixed order, the write first. Nothing is granted while the
  // BIST owns the macro.
  always_comb begin
    pw_gnt = pw_req & ~bist_en;
    read_gnt = '0;
    for (int r = 0; r < READERS; r++) begin
      if (read_req[r] && !bist_en && !pw_req && read_gnt == '0) begin
        read_gnt[r] = 1'b1;
      end
    end
  end

  assign {minimizer_gnt, encoder_gnt, traceback_gnt, dispatch_gnt} = read_gnt;

  // macro port
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;

  assign sram_ce = pw_gnt | (read_gnt != '0);
  assign sram_we = pw_gnt;

  always_comb begin
    sram_addr = pw_addr;
    for (int r = 0; r < READERS; r++) begin
      if (read_gnt[r]) begin
        sram_addr = read_addr[r];
      end
    end
  end

  rce_sram #(
    .DEPTH (64),
    .WIDTH (256),
    .INDEX (0)
  ) u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_addr),
    .wdata        (pw_data),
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

  // track which reader the macro answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      returned <= '0;
    end else begin
      issued <= read_gnt;
      returned <= issued;
    end
  end

  assign {minimizer_valid, encoder_valid, traceback_valid, dispatch_valid} = returned;

  // Register the read data straight off the macro. No enable is needed,
  // because the macro holds its output between reads.
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  one_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({pw_gnt, read_gnt}));

endmodule
