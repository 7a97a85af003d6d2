// Input stream port stage
module rce_input_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_async_n,
  input  logic        scan_en,
  input  logic        bist_active,

  // s_axis pins
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // acceptance rules from the parser
  input  logic        open,
  input  logic        config_ok,
  input  logic        cautious,
  output logic        config_taken,

  // beats to the parser
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_keep,
  output logic        head_user,
  output logic        head_last,
  input  logic        pop,
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int BEAT_BITS = 74;

  typedef enum logic [1:0] {
    PEEK,
    STREAM,
    BLIND
  } accept_t;

  // pin registers
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic        pin_user;
  logic        pin_last;
  logic        pin_valid;
  logic        pin_ready;
  logic        pin_taken;

  logic        tready_q;
  logic        ready_now;

  // Sample the pins every cycle, taken or not. An untaken beat is still
  // held by the source, so the first beat of a packet can be inspected
  // before tready rises for it.
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_keep <= s_axis_tkeep;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
    pin_valid <= s_axis_tvalid;
  end

  assign ready_now = tready_q & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ready_now;
    end
  end

  assign pin_taken = pin_valid & pin_ready;
  assign s_axis_tready = ready_now & core_rst_async_n;

  // skid buffer
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [1:0]           write_ptr;
  logic [1:0]           read_ptr;
  logic [2:0]           count;
  logic                 do_pop;

  assign do_pop = pop & (count != 3'd0);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_taken & (write_ptr == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {pin_user, pin_last, pin_keep, pin_data};
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pin_taken) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(pin_taken) - 3'(do_pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_user, head_last, head_keep, head_data} = entry[read_ptr];
  assign empty = (count == 3'd0) & ~pin_taken;

  // Room for the beat now in the pins and one more, without counting on
  // a pop in this cycle.
  logic room;

  assign room = (count + 3'(pin_taken) + 3'(ready_now)) <= 3'(DEPTH - 1);

  // beats a packet is expected to take, from its first beat
  logic [11:0] first_beats;

  always_comb begin
    if (pin_user) begin
      first_beats = 12'd2;
    end else begin
      first_beats = 12'd1 + 12'(pin_data[15:5]) + 12'(pin_data[4:0] != 5'd0);
    end
  end

  // Ready control. Each packet's first beat is inspected in the pins while
  // tready is low, so a configuration packet that must wait for a slot is
  // never taken. Inside a packet, tready falls before the expected last
  // beat. A packet that ends earlier than its length says can let the next
  // first beat in unseen (BLIND). That is harmless only while no slot but
  // the current one is in use, so otherwise (cautious) every beat is seen
  // before the next is taken, at half rate.
  accept_t     state;
  logic        expect_first;
  logic [11:0] remaining;
  logic        remaining_ge2;
  logic        remaining_ge3;
  logic        enough;
  logic        go;

  assign go = open & room & ~bist_active;
  assign remaining_ge2 = remaining >= 12'd2;
  assign remaining_ge3 = remaining >= 12'd3;
  assign enough = pin_taken ? remaining_ge3 : remaining_ge2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PEEK;
      tready_q <= 1'b0;
      remaining <= 12'd0;
    end else begin
      case (state)
        PEEK: begin
          tready_q <= 1'b0;
          if (pin_valid && go && (!pin_user || config_ok)) begin
            tready_q <= 1'b1;
            remaining <= first_beats;
            state <= STREAM;
          end
        end
        STREAM: begin
          if (pin_taken && pin_last) begin
            tready_q <= 1'b0;
            state <= ready_now ? BLIND : PEEK;
          end else begin
            if (pin_taken && remaining != 12'd0) begin
              remaining <= remaining - 12'd1;
            end
            tready_q <= go & (ready_now ? (enough & ~cautious) : 1'b1);
          end
        end
        BLIND: begin
          tready_q <= 1'b0;
          state <= PEEK;
          if (pin_taken && !pin_last) begin
            remaining <= first_beats - 12'd1;
            tready_q <= go;
            state <= STREAM;
          end
        end
        default: begin
          tready_q <= 1'b0;
          state <= PEEK;
        end
      endcase
    end
  end

  // configuration packets taken, for the parser's slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b0;
    end else if (state == PEEK) begin
      expect_first <= 1'b1;
    end else if (pin_taken) begin
      expect_first <= 1'b0;
    end
  end

  assign config_taken = pin_taken & pin_user & (expect_first | (state == BLIND));

  skid_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pin_taken |-> count < 3'(DEPTH) || do_pop);

endmodule
