// Known control outputs after reset
`timescale 1ns/1ps

module xcheck_reset;

  // Clocks at the function mode's periods
  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 1.25;
  localparam real TCK_PERIOD = 40.0;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 32;
  localparam int TCK_RESET_CYCLES = 1;

  // Cycles watched before and after each release
  localparam int HELD_CYCLES = 4;
  localparam int SETTLE_CYCLES = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Top ports
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [rce_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [rce_pkg::SCAN_CHAINS-1:0] scan_out;

  // Tile ports
  logic [rce_pkg::TILE_SCAN_CHAINS-1:0] tile_scan_in = '0;
  logic [rce_pkg::TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic [3:0] res_valid;
  logic [31:0] res_score;
  logic [23:0] res_end;

  rce_top u_top (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The tile alone, reset with the core domain
  rce_tile u_tile (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in),
    .scan_out     (tile_scan_out),
    .disp_qvalid  (1'b0),
    .disp_start   (1'b0),
    .disp_last    (1'b0),
    .disp_chain   (1'b0),
    .disp_qbase   (2'b00),
    .disp_lane_en (4'b0000),
    .disp_rbase   (8'h00),
    .disp_rvalid  (4'b0000),
    .res_valid    (res_valid),
    .res_score    (res_score),
    .res_end      (res_end)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  string phase = "start";
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  // Report one output that holds X or Z
  // The cast to 128 bits fills the upper bits with known zeros.
  task automatic judge(string name, logic [127:0] value, int width);
    string bits;
    if ($isunknown(value)) begin
      unknown++;
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      if (unknown <= 40) begin
        $display("xcheck unknown %s = %s at %0.3f ns, %s", name, bits, $realtime, phase);
      end
    end
  endtask

  // Judge every control output on each falling core clock edge
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      judge("s_axis_tready", 128'(s_axis_tready), 1);
      judge("m_axis_tvalid", 128'(m_axis_tvalid), 1);
      judge("m_axis_tlast", 128'(m_axis_tlast), 1);
      judge("m_axis_tkeep", 128'(m_axis_tkeep), 8);
      judge("m_axi_arvalid", 128'(m_axi_arvalid), 1);
      judge("m_axi_rready", 128'(m_axi_rready), 1);
      judge("tdo", 128'(tdo), 1);
      judge("rce_tile.res_valid", 128'(res_valid), 4);
    end
  end

  // Watch from the end of the reset to SETTLE_CYCLES after its release
  task automatic watch_release(string name);
    phase = {name, " held"};
    watching = 1'b1;
    repeat (HELD_CYCLES) @(negedge core_clk);
    case (name)
      "core_rst_n": core_rst_n = 1'b1;
      "fabric_rst_n": fabric_rst_n = 1'b1;
      "trst_n": trst_n = 1'b1;
      default: ;
    endcase
    phase = {name, " released"};
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    watching = 1'b0;
    $display("xcheck %s: watched %0d core cycles in all", name, samples);
  endtask

  // Hold one reset for its minimum length, the others released
  task automatic pulse(string name);
    $display("xcheck assert %s alone at %0.3f ns", name, $realtime);
    case (name)
      "core_rst_n": begin
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      end
      "fabric_rst_n": begin
        fabric_rst_n = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
      end
      default: begin
        trst_n = 1'b0;
        repeat (TCK_RESET_CYCLES) @(posedge tck);
      end
    endcase
    watch_release(name);
  endtask

  initial begin
    // Apply all three from the unknown start, each for its minimum length
    $display("xcheck all resets asserted at 0 ns");
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
      repeat (TCK_RESET_CYCLES) @(posedge tck);
    join
    phase = "all resets held";
    watching = 1'b1;
    repeat (HELD_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;
    phase = "all resets released";
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    watching = 1'b0;
    $display("xcheck all resets: watched %0d core cycles", samples);

    // Apply each alone
    pulse("core_rst_n");
    pulse("fabric_rst_n");
    pulse("trst_n");

    $display("xcheck done: %0d samples, %0d unknown", samples, unknown);
    $finish;
  end

endmodule
