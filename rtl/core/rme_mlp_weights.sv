// Weight store of the MLP, two 64x256 SRAMs read together as one 512-bit word.
// A weight write takes the macros for its cycle, and the caller holds its read
// back that cycle. The read word is registered at the lanes, the first-layer
// and second-layer bytes under separate clock gates. Bytes 48 to 63 are unused
// and not registered.
module rme_mlp_weights
  import rme_pkg::*;
#(
  parameter int UNITS = 2,
  parameter int LANES2 = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // read request
  input  logic                              read,
  input  logic [5:0]                        read_addr,

  // weight write
  input  logic                              wgt_we,
  input  logic [5:0]                        wgt_addr,
  input  logic                              wgt_sram,
  input  logic [255:0]                      wgt_wdata,

  // registered word, the cycle after the read data
  input  logic                              load_first,
  input  logic                              load_second,
  output logic [UNITS-1:0][INPUTS-1:0][7:0] weight_first,
  output logic [LANES2-1:0][7:0]            weight_second
);

  localparam int FIRST_BYTES = UNITS * INPUTS;

  logic [1:0]          ce_q;
  logic [1:0]          we_q;
  logic [5:0]          addr_q;
  logic [255:0]        wdata_q;
  logic                wdata_clk;
  logic [1:0][255:0]   rdata;
  logic [63:0][7:0]    word;
  logic                unused_bytes;

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q[0] <= read | (wgt_we & ~wgt_sram);
      ce_q[1] <= read | (wgt_we & wgt_sram);
      we_q[0] <= wgt_we & ~wgt_sram;
      we_q[1] <= wgt_we & wgt_sram;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= wgt_we ? wgt_addr : read_addr;
  end

  clock_gate u_wdata_gate (
    .clk    (clk),
    .enable (wgt_we | rst),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wgt_wdata;
  end

  // macros: bytes 0..31 and 32..63 of the word
  for (genvar s = 0; s < 2; s++) begin : g_sram
    sram_64x256 u_sram (
      .clk  (clk),
      .ce   (ce_q[s]),
      .we   (we_q[s]),
      .addr (addr_q),
      .wdata(wdata_q),
      .rdata(rdata[s])
    );
  end

  assign word = rdata;

  // lane registers
  for (genvar u = 0; u < UNITS; u++) begin : g_first
    logic                     first_clk;
    logic [INPUTS-1:0][7:0]   first_q;

    clock_gate u_gate (
      .clk    (clk),
      .enable (load_first | rst),
      .scan_en(scan_en),
      .gclk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q <= word[u * INPUTS +: INPUTS];
    end

    assign weight_first[u] = first_q;
  end

  logic second_clk;

  clock_gate u_second_gate (
    .clk    (clk),
    .enable (load_second | rst),
    .scan_en(scan_en),
    .gclk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    weight_second <= word[FIRST_BYTES +: LANES2];
  end

  assign unused_bytes = ^word[63:FIRST_BYTES + LANES2];

endmodule
