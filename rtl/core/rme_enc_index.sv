// Corner table indices of one level, with the scaled cell indices registered before the eight hashes
module rme_enc_index #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             level_odd,
  input  logic [15:0]      pos_x,
  input  logic [15:0]      pos_y,
  input  logic [15:0]      pos_z,
  output logic             group_valid,
  output logic [7:0][9:0]  group_hash
);

  logic [2:0]  level;
  logic [9:0]  cell_x;
  logic [9:0]  cell_y;
  logic [9:0]  cell_z;
  logic [9:0]  scaled_y;
  logic [9:0]  scaled_z;
  logic [9:0]  base_x_q;
  logic [9:0]  base_y_q;
  logic [9:0]  base_z_q;
  logic [9:0]  next_x;
  logic [9:0]  next_y;
  logic [9:0]  next_z;

  // cell index c = p >> (14 - l)
  assign level = {2'(PORT), level_odd};
  assign cell_x = 10'({2'b00, pos_x} >> (5'd14 - {2'b00, level}));
  assign cell_y = 10'({2'b00, pos_y} >> (5'd14 - {2'b00, level}));
  assign cell_z = 10'({2'b00, pos_z} >> (5'd14 - {2'b00, level}));

  // products by the primes, modulo 1024
  assign scaled_y = 10'(cell_y * 10'(rme_pkg::HASH_PRIME_Y));
  assign scaled_z = 10'(cell_z * 10'(rme_pkg::HASH_PRIME_Z));

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_x_q <= cell_x;
      base_y_q <= scaled_y;
      base_z_q <= scaled_z;
    end
  end

  // corner k = {dz, dy, dx}
  assign next_x = base_x_q + 10'd1;
  assign next_y = base_y_q + 10'(rme_pkg::HASH_PRIME_Y);
  assign next_z = base_z_q + 10'(rme_pkg::HASH_PRIME_Z);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_hash[k] = (k[0] ? next_x : base_x_q) ^ (k[1] ? next_y : base_y_q) ^ (k[2] ? next_z : base_z_q);
    end
  end

endmodule
