// IEEE 1149.1 test access port
module rce_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h15CE0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST_CTRL, in the tck domain
  output logic [7:0]  mbist_ctrl,
  // MBIST_STATUS, in the core domain
  input  logic [15:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // instructions
  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  // follow TMS through the states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // trst_n clears the TAP flops directly, as IEEE 1149.1 assumes, so TMS
  // counts from the first rising edge of tck after trst_n rises. With TMS
  // held at 1 during the release, every flop's next value is its reset value,
  // so a release close to an edge changes nothing. The TAP flops stay off the
  // scan chains, which lets them clear asynchronously.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Both updates, here and for MBIST_CTRL, land on the rising edge that
  // leaves the Update state. That is half a cycle after the standard's
  // falling edge and cannot be told apart at the pins.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Synchronize the status bit by bit. A word is taken only after it has
  // held for two tck cycles, so a capture never mixes bits from before and
  // after a change (done and pass rise together, for example).
  logic [15:0] status_sync;
  logic [15:0] status_previous;
  logic [15:0] status_stable;

  for (genvar i = 0; i < 16; i++) begin : g_status_sync
    rce_sync u_sync (
      .clk (tck),
      .d   (mbist_status[i]),
      .q   (status_sync[i])
    );
  end

  always_ff @(posedge tck) begin
    status_previous <= status_sync;
    if (status_sync == status_previous) begin
      status_stable <= status_sync;
    end
  end

  // share one shift register among the data registers
  always_comb begin
    case (instruction)
      INSTR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_shift[31:1]};
      end
      INSTR_MBIST_CTRL: begin
        dr_capture = {24'd0, mbist_ctrl};
        dr_shifted = {24'd0, tdi, dr_shift[7:1]};
      end
      INSTR_MBIST_STATUS: begin
        dr_capture = {16'd0, status_stable};
        dr_shifted = {16'd0, tdi, dr_shift[15:1]};
      end
      default: begin
        dr_capture = 32'd0;
        dr_shifted = {31'd0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // update MBIST_CTRL
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= 8'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 8'd0;
    end else if (state == UPDATE_DR && instruction == INSTR_MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[7:0];
    end
  end

  // drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) & dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
