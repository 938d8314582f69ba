// First MLP layer. The sample's inputs are held while its steps go by, and every
// step computes UNITS hidden units as 20-term dot products with the weights of
// the step, in groups of five products and then across the groups. The hidden
// values leave three cycles after the weights, requantized to 0..127, with the
// step and bank that say where they are kept.
module rme_mlp_layer1
  import rme_pkg::*;
#(
  parameter int UNITS = 2,
  parameter int STEP_W = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // sample inputs
  input  logic                              load,
  input  logic [FEATURES-1:0][7:0]          feature,
  input  logic [7:0]                        dir_x,
  input  logic [7:0]                        dir_y,
  input  logic [7:0]                        dir_z,

  // weights of one step
  input  logic                              valid,
  input  logic [STEP_W-1:0]                 step,
  input  logic                              bank,
  input  logic [UNITS-1:0][INPUTS-1:0][7:0] weight,

  // hidden values
  output logic                              hidden_valid,
  output logic [STEP_W-1:0]                 hidden_step,
  output logic                              hidden_bank,
  output logic [UNITS-1:0][6:0]             hidden
);

  // 20 products of at most 2^14 in magnitude
  localparam int SUM_W = 20;
  localparam int GROUP = 5;
  localparam int GROUPS = INPUTS / GROUP;
  localparam int GROUP_W = 16 + $clog2(GROUP);

  logic                                       input_clk;
  logic [INPUTS-2:0][7:0]                     input_q;
  logic [INPUTS-1:0][7:0]                     operand;
  logic [UNITS-1:0][GROUPS-1:0][GROUP_W-1:0]  group_sum;
  logic [UNITS-1:0][SUM_W-1:0]                sum_d;
  logic [UNITS-1:0][SUM_W-1:0]                sum;
  logic [2:0]                                 valid_q;
  logic [2:0][STEP_W-1:0]                     step_q;
  logic [2:0]                                 bank_q;

  // sample inputs
  clock_gate u_input_gate (
    .clk    (clk),
    .enable (load | rst),
    .scan_en(scan_en),
    .gclk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q <= {dir_z, dir_y, dir_x, feature};
  end

  assign operand = {8'(CONST_INPUT), input_q};

  // dot products
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    rme_mlp_dot #(
      .TERMS(INPUTS),
      .GROUP(GROUP)
    ) u_dot (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .enable   (valid),
      .weight   (weight[u]),
      .operand  (operand),
      .group_sum(group_sum[u])
    );

    logic [SUM_W-1:0] unit_sum;

    always_comb begin
      unit_sum = '0;
      for (int g = 0; g < GROUPS; g++) begin
        unit_sum = unit_sum + SUM_W'($signed(group_sum[u][g]));
      end
    end

    assign sum_d[u] = unit_sum;
  end

  // second level of the adder tree
  always_ff @(posedge clk) begin
    sum <= sum_d;
  end

  // step tags for products, group sums and sums
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    step_q <= {step_q[1:0], step};
    bank_q <= {bank_q[1:0], bank};
  end

  // ReLU and requantization
  for (genvar u = 0; u < UNITS; u++) begin : g_requant
    assign hidden[u] = sum[u][SUM_W-1] ? 7'd0 : (|sum[u][SUM_W-2:14]) ? 7'd127 : sum[u][13:7];
  end

  assign hidden_valid = valid_q[2];
  assign hidden_step = step_q[2];
  assign hidden_bank = bank_q[2];

endmodule
