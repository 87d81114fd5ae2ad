// Constants, node table and hash shared by every Tavua-HHD unit.
package hhd_pkg;

  // SIZING
  localparam int ROWS = 2;              // count-min rows per node
  localparam int SLICES = 6;
  localparam int NODES_PER_SLICE = 4;
  localparam int NODES = SLICES * NODES_PER_SLICE;
  localparam int ROOT_NODE = NODES;     // node 24, counted at the west end
  localparam int WORDS = 128;           // words per counter RAM
  localparam int WORD_BITS = 7;
  localparam int INDEX_BITS = WORD_BITS + 1;
  localparam int ENTRIES = 32;          // candidate entries per node and window
  localparam int ENTRY_BITS = 5;
  localparam int HEAVY = 16;            // heavy set size
  localparam int LEN_BITS = 14;
  localparam int COUNT_BITS = 32;
  localparam int TAG_BITS = ROWS * INDEX_BITS;

  // BUS TIMING
  localparam int QLAT = 6;              // query register to answer register, at the owner
  localparam int DRAIN = 24;            // east end: parity change to walk start
  localparam int CLEAR_LEAD = 192;      // east end: clear deadline before the window ends
  localparam int MIN_WINDOW = 4096;
  localparam int SWEEP_CYCLES = 128;

  // CONFIGURATION BUS OPS
  localparam logic [1:0] CFG_WRITE = 2'd0;
  localparam logic [1:0] CFG_WRITE_LIVE = 2'd1;
  localparam logic [1:0] CFG_READ = 2'd2;

  // QUERY BUS OPS
  localparam logic [2:0] QRY_READ_ENTRY = 3'd1;
  localparam logic [2:0] QRY_ESTIMATE = 3'd2;
  localparam logic [2:0] QRY_WRITE_BACK = 3'd3;
  localparam logic [2:0] QRY_CLEAR = 3'd4;
  localparam logic [2:0] QRY_READ_DATA = 3'd5;

  // REGISTER WORD ADDRESSES (byte address / 4)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_WINDOW_LENGTH = 10'h002;
  localparam logic [9:0] REG_SEED0_LO = 10'h004;
  localparam logic [9:0] REG_SEED0_HI = 10'h005;
  localparam logic [9:0] REG_SEED1_LO = 10'h006;
  localparam logic [9:0] REG_SEED1_HI = 10'h007;
  localparam logic [9:0] REG_THRESHOLD = 10'h010;   // 25 words, node order
  localparam logic [9:0] REG_HEADERS = 10'h040;
  localparam logic [9:0] REG_WINDOWS = 10'h041;
  localparam logic [9:0] REG_STATUS = 10'h042;
  localparam logic [9:0] REG_SLICE_BASE = 10'h080;  // 8 words per slice
  localparam logic [9:0] REG_WALKS = 10'h0C0;
  localparam logic [9:0] REG_WALK_OVERRUNS = 10'h0C1;
  localparam logic [9:0] REG_HEAVY_OVERFLOWS = 10'h0C2;
  localparam logic [9:0] REG_RECORDS = 10'h0C3;

  // REGISTER RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h4844_0A00;
  localparam logic [31:0] WINDOW_LENGTH_RESET = 32'h0010_0000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;
  localparam logic [63:0] SEED0_RESET = 64'h7F4A_7C15_9E37_79B9;
  localparam logic [63:0] SEED1_RESET = 64'hC2B2_AE35_85EB_CA6B;

  // LATTICE
  // Walk order: descending s+d, then descending s. Levels 0..4 are /0, /8, /16, /24, /32.
  localparam logic [2:0] NODE_SRC_LEVEL [0:NODES] = '{
    3'd4, 3'd4, 3'd3, 3'd4,
    3'd3, 3'd2, 3'd4, 3'd3,
    3'd2, 3'd1, 3'd4, 3'd3,
    3'd2, 3'd1, 3'd0, 3'd3,
    3'd2, 3'd1, 3'd0, 3'd2,
    3'd1, 3'd0, 3'd1, 3'd0,
    3'd0
  };
  localparam logic [2:0] NODE_DST_LEVEL [0:NODES] = '{
    3'd4, 3'd3, 3'd4, 3'd2,
    3'd3, 3'd4, 3'd1, 3'd2,
    3'd3, 3'd4, 3'd0, 3'd1,
    3'd2, 3'd3, 3'd4, 3'd0,
    3'd1, 3'd2, 3'd3, 3'd0,
    3'd1, 3'd2, 3'd0, 3'd1,
    3'd0
  };

  function automatic logic [31:0] prefix_mask(input logic [2:0] level);
    logic [31:0] mask;
    case (level)
      3'd0: mask = 32'h0000_0000;
      3'd1: mask = 32'hFF00_0000;
      3'd2: mask = 32'hFFFF_0000;
      3'd3: mask = 32'hFFFF_FF00;
      default: mask = 32'hFFFF_FFFF;
    endcase
    return mask;
  endfunction

  // Node index of a level pair; 25 when the pair is not a node.
  function automatic logic [4:0] node_of_levels(input logic [2:0] src_level, input logic [2:0] dst_level);
    logic [4:0] node;
    node = 5'd25;
    for (int i = 0; i <= NODES; i++) begin
      if (NODE_SRC_LEVEL[i] == src_level && NODE_DST_LEVEL[i] == dst_level) begin
        node = 5'(i);
      end
    end
    return node;
  endfunction

  // HASH
  // The rotate-XOR step sends every key bit to three places whose byte offsets differ, so the
  // byte fold spreads it over all eight index bits. Keccak's chi step then makes the index
  // nonlinear in the key for a given seed.
  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [INDEX_BITS-1:0] hash_index(input logic [63:0] key, input logic [63:0] seed);
    logic [63:0] mixed;
    logic [63:0] spread;
    logic [63:0] chi;
    logic [7:0] folded;
    mixed = key ^ seed;
    spread = mixed ^ rotate_left(mixed, 19) ^ rotate_left(mixed, 46);
    chi = spread ^ (~rotate_left(spread, 1) & rotate_left(spread, 2));
    folded = 8'd0;
    for (int b = 0; b < 8; b++) begin
      folded = folded ^ chi[8*b +: 8];
    end
    return folded;
  endfunction

endpackage
