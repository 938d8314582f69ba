// Hash bank with its address registers at the macro and the selected entry registered beside it
module rme_enc_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic [1:0]   read_entry,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  output logic [31:0]  entry
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [1:0]   entry_q;
  logic         data_valid;
  logic [1:0]   data_entry;
  logic [127:0] rdata;
  logic         entry_gclk;

  // macro inputs, where the arbiter has already held back a read that meets a write
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= read || write;
      we_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= write ? write_addr : read_addr;
    entry_q <= read_entry;
  end

  sram_256x128 u_sram (
    .clk  (clk),
    .ce   (ce_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(write_data),
    .rdata(rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    data_entry <= entry_q;
  end

  // return register
  clock_gate u_entry_gate (
    .clk    (clk),
    .enable (rst || data_valid),
    .scan_en(scan_en),
    .gclk   (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry <= rdata[32*data_entry +: 32];
  end

endmodule
