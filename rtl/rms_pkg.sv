// Pocono-RMS parameters
package rms_pkg;

  // engine size
  localparam int MAC_LANES      = 16;
  localparam int TILES          = 8;
  localparam int SLOT_CYCLES    = 60;
  localparam int MAC_CYCLES     = 56;
  localparam int SLICES         = 20;
  localparam int SLICE_FIRST    = 24;

  // pixel and stream widths
  localparam int PIXEL_BITS     = 12;
  localparam int SLICE_BITS     = 72;
  localparam int WEIGHT_BITS    = 128;
  localparam int QUAD_BITS      = 96;

  // register file
  localparam int RF_ENTRIES     = 16;
  localparam int RF_BITS        = 64;

  // tile schedule
  localparam int LANE_GROUPS    = 4;
  localparam int QUAD_CYCLE     = 24;

  // parameter words
  localparam int PARAM_FIRST    = 56;
  localparam int PARAM_WORDS    = 14;

  // line store
  localparam int LINE_MACROS    = 5;
  localparam int LINE_WORDS     = 2048;
  localparam int LINE_SPACE     = 10240;
  localparam int MAX_WIDTH      = 6144;
  localparam int PAGE_WORDS     = 64;
  localparam int MAP_ROWS       = 7;
  localparam int MAP_PAGES      = 32;
  localparam int FRESH_ROWS     = 5;

  // top datapath
  localparam int SLICE_LAST     = SLICE_FIRST + SLICES - 1;
  localparam int WORD_BITS      = 39;
  localparam int WINDOW_ROWS    = 6;
  localparam int WINDOW_WORDS   = 8;
  localparam int SPINE_COPIES   = 4;
  localparam int SKID_DEPTH     = 4;
  localparam int STAGE_DEPTH    = 52;
  localparam int OUTPUT_DEPTH   = 16;
  localparam int OUTPUT_STALL   = 8;
  localparam int TAG_DEPTH      = 8;

  // configuration ring
  localparam logic [3:0] RING_NODE_ID = 4'd5;
  localparam logic [23:0] CHIP_NAME     = 24'h524D53;
  localparam logic [7:0]  CHIP_REVISION = 8'h21;
  localparam logic [31:0] CHIP_ID       = {CHIP_NAME, CHIP_REVISION};

endpackage
