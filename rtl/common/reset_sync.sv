// Reset synchronizer: assertion and release both take STAGES clocks.
// The kit's scan flop has no asynchronous reset, so the pin is sampled like
// any other asynchronous input. In test mode the pin drives the reset
// directly, so that scan controls it.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
