// Environment of rce_input for an equivalence proof under the interface's
// input rules (tools/mutant_equiv.sh).
// - Core reset: the pin core_rst_n falls after a clock edge at which
//   core_rst_req is high, and stays low for at least 32 cycles and until
//   core_rst_req is low; it is released at a clock edge. A reset asserted
//   anywhere inside a cycle acts at the next edge as one asserted just after
//   the edge before. It reaches rce_input through the top's own
//   synchronizers (rce_reset_sync, then rce_sync), as in rce_top.
// - Stream source: any AXI4-Stream source. Once tvalid is high, tvalid and
//   the beat stay until tready takes it; otherwise the next beat, or none,
//   is free. It is not reset.
// - scan_en and test_mode are 0 (function).
// - Back end: free in its timing. The pending SRAM's arbiter grants a write
//   only when it is asked for (rce_pending_arb). With LEGAL_RETIRE it retires only
//   segments that the input has written, each under the configuration slot
//   that it was written with (every segment gives exactly one record; a
//   configuration never changes a segment already accepted); without it,
//   retire_valid and retire_cfg are free inputs.
module rce_input_env
  import rce_pkg::*;
#(
  parameter bit LEGAL_RETIRE = 1'b1
) (
  input  logic         clk,
  input  logic         core_rst_req,
  input  logic         bist_active,

  // the source's next beat, presented when the source is free
  input  logic         src_valid,
  input  logic [63:0]  src_data,
  input  logic [7:0]   src_keep,
  input  logic         src_user,
  input  logic         src_last,

  // back end
  input  logic         pw_gnt,
  input  logic         seg_ready,
  input  logic         retire_req,
  input  logic [1:0]   retire_slot,

  // every output of rce_input
  output logic         s_axis_tready,
  output logic         pw_req,
  output logic [5:0]   pw_addr,
  output logic [255:0] pw_data,
  output logic         seg_valid,
  output logic [5:0]   seg_addr,
  output logic [6:0]   seg_len,
  output logic [1:0]   seg_cfg,
  output logic [CONFIG_SLOTS*$bits(config_t)-1:0] cfg_flat,
  output logic [6:0]   in_flight,
  output logic         engine_idle,
  output logic         retire_valid,
  output logic [1:0]   retire_cfg
);

  // core reset pin, at least 32 cycles low
  logic       pin_low_q;
  logic [5:0] low_cycles;
  logic       core_rst_n;
  logic       core_rst_async_n;
  logic       rst_n;

  assign core_rst_n = ~pin_low_q;

  always_ff @(posedge clk) begin
    if (core_rst_req) begin
      pin_low_q <= 1'b1;
      low_cycles <= 6'd0;
    end else if (pin_low_q) begin
      if (low_cycles == 6'd31) begin
        pin_low_q <= 1'b0;
      end else begin
        low_cycles <= low_cycles + 6'd1;
      end
    end
  end

  rce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_async_n)
  );

  rce_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_async_n),
    .q   (rst_n)
  );

  // AXI4-Stream source
  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tuser;
  logic        s_axis_tlast;

  always_ff @(posedge clk) begin
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      s_axis_tvalid <= src_valid;
      s_axis_tdata <= src_data;
      s_axis_tkeep <= src_keep;
      s_axis_tuser <= src_user;
      s_axis_tlast <= src_last;
    end
  end

  config_t cfg [CONFIG_SLOTS];

  for (genvar s = 0; s < CONFIG_SLOTS; s++) begin : g_cfg
    assign cfg_flat[s*$bits(config_t) +: $bits(config_t)] = cfg[s];
  end

  // back end: segments written and not yet retired, by configuration slot
  logic       written;
  logic [1:0] written_cfg;

  logic       grant;

  assign grant = pw_gnt & pw_req;
  assign written = grant;
  assign written_cfg = pw_data[PW_CFG_LSB +: 2];

  if (LEGAL_RETIRE) begin : g_legal
    logic [6:0] open_count [CONFIG_SLOTS];

    assign retire_valid = retire_req & (open_count[retire_slot] != 7'd0);
    assign retire_cfg = retire_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < CONFIG_SLOTS; s++) begin
          open_count[s] <= 7'd0;
        end
      end else begin
        for (int s = 0; s < CONFIG_SLOTS; s++) begin
          open_count[s] <= open_count[s] + 7'(written && written_cfg == 2'(s)) - 7'(retire_valid && retire_cfg == 2'(s));
        end
      end
    end
  end else begin : g_free
    assign retire_valid = retire_req;
    assign retire_cfg = retire_slot;
  end

  rce_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (1'b0),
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
    .pw_gnt           (grant),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_addr         (seg_addr),
    .seg_len          (seg_len),
    .seg_cfg          (seg_cfg),
    .cfg              (cfg),
    .retire_valid     (retire_valid),
    .retire_cfg       (retire_cfg),
    .in_flight        (in_flight),
    .engine_idle      (engine_idle)
  );

endmodule
