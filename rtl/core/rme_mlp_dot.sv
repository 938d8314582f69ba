// Signed 8-bit products summed in groups, with products and group sums registered
module rme_mlp_dot #(
  parameter int TERMS = 20,
  parameter int GROUP = 5,
  localparam int GROUPS = TERMS / GROUP,
  localparam int GROUP_W = 16 + $clog2(GROUP)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic [TERMS-1:0][7:0]          weight,
  input  logic [TERMS-1:0][7:0]          operand,
  output logic [GROUPS-1:0][GROUP_W-1:0] group_sum
);

  logic                              product_clk;
  logic [TERMS-1:0][15:0]            product_d;
  logic [TERMS-1:0][15:0]            product_q;
  logic [GROUPS-1:0][GROUP_W-1:0]    group_d;

  // products
  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      product_d[i] = 16'($signed(weight[i]) * $signed(operand[i]));
    end
  end

  clock_gate u_product_gate (
    .clk    (clk),
    .enable (enable | rst),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product_d;
  end

  // first level of the adder tree
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_d[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        group_d[g] = group_d[g] + GROUP_W'($signed(product_q[g * GROUP + i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_d;
  end

endmodule
