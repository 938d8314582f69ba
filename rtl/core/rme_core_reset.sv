// Core reset tree: three register stages from the core pin to one active-high reset per unit
module rme_core_reset #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] unit_rst,
  output logic             ready
);

  logic       entry_rst;
  logic [1:0] branch_rst;

  // entry, branch and leaf stages
  always_ff @(posedge clk) begin
    entry_rst <= !rst_n;
    branch_rst <= {2{entry_rst}};
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_leaf
    always_ff @(posedge clk) begin
      unit_rst[u] <= branch_rst[u % 2];
    end
  end

  // out of reset once every leaf has been released
  always_ff @(posedge clk) begin
    if (|unit_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
