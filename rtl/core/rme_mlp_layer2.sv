// Second MLP layer. Every step multiplies eight hidden values of the previous
// sample with their weights, which wait here a cycle for the hidden values. The
// sums of the steps of one output are accumulated, the output is requantized to
// 0..255 after its last step, and the four outputs of a sample leave together.
module rme_mlp_layer2
  import rme_pkg::*;
#(
  parameter int LANES2 = 8,
  parameter int STEP_W = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // weights and hidden values of one step
  input  logic                        valid,
  input  logic [STEP_W-1:0]           step,
  input  logic [LANES2-1:0][7:0]      weight,
  input  logic [LANES2-1:0][6:0]      hidden,

  // outputs of one sample
  output logic                        result_valid,
  output logic [OUTPUTS-1:0][7:0]     result
);

  localparam int OUTPUT_STEPS = HIDDEN / LANES2;
  localparam int PHASE_W = $clog2(OUTPUT_STEPS);
  localparam int INDEX_W = STEP_W - PHASE_W;
  localparam int GROUP = (LANES2 < 4) ? LANES2 : 4;
  localparam int GROUPS = LANES2 / GROUP;
  localparam int GROUP_W = 16 + $clog2(GROUP);
  // 32 products of at most 2^14 in magnitude
  localparam int ACC_W = 20;

  logic [LANES2-1:0][7:0]          operand;
  logic [GROUPS-1:0][GROUP_W-1:0]  group_sum;
  logic [ACC_W-1:0]                step_total;
  logic                            weight_clk;
  logic [LANES2-1:0][7:0]          weight_q;
  logic [3:0]                      valid_q;
  logic [3:0][STEP_W-1:0]          step_q;
  logic [ACC_W-1:0]                acc_q;
  logic [7:0]                      output_value;
  logic [OUTPUTS-2:0][7:0]         collect_q;
  logic                            output_done;
  logic [INDEX_W-1:0]              output_index;

  // weights wait for the hidden values
  clock_gate u_weight_gate (
    .clk    (clk),
    .enable (valid | rst),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= weight;
  end

  // the hidden values are 0..127
  for (genvar lane = 0; lane < LANES2; lane++) begin : g_operand
    assign operand[lane] = {1'b0, hidden[lane]};
  end

  rme_mlp_dot #(
    .TERMS(LANES2),
    .GROUP(GROUP)
  ) u_dot (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (valid_q[0]),
    .weight   (weight_q),
    .operand  (operand),
    .group_sum(group_sum)
  );

  // step tags for operands, products, group sums and accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    step_q <= {step_q[2:0], step};
  end

  // rest of the adder tree, accumulated over the steps of one output
  always_comb begin
    step_total = (step_q[2][PHASE_W-1:0] == '0) ? '0 : acc_q;
    for (int g = 0; g < GROUPS; g++) begin
      step_total = step_total + ACC_W'($signed(group_sum[g]));
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      acc_q <= step_total;
    end
  end

  // requantization
  always_comb begin
    if (acc_q[ACC_W-1]) begin
      output_value = '0;
    end else if (|acc_q[ACC_W-2:15]) begin
      output_value = '1;
    end else begin
      output_value = acc_q[14:7];
    end
  end

  assign output_done = valid_q[3] & (step_q[3][PHASE_W-1:0] == PHASE_W'(OUTPUT_STEPS - 1));
  assign output_index = step_q[3][STEP_W-1:PHASE_W];

  always_ff @(posedge clk) begin
    for (int n = 0; n < OUTPUTS - 1; n++) begin
      if (output_done & (output_index == INDEX_W'(n))) begin
        collect_q[n] <= output_value;
      end
    end
  end

  assign result_valid = output_done & (output_index == INDEX_W'(OUTPUTS - 1));
  assign result = {output_value, collect_q};

endmodule
