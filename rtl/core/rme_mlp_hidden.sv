// Hidden values in two banks. The first layer fills one while the second layer
// reads the previous sample's values from the other. A read picks the group of
// eight values that one step of the second layer multiplies and registers it.
module rme_mlp_hidden
  import rme_pkg::*;
#(
  parameter int UNITS = 2,
  parameter int LANES2 = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // write from the first layer
  input  logic                                  write,
  input  logic                                  write_bank,
  input  logic [$clog2(HIDDEN/UNITS)-1:0]       write_index,
  input  logic [UNITS-1:0][6:0]                 write_data,

  // read for the second layer
  input  logic                                  read,
  input  logic                                  read_bank,
  input  logic [$clog2(HIDDEN/LANES2)-1:0]      read_group,
  output logic [LANES2-1:0][6:0]                operand
);

  localparam int ENTRIES = HIDDEN / UNITS;
  localparam int GROUPS = HIDDEN / LANES2;
  localparam int INDEX_W = $clog2(ENTRIES);

  logic [1:0][ENTRIES-1:0][UNITS-1:0][6:0] value;
  logic [ENTRIES-1:0][UNITS-1:0][6:0]     bank_value;
  logic [LANES2-1:0][6:0]                  operand_d;
  logic                                    operand_clk;

  // banks, one clock gate per entry
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                  entry_clk;
      logic [UNITS-1:0][6:0] entry_q;

      clock_gate u_gate (
        .clk    (clk),
        .enable (rst | (write & (write_bank == 1'(b)) & (write_index == INDEX_W'(e)))),
        .scan_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data;
      end

      assign value[b][e] = entry_q;
    end
  end

  // group select
  assign bank_value = read_bank ? value[1] : value[0];

  for (genvar lane = 0; lane < LANES2; lane++) begin : g_lane
    logic [GROUPS-1:0][6:0] choice;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign choice[g] = bank_value[(g * LANES2 + lane) / UNITS][(g * LANES2 + lane) % UNITS];
    end

    assign operand_d[lane] = choice[read_group];
  end

  clock_gate u_operand_gate (
    .clk    (clk),
    .enable (read | rst),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_d;
  end

endmodule
