package rop_pkg;

  // channel slices per blend datapath
  parameter int BLEND_SLICES = 2;
  localparam int BLEND_II = (3 + BLEND_SLICES - 1) / BLEND_SLICES;
  localparam int BLEND_LATENCY = (BLEND_II > 1) ? 20 + BLEND_II : 20;

  // fragment beat
  localparam int FRAG_W = 128;
  localparam int FRAG_COLOR0_LSB = 0;
  localparam int FRAG_COLOR1_LSB = 32;
  localparam int FRAG_COV0_LSB = 64;
  localparam int FRAG_COV1_LSB = 72;
  localparam int FRAG_MODE_LSB = 80;
  localparam int FRAG_XP_LSB = 84;
  localparam int FRAG_Y_LSB = 97;
  localparam int KILL_W = 16;

  // screen and tile coordinates
  localparam int XP_W = 13;
  localparam int Y_W = 14;
  localparam int TX_W = 11;
  localparam int TY_W = 12;
  localparam int TILE_W = TX_W + TY_W;

  // partition link beat
  localparam int LINK_W = 103;
  localparam int LINK_COLOR0_LSB = 0;
  localparam int LINK_COLOR1_LSB = 32;
  localparam int LINK_COUNT0_LSB = 64;
  localparam int LINK_COUNT1_LSB = 68;
  localparam int LINK_MODE_LSB = 72;
  localparam int LINK_XQ_LSB = 76;
  localparam int LINK_YR_LSB = 78;
  localparam int LINK_TX_LSB = 80;
  localparam int LINK_TY_LSB = 91;

  typedef struct packed {
    logic [TY_W-1:0] ty;
    logic [TX_W-1:0] tx;
    logic [1:0] yr;
    logic [1:0] xq;
    logic [3:0] mode;
    logic [3:0] count1;
    logic [3:0] count0;
    logic [31:0] color1;
    logic [31:0] color0;
  } link_beat_t;

  // partition queue and cache
  localparam int QUEUE_DEPTH = 24;
  localparam int LINES = 32;
  localparam int TRACKER_ENTRIES = 16;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_W = 8;

  // AXI master
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W = 2;
  localparam int EVICT_W = 128;

  // partition commands
  localparam logic [1:0] CMD_FLUSH = 2'd1;
  localparam logic [1:0] CMD_INVALIDATE = 2'd2;

  // blend modes
  typedef enum logic [3:0] {
    MODE_NORMAL = 4'd0,
    MODE_MULTIPLY = 4'd1,
    MODE_SCREEN = 4'd2,
    MODE_OVERLAY = 4'd3,
    MODE_DARKEN = 4'd4,
    MODE_LIGHTEN = 4'd5,
    MODE_COLOR_DODGE = 4'd6,
    MODE_COLOR_BURN = 4'd7,
    MODE_HARD_LIGHT = 4'd8,
    MODE_SOFT_LIGHT = 4'd9,
    MODE_DIFFERENCE = 4'd10,
    MODE_EXCLUSION = 4'd11,
    MODE_HUE = 4'd12,
    MODE_SATURATION = 4'd13,
    MODE_COLOR = 4'd14,
    MODE_LUMINOSITY = 4'd15
  } blend_mode_t;

endpackage
