// Memory BIST controller
module rce_mbist (
  input  logic        core_clk,
  input  logic        rst_n,

  // control, from the TAP
  input  logic        run_level,
  input  logic [6:0]  mask,
  input  logic        engine_idle,

  // common bus to the SRAM wrappers
  output logic        bist_active,
  output logic        bist_en,
  output logic [6:0]  bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_inverse,
  output logic        bist_checker,
  output logic        bist_compare,
  input  logic [6:0]  fail,

  output logic [15:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    RUN,
    DRAIN,
    DONE,
    RELEASE
  } state_t;

  // March elements, each over all 256 addresses, run on a solid and then
  // a checkerboard background P:
  //   M0 up    w(P)
  //   M1 up    r(P)  w(~P) r(~P) r(~P) r(~P) r(~P)
  //   M2 down  r(~P) w(P)  r(P)  r(P)  r(P)  r(P)
  //   M3 up    r(P)
  // Every operation takes one cycle, so the four reads after each write
  // are back to back and expose a dynamic read-destructive fault.
  localparam logic [1:0] M0 = 2'd0;
  localparam logic [1:0] M1 = 2'd1;
  localparam logic [1:0] M2 = 2'd2;
  localparam logic [1:0] M3 = 2'd3;

  // A wrapper raises fail this many cycles after the bus carries the read
  // (issue, macro, capture and fail registers)
  localparam logic [2:0] FAIL_LATENCY = 3'd4;

  state_t     state;
  state_t     next_state;
  logic       run_armed;
  logic       idle_seen;
  logic       background;
  logic [1:0] element;
  logic [2:0] step;
  logic [7:0] address;
  logic       busy;
  logic       done;
  logic       pass;
  logic [6:0] fail_flags;

  // decode the operation at the counters
  logic op_write;
  logic op_inverse;
  logic last_step;
  logic descending;
  logic last_address;
  logic last_operation;

  always_comb begin
    op_write = 1'b0;
    op_inverse = 1'b0;
    last_step = 1'b1;
    descending = 1'b0;
    case (element)
      M0: begin
        op_write = 1'b1;
      end
      M1: begin
        op_write = step == 3'd1;
        op_inverse = step != 3'd0;
        last_step = step == 3'd5;
      end
      M2: begin
        op_write = step == 3'd1;
        op_inverse = step == 3'd0;
        last_step = step == 3'd5;
        descending = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign last_address = descending ? address == 8'h00 : address == 8'hFF;
  assign last_operation = background & (element == M3) & last_address;

  // step through the run
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (run_level && run_armed) begin
          next_state = WAIT_IDLE;
        end
      end
      WAIT_IDLE: begin
        if (idle_seen && engine_idle) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (last_operation) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (step == FAIL_LATENCY) begin
          next_state = DONE;
        end
      end
      DONE: begin
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (!run_level && state != IDLE && state != RELEASE) begin
      next_state = RELEASE;
    end
  end

  // A run needs run_level to have been seen low since reset or since the
  // last run, so a level held through a core reset starts nothing.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      run_armed <= 1'b0;
    end else begin
      state <= next_state;
      if (!run_level) begin
        run_armed <= 1'b1;
      end else if (state == IDLE) begin
        run_armed <= 1'b0;
      end
    end
  end

  // Wait for engine_idle on two cycles in a row with the input already
  // closed, in case the engine took a beat in the cycle before.
  always_ff @(posedge core_clk) begin
    idle_seen <= (state == WAIT_IDLE) & engine_idle;
  end

  // advance the counters, held at zero outside a run
  always_ff @(posedge core_clk) begin
    if (state != RUN && state != DRAIN) begin
      background <= 1'b0;
      element <= M0;
      step <= 3'd0;
      address <= 8'h00;
    end else if (state == DRAIN || !last_step) begin
      step <= step + 3'd1;
    end else begin
      step <= 3'd0;
      if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else begin
        element <= element + 2'd1;
        address <= (element == M1) ? 8'hFF : 8'h00;
        if (element == M3) begin
          background <= 1'b1;
        end
      end
    end
  end

  // Drive the bus. bist_en drops one cycle before bist_active, so every
  // wrapper has handed its macro back before the input opens.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_active <= next_state != IDLE;
      bist_en <= next_state == RUN || next_state == DRAIN || next_state == DONE;
      bist_ce <= state == RUN && next_state != RELEASE;
      bist_compare <= state == RUN && next_state != RELEASE && !op_write;
    end
  end

  always_ff @(posedge core_clk) begin
    bist_we <= op_write;
    bist_addr <= address;
    bist_inverse <= op_inverse;
    bist_checker <= background;
  end

  // Keep the status. The mask is sampled once, at the start. It comes
  // unsynchronized from the TAP but has settled by then, because it is
  // written together with run, which passes a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_flags <= 7'd0;
      bist_select <= 7'd0;
    end else if (state == IDLE && next_state == WAIT_IDLE) begin
      busy <= 1'b1;
      fail_flags <= 7'd0;
      bist_select <= mask;
    end else if (next_state == RELEASE) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (state == RUN || state == DRAIN) begin
      fail_flags <= fail_flags | (fail & bist_select);
      if (next_state == DONE) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= ~|(fail_flags | (fail & bist_select));
      end
    end
  end

  assign status = {6'd0, fail_flags, pass, done, busy};

endmodule
