// Shared sizes, field positions and stream types
package rme_pkg;

  // core count, lanes and sample period
  localparam int CORES = 4;
  localparam int LANES = 48;
  localparam int SAMPLE_CYCLES = 768 / LANES;
  localparam int LAYER1_LANES = 640 / SAMPLE_CYCLES;
  localparam int LAYER2_LANES = 128 / SAMPLE_CYCLES;

  // rays and tags
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int TAG_W = 9;
  localparam int PIXEL_W = 24;

  // links between the top and a core
  localparam int LINK_W = 64;
  localparam int LINK_DEPTH = 8;
  localparam int LOAD_ADDR_W = 16;

  // scan chains
  localparam int CORE_CHAINS = 4;
  localparam int TOP_OWN_CHAINS = 4;
  localparam int TOP_CHAINS = CORES * CORE_CHAINS + TOP_OWN_CHAINS;

  // hash encoder
  localparam int LEVELS = 8;
  localparam int FEATURES = 2 * LEVELS;
  localparam int BANKS = 8;
  localparam int PORTS = 4;
  localparam int HASH_PRIME_Y = 433;
  localparam int HASH_PRIME_Z = 405;

  // MLP
  localparam int INPUTS = 20;
  localparam int HIDDEN = 32;
  localparam int OUTPUTS = 4;
  localparam int CONST_INPUT = 127;

  // compositor
  localparam int T_ONE = 65535;
  localparam int T_RETIRE = 256;

  // model-load targets
  localparam logic [1:0] TARGET_HASH = 2'd0;
  localparam logic [1:0] TARGET_OCC = 2'd1;
  localparam logic [1:0] TARGET_WEIGHT = 2'd2;

  // ray descriptor fields
  typedef struct packed {
    logic [7:0] flags;
    logic [PIXEL_W-1:0] pixel;
    logic signed [15:0] dir_z;
    logic signed [15:0] dir_y;
    logic signed [15:0] dir_x;
    logic [15:0] pos_z;
    logic [15:0] pos_y;
    logic [15:0] pos_x;
  } ray_t;

  // stepper to encoder; a marker carries no position
  typedef struct packed {
    logic marker;
    logic [SLOT_W-1:0] slot;
    logic model;
    logic [TAG_W-1:0] tag;
    logic [PIXEL_W-1:0] pixel;
    logic [15:0] pos_x;
    logic [15:0] pos_y;
    logic [15:0] pos_z;
    logic signed [7:0] dir_x;
    logic signed [7:0] dir_y;
    logic signed [7:0] dir_z;
  } sample_t;

  // encoder to MLP
  typedef struct packed {
    logic marker;
    logic [SLOT_W-1:0] slot;
    logic model;
    logic [TAG_W-1:0] tag;
    logic [PIXEL_W-1:0] pixel;
    logic [FEATURES-1:0][7:0] feature;
    logic signed [7:0] dir_x;
    logic signed [7:0] dir_y;
    logic signed [7:0] dir_z;
  } encoded_t;

  // MLP to compositor
  typedef struct packed {
    logic marker;
    logic [SLOT_W-1:0] slot;
    logic model;
    logic [TAG_W-1:0] tag;
    logic [PIXEL_W-1:0] pixel;
    logic [7:0] density;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
  } shaded_t;

endpackage
