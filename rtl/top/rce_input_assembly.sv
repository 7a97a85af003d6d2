// Segment assembly and pending word register
module rce_input_assembly
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // one beat, rotated by the parser
  input  logic         beat_valid,
  input  logic [63:0]  beat_current,
  input  logic [63:0]  beat_next,
  input  logic [4:0]   phase,
  input  logic [2:0]   slot,
  input  logic         complete,
  input  logic         start_next,
  input  logic [4:0]   next_phase,
  input  logic [6:0]   seg_len,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [1:0]   seg_cfg,
  input  logic [15:0]  seg_read_id,
  output logic         stall,

  // finished segment, held until written
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_loaded,
  output logic [1:0]   word_cfg,
  input  logic         word_written
);

  localparam int SLOTS = 4;
  localparam int BASES = 32;

  logic [SLOTS-1:0][63:0] assembly;
  logic [SLOTS-1:0][63:0] merged;
  logic [63:0]            low_mask;
  logic [63:0]            next_mask;
  logic [63:0]            low_part;
  logic [63:0]            high_part;
  logic                   take;

  // The rotated beat fills the current 32-base slot from its start and
  // spills its top bases into the slot before it.
  always_comb begin
    for (int q = 0; q < BASES; q++) begin
      low_mask[2*q +: 2] = {2{phase <= 5'(BASES - 1 - q)}};
      next_mask[2*q +: 2] = {2{next_phase <= 5'(BASES - 1 - q)}};
    end
  end

  assign low_part = beat_current & low_mask;
  assign high_part = beat_current & ~low_mask;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      merged[k] = assembly[k];
      if (slot == 3'(k)) begin
        merged[k] = merged[k] | low_part;
      end
      if (slot == 3'(k + 1)) begin
        merged[k] = merged[k] | high_part;
      end
    end
  end

  assign stall = beat_valid & complete & word_valid;
  assign take = beat_valid & ~stall;

  // assembly register
  logic assembly_clk;

  rce_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (complete) begin
      assembly <= '0;
      if (start_next) begin
        assembly[0] <= beat_next & next_mask;
      end
    end else begin
      assembly <= merged;
    end
  end

  // pending word
  logic word_clk;
  logic load;

  assign load = take & complete;

  rce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  logic [PW_LEN_LSB-1:0] merged_bases;
  logic [255:0]          word_next;

  assign merged_bases = PW_LEN_LSB'(merged);

  always_comb begin
    word_next = '0;
    word_next[PW_LEN_LSB-1:0] = merged_bases;
    word_next[PW_LEN_LSB +: 7] = seg_len;
    word_next[PW_FIRST] = seg_first;
    word_next[PW_LAST] = seg_last;
    word_next[PW_CFG_LSB +: 2] = seg_cfg;
    word_next[PW_ID_LSB +: 16] = seg_read_id;
  end

  always_ff @(posedge word_clk) begin
    word_data <= word_next;
    word_cfg <= seg_cfg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_written) begin
      word_valid <= 1'b0;
    end
  end

  assign word_loaded = load;

endmodule
