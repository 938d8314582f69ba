// The load writer joins the two halves of a beat and turns its index into a table, occupancy or
// weight write. Weight rows are 256 bits wide, so an even quarter is held until the odd quarter of the
// same half arrives and both are written together.
module rme_load_writer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic [15:0]   in_addr,

  output logic          tbl_we,
  output logic [2:0]    tbl_bank,
  output logic [7:0]    tbl_addr,
  output logic [127:0]  tbl_wdata,

  output logic          occ_we,
  output logic [7:0]    occ_addr,
  output logic [127:0]  occ_wdata,

  output logic          wgt_we,
  output logic [5:0]    wgt_addr,
  output logic          wgt_sram,
  output logic [255:0]  wgt_wdata,

  output logic          idle
);

  import rme_pkg::TARGET_HASH;
  import rme_pkg::TARGET_OCC;
  import rme_pkg::TARGET_WEIGHT;

  logic [1:0]   target;
  logic [12:0]  beat;
  logic         upper_half;
  logic         low_load;
  logic         beat_load;
  logic         even_load;
  logic         hash_beat;
  logic         occ_beat;
  logic         weight_beat;
  logic [5:0]   weight_key;
  logic         held_valid;
  logic [5:0]   held_key;
  logic [63:0]  low_half;
  logic [127:0] beat_data;
  logic [127:0] held_data;
  logic         half_pending;
  logic         low_clk;
  logic         beat_clk;
  logic         held_clk;

  // address fields {target, beat, half}
  assign target = in_addr[15:14];
  assign beat = in_addr[13:1];
  assign upper_half = in_addr[0];

  assign hash_beat = (target == TARGET_HASH) && (beat[12:11] == 2'b00);
  assign occ_beat = (target == TARGET_OCC) && (beat[12:8] == 5'd0);
  assign weight_beat = (target == TARGET_WEIGHT) && (beat[12:7] == 6'd0);

  // weight rows are keyed by {model, k, quarter[1]}
  assign weight_key = {beat[6:2], beat[1]};

  assign low_load = in_valid && !upper_half;
  assign beat_load = in_valid && upper_half;
  assign even_load = beat_load && weight_beat && !beat[0];

  // data registers
  clock_gate u_low_gate (
    .clk    (clk),
    .enable (low_load || rst),
    .scan_en(scan_en),
    .gclk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= in_data;
  end

  clock_gate u_beat_gate (
    .clk    (clk),
    .enable (beat_load || rst),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {in_data, low_half};
  end

  clock_gate u_held_gate (
    .clk    (clk),
    .enable (even_load || rst),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= {in_data, low_half};
  end

  // write strobes and addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_we <= 1'b0;
      tbl_bank <= '0;
      tbl_addr <= '0;
      occ_we <= 1'b0;
      occ_addr <= '0;
      wgt_we <= 1'b0;
      wgt_addr <= '0;
      wgt_sram <= 1'b0;
      held_valid <= 1'b0;
      held_key <= '0;
      half_pending <= 1'b0;
    end else begin
      tbl_we <= beat_load && hash_beat;
      occ_we <= beat_load && occ_beat;
      wgt_we <= beat_load && weight_beat && beat[0] && held_valid && (held_key == weight_key);
      if (beat_load) begin
        tbl_bank <= beat[10:8];
        tbl_addr <= beat[7:0];
        occ_addr <= beat[7:0];
        wgt_addr <= {1'b0, beat[6:2]};
        wgt_sram <= beat[1];
      end

      if (even_load) begin
        held_valid <= 1'b1;
        held_key <= weight_key;
      end else if (beat_load && weight_beat) begin
        held_valid <= 1'b0;
      end

      if (in_valid) begin
        half_pending <= !upper_half;
      end
    end
  end

  assign tbl_wdata = beat_data;
  assign occ_wdata = beat_data;
  assign wgt_wdata = {beat_data, held_data};

  assign idle = !tbl_we && !occ_we && !wgt_we && !half_pending;

endmodule
