// Register map, pixel selections and random numbers of the top-level testbench
package rme_tb_pkg;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_MODEL = 12'h00C;
  localparam logic [11:0] ADDR_LOAD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_LOAD_ADDR = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_RAY_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PIXEL_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SAMPLES = 12'h040;
  localparam logic [11:0] ADDR_DROPS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h524D4501;

  // writable bits of CTRL, STEP, MODEL, LOAD_TARGET and LOAD_ADDR, by word address
  localparam logic [31:0] WRITE_MASK [1:5] = '{32'h1, 32'hF, 32'h1, 32'h3, 32'h1FFF};

  // STATUS bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_PAUSED = 3;

  // load targets and beat counts
  localparam int TARGET_HASH = 0;
  localparam int TARGET_OCC = 1;
  localparam int TARGET_WEIGHT = 2;
  localparam int TARGET_DISCARD = 3;
  localparam int HASH_BEATS = 2048;
  localparam int OCC_BEATS = 256;
  localparam int WEIGHT_BEATS = 128;
  localparam int MODEL_BEATS = 64;

  // sources of load beats
  localparam int SOURCE_HASH = 0;
  localparam int SOURCE_OCC = 1;
  localparam int SOURCE_WEIGHT = 2;
  localparam int SOURCE_OCC2 = 3;
  localparam int SOURCE_NOISE = 4;

  // what a pixel is compared with
  localparam logic [2:0] EXPECT_MODEL0 = 3'd0;
  localparam logic [2:0] EXPECT_MODEL1 = 3'd1;
  localparam logic [2:0] EXPECT_SECOND0 = 3'd2;
  localparam logic [2:0] EXPECT_SECOND1 = 3'd3;
  localparam logic [2:0] EXPECT_SWAP = 3'd4;
  localparam logic [2:0] EXPECT_INDEX = 3'd7;

  // pix_ready patterns
  localparam int PIX_ALWAYS = 0;
  localparam int PIX_RANDOM = 1;
  localparam int PIX_HOLD = 2;
  localparam int PIX_FIRST = 3;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] s;
    s = (state == 32'h0) ? 32'h1234_5679 : state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [31:0] text_hash(input string text);
    logic [31:0] h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++) begin
      h = (h ^ {24'h0, text[i]}) * 32'h0100_0193;
    end
    return h;
  endfunction

endpackage
