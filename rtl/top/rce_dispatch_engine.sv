// Dispatch engine for one reference chain
module rce_dispatch_engine
  import rce_pkg::*;
#(
  parameter bit CHAIN = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // segment start
  input  logic                  launch,
  input  logic [1:0]            launch_slot,
  input  logic [6:0]            launch_len,
  input  logic [CANDIDATES-1:0] launch_mask,

  // first word of each slot's windows in their candidate rows
  input  logic [REF_SLOTS-1:0][3:0] slot_pos,

  // window bounds of the group's descriptors
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0] desc_vlo,
  input  logic [REF_SLOTS-1:0][CANDIDATES-1:0][7:0] desc_vhi,

  // segment state
  output logic                  busy,
  output logic                  ready,
  output logic                  follow_ok,
  output logic                  done,
  output logic                  ending,
  output logic [1:0]            ending_slot,
  output logic [6:0]            len,
  output logic [6:0]            done_len,
  output logic [CANDIDATES-1:0] mask,

  // query control, prepared two cycles ahead of the tile pins
  output logic                  query_load,
  output logic                  query_start,
  output logic                  query_valid,
  output logic                  query_last,

  // reference SRAM reads
  output logic                  rd_req,
  output logic [7:0]            rd_addr,
  input  logic                  rd_valid,
  input  logic [63:0]           rd_data,

  // lane bases, valid on this chain's cycles
  output logic [CANDIDATES-1:0][1:0] lane_base,
  output logic [CANDIDATES-1:0]      lane_valid
);

  // tau follows the tile's cycle count, so tile cycle 0 is tau = 0, and a
  // value computed in cycle tau reaches the tile pins at tau + 2. Base n
  // leaves the lane shifter at tau = 2n + 1 - BAND_WIDTH on chain 0 and one
  // cycle earlier on chain 1. The launch sits BAND_WIDTH + 34 cycles ahead of
  // tau = 0 so that lane 15 reads its first word just in time for base 0,
  // with no spare bits left in its shifter.
  localparam int FIRST_CYCLE = -(BAND_WIDTH + 34);
  localparam logic signed [9:0] FIRST_TAU = 10'(FIRST_CYCLE);
  localparam logic signed [8:0] FIRST_BASE = 9'((FIRST_CYCLE + BAND_WIDTH) / 2);
  localparam logic signed [9:0] DONE_OFFSET = 10'(BAND_WIDTH - 3);
  localparam logic signed [9:0] FOLLOW_OFFSET = 10'(BAND_WIDTH - 2 + FIRST_CYCLE);
  localparam logic signed [9:0] ENDING_OFFSET = 10'(BAND_WIDTH - 3 - ENDING_LEAD);

  logic signed [9:0]            tau;
  logic [9:0]                   read_pos;
  logic [1:0]                   slot;
  logic signed [9:0]            last_tau;
  logic signed [9:0]            done_tau;
  logic signed [9:0]            ending_tau;
  logic signed [9:0]            follow_tau;
  logic                         follow_seen;
  logic                         tail_launch;
  logic                         tail_first;
  logic                         tail_second;
  logic [6:0]                   tail_len;
  logic [7:0]                   tail_base;
  logic [CANDIDATES-1:0]        tail_window;
  logic                         query_phase;
  logic [6:0]                   spaced_len;
  logic [CANDIDATES-1:0]        lane_on;
  logic [CANDIDATES-1:0][2:0]   word_first;
  logic [CANDIDATES-1:0][2:0]   word_last;

  logic signed [9:0]            launch_last_tau;
  logic signed [9:0]            launch_done_tau;
  logic signed [9:0]            launch_ending_tau;
  logic signed [9:0]            launch_follow_tau;
  logic [CANDIDATES-1:0]        launch_lane_on;
  logic [CANDIDATES-1:0][2:0]   launch_word_first;
  logic [CANDIDATES-1:0][2:0]   launch_word_last;
  logic                         aligned;
  logic signed [8:0]            base_index;
  logic [CANDIDATES-1:0]        in_window;

  logic [3:0]                   read_lane;
  logic [2:0]                   read_word;
  logic                         read_open;
  logic                         read_need;
  logic [3:0]                   slot_word;
  logic [3:0]                   rd_lane;
  logic                         req_delay1;
  logic                         req_delay2;
  logic [3:0]                   lane_delay1;
  logic [3:0]                   lane_delay2;

  // Space short segments as if they had 15 bases
  // A segment with candidates holds at least one 15-base k-mer, so real
  // traffic never meets this floor. It keeps segment starts at least
  // B + 30 cycles apart.
  assign spaced_len = (launch_len < 7'd15) ? 7'd15 : launch_len;

  // Count the segment's cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      follow_seen <= 1'b0;
      query_phase <= 1'b0;
      tau <= FIRST_TAU;
    end else if (launch) begin
      busy <= 1'b1;
      follow_seen <= 1'b0;
      query_phase <= 1'b0;
      tau <= FIRST_TAU;
    end else if (busy) begin
      tau <= tau + 10'sd1;
      if (tau == done_tau) begin
        busy <= 1'b0;
      end
      if (tau == follow_tau) begin
        follow_seen <= 1'b1;
      end
      if (tau == -10'sd3) begin
        query_phase <= 1'b1;
      end else if (tau == last_tau) begin
        query_phase <= 1'b0;
      end
    end
  end

  // Latch the segment
  // done_tau is the cycle of the last base n = L + B - 2 on chain 0.
  // follow_tau is one cycle before the first cycle in which the other
  // engine may launch: its cycle 0 then falls right after this segment's
  // last cycle 2L + B - 1.
  assign launch_last_tau = $signed({2'b00, launch_len, 1'b0}) - 10'sd2;
  assign launch_done_tau = $signed({2'b00, launch_len, 1'b0}) + DONE_OFFSET;
  assign launch_ending_tau = $signed({2'b00, launch_len, 1'b0}) + ENDING_OFFSET;
  assign launch_follow_tau = $signed({2'b00, spaced_len, 1'b0}) + FOLLOW_OFFSET;

  // Find the words each lane needs
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [7:0] vlo;
      logic [7:0] vhi;
      logic [7:0] vtop;
      vlo = desc_vlo[launch_slot][c];
      vhi = desc_vhi[launch_slot][c];
      vtop = vhi - 8'd1;
      launch_lane_on[c] = launch_mask[c] & (vlo < vhi);
      launch_word_first[c] = vlo[7:5];
      launch_word_last[c] = vtop[7:5];
    end
  end

  rce_dispatch_bank #(
    .WIDTH (2 + 7 + CANDIDATES + 40 + 7 * CANDIDATES)
  ) u_segment (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .d           ({launch_slot, launch_len, launch_mask, launch_last_tau, launch_done_tau, launch_ending_tau,
                   launch_follow_tau, launch_lane_on, launch_word_first, launch_word_last}),
    .q           ({slot, len, mask, last_tau, done_tau, ending_tau,
                   follow_tau, lane_on, word_first, word_last})
  );

  // Accept the next launch two cycles before done, and at done
  // A 15-base segment between two on this chain is four cycles shorter than
  // the launch lead, so the next launch here falls two cycles before this
  // segment's done. The last base's flags and the done pulse then come from
  // the tail registers, set with the launch.
  assign ready = ~busy | (tau + 10'sd2 == done_tau) | (tau == done_tau);
  assign follow_ok = ~busy | follow_seen;
  assign tail_launch = launch & busy & (tau + 10'sd2 == done_tau);
  assign tail_base = {1'b0, len} + 8'(BAND_WIDTH - 2);
  assign done = (busy & (tau == done_tau)) | tail_second;
  assign done_len = tail_second ? tail_len : len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_first <= 1'b0;
      tail_second <= 1'b0;
    end else begin
      tail_first <= tail_launch;
      tail_second <= tail_first;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_launch) begin
      tail_len <= len;
      for (int c = 0; c < CANDIDATES; c++) begin
        tail_window[c] <= lane_on[c] & (tail_base >= desc_vlo[slot][c]) & (tail_base < desc_vhi[slot][c]);
      end
    end
  end

  // Tell fetch ENDING_LEAD cycles ahead of done
  assign ending = busy & (tau == ending_tau);
  assign ending_slot = slot;

  // Query control
  assign query_start = busy & (tau == -10'sd2);
  assign query_load = busy & (tau == -10'sd1);
  assign query_valid = query_phase & ~tau[0];
  assign query_last = query_phase & (tau == last_tau);

  // Read slots
  // read_pos holds the slot position of the next cycle: 64w + 2c reads
  // word w of lane c, which arrives just as the lane's shifter has
  // 30 - 2c bits of the word before left. Slots fall on even positions
  // only, and chain 1 runs one cycle earlier, so the two engines never
  // read in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pos <= '0;
    end else if (launch) begin
      read_pos <= CHAIN ? 10'd0 : 10'h3FF;
    end else begin
      read_pos <= read_pos + 10'd1;
    end
  end

  assign read_lane = read_pos[4:1];
  assign read_word = read_pos[8:6];
  assign read_open = busy & ~read_pos[9] & ~read_pos[5] & ~read_pos[0] & (read_word <= 3'd4);
  assign read_need = lane_on[read_lane] & (read_word >= word_first[read_lane]) & (read_word <= word_last[read_lane]);

  // Word w of lane c lies in row c, w words round the row from the slot's
  // first word.
  assign slot_word = slot_pos[slot] + {1'b0, read_word};

  // Issue the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= read_open & read_need;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {read_lane, slot_word};
    rd_lane <= read_lane;
  end

  // Follow the read through the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_delay1 <= 1'b0;
      req_delay2 <= 1'b0;
    end else begin
      req_delay1 <= rd_req;
      req_delay2 <= req_delay1;
    end
  end

  always_ff @(posedge clk) begin
    lane_delay1 <= rd_lane;
    lane_delay2 <= lane_delay1;
  end

  // Lane shifters
  for (genvar c = 0; c < CANDIDATES; c++) begin : lane
    rce_dispatch_lane #(
      .LEAD (30 - 2 * c)
    ) u_lane (
      .clk  (clk),
      .load (req_delay2 & (lane_delay2 == 4'(c))),
      .word (rd_data),
      .base (lane_base[c])
    );
  end

  // Window flags
  // Each flag is computed in the cycle before the base it marks, from the
  // base index of that base.
  always_ff @(posedge clk) begin
    if (launch) begin
      aligned <= CHAIN;
      base_index <= FIRST_BASE;
      in_window <= '0;
    end else begin
      aligned <= ~aligned;
      if (aligned) begin
        base_index <= base_index + 9'sd1;
      end else begin
        for (int c = 0; c < CANDIDATES; c++) begin
          in_window[c] <= lane_on[c] & ~base_index[8]
                        & (base_index[7:0] >= desc_vlo[slot][c])
                        & (base_index[7:0] < desc_vhi[slot][c]);
        end
      end
    end
  end

  // The last base falls one cycle earlier on chain 1
  always_comb begin
    if (CHAIN ? tail_first : tail_second) begin
      lane_valid = tail_window;
    end else if (busy) begin
      lane_valid = in_window;
    end else begin
      lane_valid = '0;
    end
  end

  // checks
  launch_when_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) launch |-> ready);
  read_returns : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) req_delay2 |-> rd_valid);

endmodule
