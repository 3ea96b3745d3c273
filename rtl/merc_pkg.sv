// Dunagiri-MERC shared widths and codes
package merc_pkg;

  // host side
  localparam int HOST_ADDR_W = 46;
  localparam int TAG_W = 16;
  localparam int LINE_W = 512;
  localparam int BE_W = 64;
  localparam int SNOOP_ID_W = 4;
  localparam int SNOOPS = 16;
  localparam int RRB_LINES = 128;
  localparam int RRB_INDEX_W = 7;

  // slice and channel
  localparam int SLICES = 4;
  localparam int LINE_ADDR_W = 44;
  localparam int BEAT_W = 288;
  localparam int HALF_W = 256;
  localparam int META_W = 22;
  localparam int CHECK_W = 10;
  localparam int BUFFER_LINES = 64;
  localparam int BUFFER_INDEX_W = 6;

  // dependency matrix depth and its split between the lanes
  localparam int ENTRIES = 20;
  localparam int WR_ENTRIES = 6;
  localparam int RD_ENTRIES = ENTRIES - WR_ENTRIES;

  // scan chains
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

  // macros under BIST
  localparam int SLICE_MACROS = 9;
  localparam int TOP_MACROS = 9;
  localparam int ALL_MACROS = TOP_MACROS + SLICES * SLICE_MACROS;

  // host request opcodes
  localparam logic OP_MEM_RD = 1'b0;
  localparam logic OP_MEM_FLUSH = 1'b1;

  // NDR opcodes
  localparam logic NDR_WRITE = 1'b0;
  localparam logic NDR_FLUSH = 1'b1;

  // BISnp opcodes
  localparam logic BISNP_DATA = 1'b0;
  localparam logic BISNP_INV = 1'b1;

  // slice read-lane opcodes
  localparam logic [1:0] LANE_READ = 2'd0;
  localparam logic [1:0] LANE_FLUSH = 2'd1;
  localparam logic [1:0] LANE_SNOOP = 2'd2;
  localparam logic [1:0] LANE_SNOOP_FLUSH = 2'd3;

endpackage
