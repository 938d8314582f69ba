// Lowest set bit of a request vector, as a tree of two-way choices
module rme_step_pick #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LOG = $clog2(WIDTH);

  logic [LOG:0][WIDTH-1:0] valid;
  logic [LOG:0][WIDTH-1:0][LOG-1:0] position;

  assign valid[0] = request;
  assign position[0] = '0;

  for (genvar level = 1; level <= LOG; level++) begin : g_level
    for (genvar node = 0; node < WIDTH; node++) begin : g_node
      if (node < (WIDTH >> level)) begin : g_used
        logic low_valid;

        assign low_valid = valid[level-1][2*node];
        assign valid[level][node] = low_valid || valid[level-1][2*node+1];
        assign position[level][node] = low_valid
                                     ? position[level-1][2*node]
                                     : (position[level-1][2*node+1] | LOG'(1 << (level - 1)));
      end else begin : g_spare
        assign valid[level][node] = 1'b0;
        assign position[level][node] = '0;
      end
    end
  end

  assign found = valid[LOG][0];
  assign index = position[LOG][0];

endmodule
