// The ray core chains the stepper, hash encoder, MLP and compositor behind credit links to the top.
// Every port is registered at the boundary. Rays and load beats arrive as 64-bit halves into receive
// buffers of eight transfers, and each transfer that leaves a buffer returns one credit. Pixels leave
// through a sender that holds eight credits.
module rme_core
  import rme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ray_valid,
  input  logic [LINK_W-1:0]       ray_data,
  input  logic                    ray_half,
  input  logic [TAG_W-1:0]        ray_tag,
  input  logic                    ray_model,
  output logic                    ray_credit,

  input  logic                    load_valid,
  input  logic [LINK_W-1:0]       load_data,
  input  logic [LOAD_ADDR_W-1:0]  load_addr,
  output logic                    load_credit,

  output logic                    pix_valid,
  output logic [63:0]             pix_data,
  output logic [TAG_W-1:0]        pix_tag,
  output logic                    pix_model,
  input  logic                    pix_credit,

  input  logic [3:0]              cfg_step_shift,
  input  logic                    cfg_occ_clear,

  output logic                    stat_ready,
  output logic                    stat_idle,
  output logic                    stat_sample,
  output logic                    stat_drop,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [CORE_CHAINS-1:0]  scan_in,
  output logic [CORE_CHAINS-1:0]  scan_out
);

  localparam int RAY_ENTRY_W = LINK_W + 1 + TAG_W + 1;
  localparam int LOAD_ENTRY_W = LINK_W + LOAD_ADDR_W;

  // unit resets
  localparam int RST_LINK = 0;
  localparam int RST_STEPPER = 1;
  localparam int RST_ENCODER = 2;
  localparam int RST_MLP = 3;
  localparam int RST_COMPOSITOR = 4;
  localparam int RST_LOADER = 5;

  logic [5:0] unit_rst;
  logic       tree_ready;
  logic       link_rst;

  // boundary input registers
  logic                   ray_valid_q;
  logic [LINK_W-1:0]      ray_data_q;
  logic                   ray_half_q;
  logic [TAG_W-1:0]       ray_tag_q;
  logic                   ray_model_q;
  logic                   load_valid_q;
  logic [LINK_W-1:0]      load_data_q;
  logic [LOAD_ADDR_W-1:0] load_addr_q;
  logic                   pix_credit_q;
  logic [3:0]             step_shift_q;
  logic                   occ_clear_q;

  // ray buffer
  logic [RAY_ENTRY_W-1:0] ray_head;
  logic [RAY_ENTRY_W-1:0] ray_head_next;
  logic [3:0]             ray_count;
  logic                   ray_pair_valid;
  logic                   ray_misaligned;
  logic                   ray_accept;
  logic                   ray_rx_idle;
  ray_t                   ray_joined;

  // load buffer
  logic [LOAD_ENTRY_W-1:0] load_head;
  logic [3:0]              load_count;
  logic                    load_pop;
  logic                    load_rx_idle;
  logic [LOAD_ENTRY_W-1:0] unused_load_next;

  // load writes
  logic          tbl_we;
  logic [2:0]    tbl_bank;
  logic [7:0]    tbl_addr;
  logic [127:0]  tbl_wdata;
  logic          occ_we;
  logic [7:0]    occ_addr;
  logic [127:0]  occ_wdata;
  logic          wgt_we;
  logic [5:0]    wgt_addr;
  logic          wgt_sram;
  logic [255:0]  wgt_wdata;

  // sample stream
  logic          step_ready;
  logic          sample_valid;
  logic          sample_ready;
  sample_t       sample;
  logic          encoded_valid;
  logic          encoded_ready;
  encoded_t      encoded;
  logic          shaded_valid;
  logic          shaded_ready;
  shaded_t       shaded;

  // compositor outputs
  logic              comp_pix_valid;
  logic              comp_pix_ready;
  logic [63:0]       comp_pix_data;
  logic [TAG_W-1:0]  comp_pix_tag;
  logic              comp_pix_model;
  logic              stop_valid;
  logic [SLOT_W-1:0] stop_slot;
  logic              retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic              comp_sample;
  logic              comp_drop;

  // unit idles
  logic stepper_idle;
  logic encoder_idle;
  logic mlp_idle;
  logic compositor_idle;
  logic loader_idle;
  logic tx_idle;

  // reset tree
  rme_core_reset #(.UNITS(6)) u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .unit_rst(unit_rst),
    .ready   (tree_ready)
  );

  assign link_rst = unit_rst[RST_LINK];

  // boundary inputs
  always_ff @(posedge clk) begin
    if (link_rst) begin
      ray_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
      pix_credit_q <= 1'b0;
      step_shift_q <= '0;
      occ_clear_q <= 1'b0;
    end else begin
      ray_valid_q <= ray_valid;
      load_valid_q <= load_valid;
      pix_credit_q <= pix_credit;
      step_shift_q <= cfg_step_shift;
      occ_clear_q <= cfg_occ_clear;
    end
  end

  always_ff @(posedge clk) begin
    ray_data_q <= ray_data;
    ray_half_q <= ray_half;
    ray_tag_q <= ray_tag;
    ray_model_q <= ray_model;
    load_data_q <= load_data;
    load_addr_q <= load_addr;
  end

  // A ray leaves the buffer as a pair with half 0 at the head. A stray second half is discarded.
  rme_link_rx #(.WIDTH(RAY_ENTRY_W)) u_ray_rx (
    .clk      (clk),
    .rst      (link_rst),
    .scan_en  (scan_en),
    .in_valid (ray_valid_q),
    .in_data  ({ray_model_q, ray_tag_q, ray_half_q, ray_data_q}),
    .head     (ray_head),
    .head_next(ray_head_next),
    .count    (ray_count),
    .pop      (ray_misaligned),
    .pop_pair (ray_accept),
    .credit   (ray_credit),
    .idle     (ray_rx_idle)
  );

  assign ray_misaligned = (ray_count != 4'd0) && ray_head[LINK_W];
  assign ray_pair_valid = (ray_count >= 4'd2) && !ray_head[LINK_W] && ray_head_next[LINK_W];
  assign ray_accept = ray_pair_valid && step_ready;
  assign ray_joined = ray_t'({ray_head_next[LINK_W-1:0], ray_head[LINK_W-1:0]});

  // load buffer, drained one transfer a cycle
  rme_link_rx #(.WIDTH(LOAD_ENTRY_W)) u_load_rx (
    .clk      (clk),
    .rst      (link_rst),
    .scan_en  (scan_en),
    .in_valid (load_valid_q),
    .in_data  ({load_addr_q, load_data_q}),
    .head     (load_head),
    .head_next(unused_load_next),
    .count    (load_count),
    .pop      (load_pop),
    .pop_pair (1'b0),
    .credit   (load_credit),
    .idle     (load_rx_idle)
  );

  assign load_pop = (load_count != 4'd0);

  rme_load_writer u_load_writer (
    .clk      (clk),
    .rst      (unit_rst[RST_LOADER]),
    .scan_en  (scan_en),
    .in_valid (load_pop),
    .in_data  (load_head[LINK_W-1:0]),
    .in_addr  (load_head[LINK_W +: LOAD_ADDR_W]),
    .tbl_we   (tbl_we),
    .tbl_bank (tbl_bank),
    .tbl_addr (tbl_addr),
    .tbl_wdata(tbl_wdata),
    .occ_we   (occ_we),
    .occ_addr (occ_addr),
    .occ_wdata(occ_wdata),
    .wgt_we   (wgt_we),
    .wgt_addr (wgt_addr),
    .wgt_sram (wgt_sram),
    .wgt_wdata(wgt_wdata),
    .idle     (loader_idle)
  );

  // units
  rme_stepper u_stepper (
    .clk           (clk),
    .rst           (unit_rst[RST_STEPPER]),
    .scan_en       (scan_en),
    .ray_valid     (ray_pair_valid),
    .ray_ready     (step_ready),
    .ray           (ray_joined),
    .ray_tag       (ray_head[LINK_W+1 +: TAG_W]),
    .ray_model     (ray_head[RAY_ENTRY_W-1]),
    .cfg_step_shift(step_shift_q),
    .occ_we        (occ_we),
    .occ_addr      (occ_addr),
    .occ_wdata     (occ_wdata),
    .occ_clear     (occ_clear_q),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample        (sample),
    .stop_valid    (stop_valid),
    .stop_slot     (stop_slot),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .idle          (stepper_idle)
  );

  rme_encoder u_encoder (
    .clk      (clk),
    .rst      (unit_rst[RST_ENCODER]),
    .scan_en  (scan_en),
    .in_valid (sample_valid),
    .in_ready (sample_ready),
    .in       (sample),
    .out_valid(encoded_valid),
    .out_ready(encoded_ready),
    .out      (encoded),
    .tbl_we   (tbl_we),
    .tbl_bank (tbl_bank),
    .tbl_addr (tbl_addr),
    .tbl_wdata(tbl_wdata),
    .idle     (encoder_idle)
  );

  rme_mlp u_mlp (
    .clk      (clk),
    .rst      (unit_rst[RST_MLP]),
    .scan_en  (scan_en),
    .in_valid (encoded_valid),
    .in_ready (encoded_ready),
    .in       (encoded),
    .out_valid(shaded_valid),
    .out_ready(shaded_ready),
    .out      (shaded),
    .wgt_we   (wgt_we),
    .wgt_addr (wgt_addr),
    .wgt_sram (wgt_sram),
    .wgt_wdata(wgt_wdata),
    .idle     (mlp_idle)
  );

  rme_compositor u_compositor (
    .clk         (clk),
    .rst         (unit_rst[RST_COMPOSITOR]),
    .scan_en     (scan_en),
    .in_valid    (shaded_valid),
    .in_ready    (shaded_ready),
    .in          (shaded),
    .pix_valid   (comp_pix_valid),
    .pix_ready   (comp_pix_ready),
    .pix_data    (comp_pix_data),
    .pix_tag     (comp_pix_tag),
    .pix_model   (comp_pix_model),
    .stop_valid  (stop_valid),
    .stop_slot   (stop_slot),
    .retire_valid(retire_valid),
    .retire_slot (retire_slot),
    .stat_sample (comp_sample),
    .stat_drop   (comp_drop),
    .idle        (compositor_idle)
  );

  // pixel sender
  rme_link_tx u_pix_tx (
    .clk      (clk),
    .rst      (link_rst),
    .in_valid (comp_pix_valid),
    .in_ready (comp_pix_ready),
    .in_data  (comp_pix_data),
    .in_tag   (comp_pix_tag),
    .in_model (comp_pix_model),
    .out_valid(pix_valid),
    .out_data (pix_data),
    .out_tag  (pix_tag),
    .out_model(pix_model),
    .credit   (pix_credit_q),
    .idle     (tx_idle)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (link_rst) begin
      stat_ready <= 1'b0;
      stat_idle <= 1'b0;
      stat_sample <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_ready <= tree_ready;
      stat_idle <= stepper_idle && encoder_idle && mlp_idle && compositor_idle && loader_idle && tx_idle
                && ray_rx_idle && load_rx_idle && !ray_valid_q && !load_valid_q;
      stat_sample <= comp_sample;
      stat_drop <= comp_drop;
    end
  end

  // the chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

endmodule
