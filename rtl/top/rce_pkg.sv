// Chapala-RCE shared constants
package rce_pkg;

  // sizing
  localparam int BAND_WIDTH = 36;
  localparam int TB_WIDTH = 16;
  localparam int SEG_MAX = 108;
  localparam int KMER = 15;
  localparam int LANES_PER_TILE = 4;
  localparam int TILES = 8;
  localparam int CANDIDATES = 16;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_CORE_CHAINS = 100;
  localparam int TOP_FABRIC_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // storage
  localparam int PENDING_WORDS = 64;
  localparam int REF_SLOTS = 4;
  // cycles before a segment's scoring ends at which fetch may give its
  // reference words to the next segment
  localparam int ENDING_LEAD = 64;
  localparam int REF_WORDS_PER_CAND = 5;
  localparam int CONFIG_SLOTS = 4;
  localparam int MAX_OUTSTANDING = 32;

  // minimizer hash multiplier
  localparam logic [29:0] HASH_MULT = 30'h1D3B5A97;

  // configuration reset values
  localparam logic [3:0] CFG_WINDOW_RESET = 4'd8;
  localparam logic [7:0] CFG_BAND_OFFSET_RESET = 8'd16;
  localparam logic [7:0] CFG_THRESHOLD_RESET = 8'd30;
  localparam logic [4:0] CFG_INDEX_LOG2_RESET = 5'd12;

  // one configuration slot
  typedef struct packed {
    logic [3:0]  window;
    logic [7:0]  band_offset;
    logic [7:0]  threshold;
    logic [4:0]  index_log2;
    logic [31:0] ref_length;
    logic [31:0] index_base;
    logic [31:0] ref_base;
  } config_t;

  // pending segment word
  localparam int PW_LEN_LSB = 216;
  localparam int PW_FIRST = 223;
  localparam int PW_LAST = 224;
  localparam int PW_CFG_LSB = 225;
  localparam int PW_ID_LSB = 227;

  // record kinds
  localparam logic [1:0] KIND_ALIGNED = 2'd0;
  localparam logic [1:0] KIND_NO_CANDIDATE = 2'd1;
  localparam logic [1:0] KIND_SCORE_FAIL = 2'd2;
  localparam logic [1:0] KIND_TRACEBACK_FAIL = 2'd3;

  // traceback directions
  localparam logic [1:0] DIR_MATCH = 2'd0;
  localparam logic [1:0] DIR_SUB = 2'd1;
  localparam logic [1:0] DIR_UP = 2'd2;
  localparam logic [1:0] DIR_LEFT = 2'd3;

endpackage
