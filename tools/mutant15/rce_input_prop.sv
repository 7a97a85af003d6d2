// Property of the original rce_input in its legal environment
// (rce_input_env.sv), proved by tools/mutant_equiv.sh prop: wherever
// cautious decides tready, it equals the cautious of the PEEK-decode mutant
// (sign-off mutant 15).
//
// The mutant holds expect_first at 0, so its config_taken is only the BLIND
// term. expect_first is read only by config_taken, config_taken only by
// config_pending, config_pending only by cautious, and cautious only by
// tready_q in the STREAM branch where no last beat is taken, and there only
// when go, ready_now and enough are high (consulted below). pending_m is the
// mutant's config_pending, built from the original's signals. If the first
// assert holds in every reachable state, the two designs keep every other
// register equal from the core reset on, so every output of rce_input, and
// so of rce_top, is equal.
//
// The checks start once the core reset has gone through both synchronizers
// (rst_n and core_rst_async_n low together). The other asserts are lemmas
// that make the property inductive; each is proved with it.
module rce_input_prop (
  input logic         clk,
  input logic         core_rst_req,
  input logic         bist_active,
  input logic         src_valid,
  input logic [63:0]  src_data,
  input logic [7:0]   src_keep,
  input logic         src_user,
  input logic         src_last,
  input logic         pw_gnt,
  input logic         seg_ready,
  input logic         retire_req,
  input logic [1:0]   retire_slot
);
  rce_input_env #(.LEGAL_RETIRE(1'b1)) env (
    .clk, .core_rst_req, .bist_active, .src_valid, .src_data, .src_keep, .src_user, .src_last,
    .pw_gnt, .seg_ready, .retire_req, .retire_slot,
    .s_axis_tready(), .pw_req(), .pw_addr(), .pw_data(), .seg_valid(), .seg_addr(), .seg_len(), .seg_cfg(),
    .cfg_flat(), .in_flight(), .engine_idle(), .retire_valid(), .retire_cfg());

  // mutant 15's config_taken and config_pending, from the same signals
  logic taken_m;
  logic pending_m;
  assign taken_m = env.u_input.u_port.pin_taken & env.u_input.u_port.pin_user & (env.u_input.u_port.state == 2'd2);
  always_ff @(posedge clk) begin
    if (!env.rst_n) begin
      pending_m <= 1'b0;
    end else if (taken_m) begin
      pending_m <= 1'b1;
    end else if (env.u_input.config_done) begin
      pending_m <= 1'b0;
    end
  end

  // cautious decides tready_q only here (rce_input_port, STREAM branch)
  logic consulted;
  assign consulted = env.rst_n & (env.u_input.u_port.state == 2'd1)
                   & ~(env.u_input.u_port.pin_taken & env.u_input.u_port.pin_last)
                   & env.u_input.u_port.go & env.u_input.u_port.ready_now & env.u_input.u_port.enough;

  // the first cycle asks for the core reset; checks start once rst_n has been low
  logic started = 1'b0;
  logic seen_reset = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!env.rst_n && !env.core_rst_async_n) seen_reset <= 1'b1;
  end
  always_comb begin
    if (!started) assume (core_rst_req);
  end

  always_ff @(posedge clk) begin
    if (seen_reset && consulted) begin
      assert ((env.u_input.config_pending | env.u_input.older_busy) == (pending_m | env.u_input.older_busy));
    end
  end
  // helper lemmas, proved with the property
  logic rst_prev;
  logic tready_prev;
  always_ff @(posedge clk) begin
    rst_prev <= env.rst_n;
    tready_prev <= env.s_axis_tready;
  end
  logic differ;
  assign differ = env.u_input.config_pending & ~pending_m;
  logic [9:0] open_sum;
  assign open_sum = 10'(env.g_legal.open_count[0]) + 10'(env.g_legal.open_count[1]) + 10'(env.g_legal.open_count[2]) + 10'(env.g_legal.open_count[3]);
  always_ff @(posedge clk) begin
    if (seen_reset) begin
      assert (!pending_m || env.u_input.config_pending);
      // the reset state, one edge into the core reset
      if (!env.rst_n && !rst_prev) begin
        assert (!env.u_input.config_pending && !pending_m && env.u_input.in_flight == 7'd0 && !env.u_input.word_valid);
        assert (!env.u_input.rotated_valid && env.u_input.state == 3'd0 && env.u_input.u_port.state == 2'd0);
        assert (!env.u_input.u_port.tready_q && env.u_input.u_port.count == 3'd0 && !env.u_input.u_port.expect_first && !env.u_input.u_port.pin_ready);
        for (int s = 0; s < 4; s++) begin
          assert (env.u_input.cfg_count[s] == 7'd0 && env.g_legal.open_count[s] == 7'd0);
        end
      end
      // the source holds a beat that tready did not take, and PEEK's beat
      // is the one taken first
      if (env.u_input.u_port.pin_valid && !tready_prev) begin
        assert (env.s_axis_tvalid && env.s_axis_tuser == env.u_input.u_port.pin_user && env.s_axis_tlast == env.u_input.u_port.pin_last
                && env.s_axis_tdata == env.u_input.u_port.pin_data);
      end
      if (env.rst_n && env.u_input.u_port.state == 2'd1 && env.u_input.u_port.expect_first) begin
        assert (env.u_input.u_port.pin_valid && env.u_input.u_port.remaining == env.u_input.u_port.first_beats);
        if (env.u_input.u_port.pin_user) begin
          assert (env.u_input.state == 3'd0 && env.u_input.u_port.count == 3'd0 && !env.u_input.rotated_valid && !env.u_input.blocked);
        end
      end
      // the core reset's synchronizers
      assert (!(env.u_core_reset.stage[1] && !env.u_core_reset.stage[0]));
      assert (!(env.u_core_reset.stage == 2'b00 && env.core_rst_n) || !env.u_core_reset_sync.chain[0]);
      assert (env.u_core_reset.stage != 2'b01 || env.u_core_reset_sync.chain == 2'b00);
      assert (!(env.core_rst_async_n && !env.u_core_reset_sync.chain[0] && env.u_core_reset_sync.chain[1]));
      assert (!(env.core_rst_async_n && !env.rst_n) || !env.u_input.u_port.tready_q);
      assert (open_sum == 10'(env.u_input.in_flight));
      assert (env.u_input.in_flight <= 7'd64);
      assert (env.u_input.u_port.count <= 3'd4 && 2'(env.u_input.u_port.read_ptr + env.u_input.u_port.count[1:0]) == env.u_input.u_port.write_ptr);
      assert (!env.u_input.word_valid || env.u_input.pw_data[226:225] == env.u_input.word_cfg);
      for (int s = 0; s < 4; s++) begin
        assert (8'(env.u_input.cfg_count[s]) == 8'(env.g_legal.open_count[s]) + 8'(env.u_input.word_valid && env.u_input.word_cfg == 2'(s)));
      end
      if (differ && env.rst_n) begin
        assert (!env.u_input.rotated_valid && !env.u_input.blocked);
        assert ((env.u_input.state == 3'd0 && env.u_input.u_port.count != 3'd0 && env.u_input.head_user) || env.u_input.state == 3'd1);
        assert (env.u_input.u_port.state != 2'd1 || env.u_input.u_port.remaining <= 12'd1);
        assert (env.u_input.u_port.state == 2'd1 || env.u_input.config_done);
      end
    end
  end
endmodule
