// AXI4 read master, fabric side and clock crossing
module rce_axi_bridge (
  input  logic         scan_en,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [31:0]  ar_addr,
  input  logic [1:0]   ar_len,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,
  output logic         fabric_ready,

  // fabric side
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_rst_async_n,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int AR_DEPTH = 8;
  localparam int AR_WIDTH = 30;
  localparam int R_DEPTH = 16;
  localparam int R_WIDTH = 131;
  localparam int SETTLE_CYCLES = 4;

  // handshake levels
  logic                  core_down;
  logic                  core_ack;
  logic                  core_use;
  logic                  fabric_down_core;
  logic                  fabric_down;
  logic                  fabric_use;
  logic                  core_down_fabric;
  logic                  core_ack_fabric;
  logic                  core_request;
  logic                  core_request_seen;
  logic                  core_acked;
  logic [2:0]            settle;
  logic                  drain;
  logic                  drained;

  // read address path
  logic                  ar_full;
  logic                  ar_empty;
  logic                  ar_pop;
  logic [AR_WIDTH-1:0]   ar_head;
  logic                  ar_hold;
  logic [27:0]           ar_pin_addr;
  logic [1:0]            ar_pin_len;
  logic                  ar_handshake;
  logic                  ar_accepted;
  logic [1:0]            ar_accepted_len;
  logic [7:0]            owed;

  // read data path
  logic                  r_handshake;
  logic                  r_in_valid;
  logic [R_WIDTH-1:0]    r_in_beat;
  logic                  r_push;
  logic [$clog2(R_DEPTH):0] r_level;
  logic                  r_ready_pin;
  logic                  r_empty;
  logic [R_WIDTH-1:0]    r_head;
  logic                  r_load;
  logic                  r_taken;
  logic                  r_out_valid;
  logic [R_WIDTH-1:0]    r_out_beat;

  // ---------------------------------------------------------------------
  // core domain

  rce_sync #(
    .STAGES (2)
  ) u_fabric_down_sync (
    .clk (core_clk),
    .d   (fabric_down),
    .q   (fabric_down_core)
  );

  // The pair (core_down, core_ack) steps through down, acknowledged,
  // release and up, changing one bit at a time, so the fabric side never
  // decodes a state that was not there for more than one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
      core_ack  <= 1'b0;
    end else if (core_down && core_ack && !fabric_down_core) begin
      core_down <= 1'b0;
    end else if (core_down && fabric_down_core) begin
      core_ack <= 1'b1;
    end else if (!core_down && core_ack) begin
      core_ack <= 1'b0;
    end else if (!core_down && fabric_down_core) begin
      core_down <= 1'b1;
    end
  end

  // The down levels cross in two stages and the FIFO pointers in three, so
  // a side stops using a FIFO no later than the cycle in which a pointer
  // cleared by the other side's reset can first arrive.
  assign core_use = ~core_down & ~fabric_down_core;
  assign fabric_ready = core_use;

  // accept read requests
  assign ar_ready = core_use & ~ar_full;

  // present read data
  assign r_valid = r_out_valid & core_use;
  assign r_taken = r_valid & r_ready;
  assign r_load = core_use & ~r_empty & (~r_out_valid | r_taken);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_down) begin
      r_out_valid <= 1'b0;
    end else if (r_load) begin
      r_out_valid <= 1'b1;
    end else if (r_taken) begin
      r_out_valid <= 1'b0;
    end
  end

  rce_fetch_bank #(
    .WIDTH (R_WIDTH)
  ) u_r_out (
    .clk         (core_clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .d           (r_head),
    .q           (r_out_beat)
  );

  assign r_last = r_out_beat[130];
  assign r_resp = r_out_beat[129:128];
  assign r_data = r_out_beat[127:0];

  // ---------------------------------------------------------------------
  // clock crossing

  rce_async_fifo #(
    .WIDTH       (AR_WIDTH),
    .DEPTH       (AR_DEPTH),
    .SYNC_STAGES (3)
  ) u_ar_fifo (
    .test_enable (scan_en),
    .write_clk   (core_clk),
    .write_clear (core_down),
    .write_push  (ar_valid & ar_ready),
    .write_data  ({ar_addr[31:4], ar_len}),
    .write_full  (ar_full),
    .write_level (),
    .read_clk    (fabric_clk),
    .read_clear  (fabric_down),
    .read_pop    (ar_pop),
    .read_data   (ar_head),
    .read_empty  (ar_empty)
  );

  rce_async_fifo #(
    .WIDTH       (R_WIDTH),
    .DEPTH       (R_DEPTH),
    .SYNC_STAGES (3)
  ) u_r_fifo (
    .test_enable (scan_en),
    .write_clk   (fabric_clk),
    .write_clear (fabric_down),
    .write_push  (r_push),
    .write_data  (r_in_beat),
    .write_full  (),
    .write_level (r_level),
    .read_clk    (core_clk),
    .read_clear  (core_down),
    .read_pop    (r_load),
    .read_data   (r_head),
    .read_empty  (r_empty)
  );

  // ---------------------------------------------------------------------
  // fabric domain

  rce_sync #(
    .STAGES (2)
  ) u_core_down_sync (
    .clk (fabric_clk),
    .d   (core_down),
    .q   (core_down_fabric)
  );

  rce_sync #(
    .STAGES (2)
  ) u_core_ack_sync (
    .clk (fabric_clk),
    .d   (core_ack),
    .q   (core_ack_fabric)
  );

  assign core_request = core_down_fabric & ~core_ack_fabric;
  assign core_acked = core_down_fabric & core_ack_fabric;
  assign fabric_use = ~fabric_down & ~core_down_fabric;

  // A core request must be seen on two cycles in a row to count, because
  // the release of the core side can look like a request for one cycle.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      core_request_seen <= 1'b0;
    end else begin
      core_request_seen <= core_request;
    end
  end

  // Go down for the core, and come up SETTLE_CYCLES after its
  // acknowledgement, by when the core pointers cleared with it have crossed.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_down <= 1'b1;
      settle      <= '0;
    end else if (!fabric_down) begin
      if (core_request && core_request_seen) begin
        fabric_down <= 1'b1;
      end
      settle <= '0;
    end else if (core_acked) begin
      if (settle == 3'(SETTLE_CYCLES - 1)) begin
        fabric_down <= 1'b0;
        settle      <= '0;
      end else begin
        settle <= settle + 1'b1;
      end
    end else begin
      settle <= '0;
    end
  end

  // Beats still owed when the core side went away are dropped, and no new
  // request leaves before the last of them has arrived.
  assign drained = (owed == 8'd0) & ~ar_hold & ~ar_accepted & ~r_in_valid;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      drain <= 1'b0;
    end else if (!fabric_down && core_request && core_request_seen) begin
      drain <= 1'b1;
    end else if (drained) begin
      drain <= 1'b0;
    end
  end

  // issue read requests
  // Only the pins see the reset level at once. The registers and the FIFO
  // that a handshake writes take the ungated valid and ready, so that the
  // level never races their clock edge.
  assign ar_handshake = ar_hold & m_axi_arready;
  assign ar_pop = fabric_use & ~drain & ~ar_empty & (~ar_hold | ar_handshake);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ar_hold <= 1'b0;
    end else if (ar_pop) begin
      ar_hold <= 1'b1;
    end else if (ar_handshake) begin
      ar_hold <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ar_pop) begin
      ar_pin_addr <= ar_head[29:2];
      ar_pin_len  <= ar_head[1:0];
    end
  end

  assign m_axi_araddr = {ar_pin_addr, 4'b0000};
  assign m_axi_arlen = {6'b000000, ar_pin_len};
  assign m_axi_arvalid = ar_hold & fabric_rst_async_n;

  // count owed beats
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ar_accepted <= 1'b0;
    end else begin
      ar_accepted <= ar_handshake;
    end
  end

  always_ff @(posedge fabric_clk) begin
    ar_accepted_len <= ar_pin_len;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + (ar_accepted ? {6'd0, ar_accepted_len} + 8'd1 : 8'd0) - {7'd0, r_in_valid};
    end
  end

  // register read data at the pins
  assign r_handshake = m_axi_rvalid & r_ready_pin;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      r_in_valid <= 1'b0;
    end else begin
      r_in_valid <= r_handshake;
    end
  end

  rce_fetch_bank #(
    .WIDTH (R_WIDTH)
  ) u_r_in (
    .clk         (fabric_clk),
    .enable      (r_handshake),
    .test_enable (scan_en),
    .d           ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .q           (r_in_beat)
  );

  assign r_push = r_in_valid & fabric_use & ~drain;

  // Keep room for the beat in the pin register and one more, since ready
  // is registered and the read pointer arrives late.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      r_ready_pin <= 1'b0;
    end else if (!fabric_use || drain) begin
      r_ready_pin <= 1'b1;
    end else begin
      r_ready_pin <= ({1'b0, r_level} + {5'd0, r_in_valid} + {5'd0, r_ready_pin}) <= 6'(R_DEPTH - 1);
    end
  end

  assign m_axi_rready = r_ready_pin & fabric_rst_async_n;

endmodule
