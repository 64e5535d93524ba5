// Shared sizes, codes and bundles of the multisample load-store unit
package mslsu_pkg;

  // Sizing
  localparam int LANES = 8;
  localparam int SLOTS = 8;
  localparam int LINE_BITS = 256;
  localparam int LINE_ADDR_BITS = 35;
  localparam int WORD_ADDR_BITS = 38;
  localparam int TAG_BITS = 28;
  localparam int SET_BITS = 7;
  localparam int WAYS = 4;
  localparam int DESCRIPTORS = 8;
  localparam int ROB_ENTRIES = 64;
  localparam int SDQ_ENTRIES = 64;
  localparam int L1Q_ENTRIES = 8;
  localparam int WB_ENTRIES = 4;

  // Request operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  // Texel formats
  localparam logic [2:0] FMT_RGBA8_UNORM = 3'd0;
  localparam logic [2:0] FMT_RGBA8_SNORM = 3'd1;
  localparam logic [2:0] FMT_RGB10A2 = 3'd2;
  localparam logic [2:0] FMT_RG16F = 3'd3;
  localparam logic [2:0] FMT_R11G11B10F = 3'd4;
  localparam logic [2:0] FMT_R32 = 3'd5;

  // Image descriptor, as held in the table
  typedef struct packed {
    logic [2:0] format;
    logic [1:0] samples_log2;
    logic [1:0] fragments_log2;
    logic [15:0] width;
    logic [15:0] height;
    logic [10:0] layers;
    logic [13:0] groups_per_row;
    logic [27:0] groups_per_layer;
    logic [LINE_ADDR_BITS-1:0] mask_base;
    logic [LINE_ADDR_BITS-1:0] data_base;
    logic [LINE_ADDR_BITS-1:0] plane_pitch;
    logic [31:0] clear_texel;
  } desc_t;

  // Beat fields that ride from F2 to A6 without use by the mask pipeline
  typedef struct packed {
    logic [1:0] op;
    logic [2:0] desc;
    logic [11:0] tag;
    logic [LANES-1:0] beat_lanes;
    logic first_tile;
    logic last_tile;
    logic [5:0] sdq_index;
    logic [LINE_ADDR_BITS-1:0] texel_base;
  } beat_info_t;

  // One lane as the mask pipeline sees it
  typedef struct packed {
    logic valid;
    logic [2:0] pixel;
    logic [2:0] sample;
  } lane_req_t;

  // One lane after sample resolve and mask rewrite
  typedef struct packed {
    logic valid;
    logic cleared;
    logic [2:0] pixel;
    logic [2:0] fragment;
  } lane_res_t;

endpackage
