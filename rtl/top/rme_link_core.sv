// The top's side of the links to one core: a register stage on every signal
// in both directions (two for the far row), and the pixel receive buffer
module rme_link_core #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // top side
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
  input  logic [3:0]  step_shift,
  input  logic        occ_clear,
  input  logic        rst_n_in,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic [8:0]  pix_tag,
  output logic        pix_model,
  input  logic        pix_take,
  output logic        stat_ready,
  output logic        stat_sample,
  output logic        stat_drop,
  // core side
  output logic        core_ray_valid,
  output logic [63:0] core_ray_data,
  output logic        core_ray_half,
  output logic [8:0]  core_ray_tag,
  output logic        core_ray_model,
  input  logic        core_ray_credit,
  output logic        core_load_valid,
  output logic [63:0] core_load_data,
  output logic [15:0] core_load_addr,
  input  logic        core_load_credit,
  input  logic        core_pix_valid,
  input  logic [63:0] core_pix_data,
  input  logic [8:0]  core_pix_tag,
  input  logic        core_pix_model,
  output logic        core_pix_credit,
  output logic [3:0]  core_step_shift,
  output logic        core_occ_clear,
  output logic        core_rst_n,
  input  logic        core_stat_ready,
  input  logic        core_stat_sample,
  input  logic        core_stat_drop
);

  // The link's own copy of the reset, one cycle later, stands beside its
  // stages: one register drives all four links, some 500 um apart, and that
  // reset path missed setup by 57 ps at SS after global routing. Nothing
  // crosses a link in the first cycle after the top's reset ends, since
  // dispatch and loads wait for the cores' ready bits.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // toward the core; rst_n travels as payload so that the stages never block it
  logic pix_credit;

  rme_link_pipe #(
    .VALID_W(4),
    .DATA_W (160),
    .STAGES (STAGES)
  ) u_out (
    .clk      (clk),
    .rst      (rst_q),
    .valid_in ({ray_valid, load_valid, occ_clear, pix_credit}),
    .data_in  ({ray_data, ray_half, ray_tag, ray_model, load_data, load_addr, step_shift, rst_n_in}),
    .valid_out({core_ray_valid, core_load_valid, core_occ_clear, core_pix_credit}),
    .data_out ({core_ray_data, core_ray_half, core_ray_tag, core_ray_model, core_load_data, core_load_addr,
                core_step_shift, core_rst_n})
  );

  // from the core; stat_ready is payload, since the reset control must see it
  // fall while the top is held in reset
  logic        rx_valid;
  logic [63:0] rx_data;
  logic [8:0]  rx_tag;
  logic        rx_model;

  rme_link_pipe #(
    .VALID_W(5),
    .DATA_W (75),
    .STAGES (STAGES)
  ) u_in (
    .clk      (clk),
    .rst      (rst_q),
    .valid_in ({core_ray_credit, core_load_credit, core_stat_sample, core_stat_drop, core_pix_valid}),
    .data_in  ({core_stat_ready, core_pix_data, core_pix_tag, core_pix_model}),
    .valid_out({ray_credit, load_credit, stat_sample, stat_drop, rx_valid}),
    .data_out ({stat_ready, rx_data, rx_tag, rx_model})
  );

  rme_link_pix_rx u_pix_rx (
    .clk      (clk),
    .rst      (rst_q),
    .scan_en  (scan_en),
    .in_valid (rx_valid),
    .in_data  ({rx_model, rx_tag, rx_data}),
    .out_valid(pix_valid),
    .out_data ({pix_model, pix_tag, pix_data}),
    .out_take (pix_take),
    .credit   (pix_credit)
  );

endmodule
