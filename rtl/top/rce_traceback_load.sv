// Traceback segment load
module rce_traceback_load
  import rce_pkg::*;
#(
  parameter int DIAG_BITS = $clog2(BAND_WIDTH)
) (
  input  logic clk,
  input  logic rst_n,

  // configuration slots
  input  config_t                          cfg [CONFIG_SLOTS],

  // best candidate from select
  input  logic                             bs_valid,
  output logic                             bs_ready,
  input  logic [5:0]                       bs_addr,
  input  logic [6:0]                       bs_len,
  input  logic [1:0]                       bs_cfg,
  input  logic [1:0]                       bs_slot,
  input  logic [1:0]                       bs_kind,
  input  logic [3:0]                       bs_cand,
  input  logic [7:0]                       bs_score,
  input  logic [DIAG_BITS-1:0]             bs_diag,
  input  logic signed [32:0]               bs_cs,
  input  logic [7:0]                       bs_vlo,
  input  logic [7:0]                       bs_vhi,

  // first word of each slot's windows in their candidate rows
  input  logic [REF_SLOTS-1:0][3:0]        slot_pos,

  // query read from the pending SRAM
  output logic                             pr_req,
  output logic [5:0]                       pr_addr,
  input  logic                             pr_gnt,
  input  logic                             pr_valid,
  input  logic [255:0]                     pr_data,

  // window reads from the reference SRAM
  output logic                             rr_req,
  output logic [7:0]                       rr_addr,
  input  logic                             rr_gnt,
  input  logic                             rr_valid,
  input  logic [63:0]                      rr_data,

  // reference slot release, to fetch
  output logic                             slot_free_valid,
  output logic [1:0]                       slot_free_slot,

  // loaded segment, to the forward pass
  output logic                             job_valid,
  input  logic                             job_take,
  output logic [1:0]                       job_kind,
  output logic [5:0]                       job_addr,
  output logic [6:0]                       job_len,
  output logic [7:0]                       job_score,
  output logic [7:0]                       job_threshold,
  output logic [31:0]                      job_position,
  output logic [7:0]                       job_lo,
  output logic [7:0]                       job_hi,
  output logic [2*SEG_MAX-1:0]             job_query,
  output logic [2*(SEG_MAX+TB_WIDTH)-1:0]  job_stream
);

  // The stream starts one base before traceback window base 0, so that the
  // forward pass can preload its reference line with LEAD bases.
  localparam int LEAD = TB_WIDTH / 2 + 1;
  localparam int WORD_BASES = 32;
  localparam int EXT_BITS = 2 * (LEAD + REF_WORDS_PER_CAND * WORD_BASES);
  localparam int STREAM_BITS = 2 * (SEG_MAX + TB_WIDTH);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    ALIGN,
    READY
  } state_t;

  state_t               state;
  logic                 accept;
  logic                 accepted;
  logic                 adjust;
  logic [7:0]           offset;
  logic                 position_carry;
  logic                 position_borrow;
  logic [2:0]           grants;
  logic [2:0]           words;
  logic                 query_loaded;
  logic [DIAG_BITS-1:0] shift_left;
  logic [1:0]           slot;
  logic [EXT_BITS-1:0]  ext;
  logic [9:0]           lo_wide;
  logic [9:0]           hi_wide;

  assign bs_ready = state == IDLE;
  assign accept = bs_valid & bs_ready;
  assign job_valid = state == READY;

  // Move through fetch, alignment and hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pr_req <= 1'b0;
      rr_req <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= 1'b0;
      case (state)
        IDLE: begin
          // The reference slot is released with the accept. Fetch can
          // assign it from the next cycle, but its writes reach the SRAM
          // only when the port has no traceback read: rr_req rises with the
          // release and stays high until the last word of the best window
          // is granted, so every word is read before it is written.
          if (accept) begin
            slot_free_valid <= 1'b1;
          end
          if (accept & (bs_kind == KIND_ALIGNED)) begin
            state <= FETCH;
            pr_req <= 1'b1;
            rr_req <= 1'b1;
          end else if (accept) begin
            state <= READY;
          end
        end
        FETCH: begin
          if (pr_gnt) begin
            pr_req <= 1'b0;
          end
          if (rr_gnt & (grants == 3'(REF_WORDS_PER_CAND - 1))) begin
            rr_req <= 1'b0;
          end
          if (query_loaded & (words == 3'(REF_WORDS_PER_CAND))) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (shift_left == '0) begin
            state <= READY;
          end
        end
        READY: begin
          if (job_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The slot's release relies on the read request holding the port until
  // the last word is granted.
  always_ff @(posedge clk) begin
    if (rst_n && (state == FETCH) && (grants < 3'(REF_WORDS_PER_CAND))) begin
      assert (rr_req);
    end
  end

  // Count grants and returned words
  always_ff @(posedge clk) begin
    if (bs_ready) begin
      grants <= '0;
      words <= '0;
      query_loaded <= 1'b0;
    end else begin
      if (rr_gnt) begin
        grants <= grants + 3'd1;
      end
      if (rr_valid) begin
        words <= words + 3'd1;
      end
      if (pr_valid) begin
        query_loaded <= 1'b1;
      end
    end
  end

  // Add t0 = d* - 8 to the position
  // This takes the two cycles after the accept, while shift_left still holds
  // d*: first the low byte, then the carry and the sign into the upper bits.
  assign offset = 8'(shift_left) - 8'(TB_WIDTH / 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      adjust <= 1'b0;
    end else begin
      accepted <= accept & (bs_kind == KIND_ALIGNED);
      adjust <= accepted;
    end
  end

  // Take the segment's fields
  // They are sampled in every idle cycle, so that bs_valid does not drive the
  // enables. The value taken with the accept is the one that is kept.
  assign lo_wide = {2'd0, bs_vlo} + 10'(LEAD) - 10'(bs_diag);
  assign hi_wide = {2'd0, bs_vhi} + 10'(LEAD) - 10'(bs_diag);

  always_ff @(posedge clk) begin
    if (bs_ready) begin
      job_kind <= bs_kind;
      job_addr <= bs_addr;
      job_len <= bs_len;
      job_score <= (bs_kind == KIND_NO_CANDIDATE) ? 8'hFF : bs_score;
      job_threshold <= cfg[bs_cfg].threshold;
      job_position <= bs_cs[31:0];
      job_lo <= lo_wide[9] ? 8'd0 : lo_wide[7:0];
      job_hi <= hi_wide[9] ? 8'd0 : hi_wide[7:0];
      slot <= bs_slot;
      pr_addr <= bs_addr;
      rr_addr <= {bs_cand, slot_pos[bs_slot]};
      shift_left <= bs_diag;
    end else begin
      if (accepted) begin
        {position_carry, job_position[7:0]} <= {1'b0, job_position[7:0]} + {1'b0, offset};
        position_borrow <= offset[7];
      end
      if (adjust & position_carry & ~position_borrow) begin
        job_position[31:8] <= job_position[31:8] + 24'd1;
      end else if (adjust & ~position_carry & position_borrow) begin
        job_position[31:8] <= job_position[31:8] - 24'd1;
      end
      if (rr_gnt) begin
        rr_addr <= {rr_addr[7:4], rr_addr[3:0] + 4'd1};
      end
      if ((state == ALIGN) & (shift_left >= DIAG_BITS'(4))) begin
        shift_left <= shift_left - DIAG_BITS'(4);
      end else if ((state == ALIGN) & (shift_left != '0)) begin
        shift_left <= shift_left - DIAG_BITS'(1);
      end
    end
  end

  assign slot_free_slot = slot;

  // Capture the query
  always_ff @(posedge clk) begin
    if (pr_valid & (state == FETCH)) begin
      job_query <= pr_data[2*SEG_MAX-1:0];
    end
  end

  // Build the window, then align it
  // Words enter at the top, so word 0 ends just above LEAD bases that stand
  // for candidate bases -LEAD .. -1. Those are never valid, so their content
  // does not matter. Shifting right by d* then puts candidate base
  // d* - LEAD + m at stream position m.
  always_ff @(posedge clk) begin
    if (rr_valid & (state == FETCH)) begin
      ext <= {rr_data, ext[EXT_BITS-1:64]};
    end else if ((state == ALIGN) & (shift_left >= DIAG_BITS'(4))) begin
      ext <= {8'd0, ext[EXT_BITS-1:8]};
    end else if ((state == ALIGN) & (shift_left != '0)) begin
      ext <= {2'd0, ext[EXT_BITS-1:2]};
    end
  end

  assign job_stream = ext[STREAM_BITS-1:0];

endmodule
