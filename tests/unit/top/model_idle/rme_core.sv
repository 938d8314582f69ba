// Idle stand-in for rme_core in the four-state reset test: a three-stage
// reset tree drives stat_ready, every other output stays at its idle value
module rme_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ray_valid,
  input  logic [63:0] ray_data,
  input  logic        ray_half,
  input  logic [8:0]  ray_tag,
  input  logic        ray_model,
  output logic        ray_credit,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic [15:0] load_addr,
  output logic        load_credit,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic [8:0]  pix_tag,
  output logic        pix_model,
  input  logic        pix_credit,
  input  logic [3:0]  cfg_step_shift,
  input  logic        cfg_occ_clear,
  output logic        stat_ready,
  output logic        stat_idle,
  output logic        stat_sample,
  output logic        stat_drop,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [2:0] tree;

  always_ff @(posedge clk) begin
    tree <= {tree[1:0], rst_n};
    stat_ready <= tree[2];
  end

  assign ray_credit = 1'b0;
  assign load_credit = 1'b0;
  assign pix_valid = 1'b0;
  assign pix_data = '0;
  assign pix_tag = '0;
  assign pix_model = 1'b0;
  assign stat_idle = 1'b1;
  assign stat_sample = 1'b0;
  assign stat_drop = 1'b0;
  assign scan_out = '0;

endmodule
