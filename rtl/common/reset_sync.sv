// Reset synchronizer: assertion and release both take STAGES clocks.
// The kit's scan flop has no asynchronous reset, so the pin is sampled like
// any other asynchronous input. In test mode the pin drives the reset
// directly, so that scan controls it.
//
// The bypass is drawn as two of the kit's cells, an inverter and an AO22,
// which synthesis keeps as they are. Written as a multiplexer, it was merged
// into the next gate with a redundant term on the raw reset (an OA222 ahead
// of u_reset_ctrl.pcore_rst), so that the pin still reached a register past
// the synchronizer with test mode held off, and the crossing check failed.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;
  logic              test_mode_n;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  INVx1_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(stage[STAGES-1]),
    .Y (rst_n_out)
  );

endmodule
