// Register stages on one direction of a core link
module rme_link_pipe #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 1,
  parameter int STAGES = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [VALID_W-1:0] valid_in,
  input  logic [DATA_W-1:0]  data_in,
  output logic [VALID_W-1:0] valid_out,
  output logic [DATA_W-1:0]  data_out
);

  logic [STAGES-1:0][VALID_W-1:0] valid_stage;
  logic [STAGES-1:0][DATA_W-1:0]  data_stage;

  // strobes and credits are cleared by reset, payload follows its source
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage[0] <= valid_in;
      for (int i = 1; i < STAGES; i++) begin
        valid_stage[i] <= valid_stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      data_stage[i] <= data_stage[i-1];
    end
  end

  assign valid_out = valid_stage[STAGES-1];
  assign data_out = data_stage[STAGES-1];

endmodule
