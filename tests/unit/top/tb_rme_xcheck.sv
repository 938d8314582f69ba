// Four-state check of rme_top after reset (Icarus): with every input quiet
// and pix_ready low, no control output and no reorder valid bit is unknown
// once both resets have been applied for their minimum length
`timescale 1ps / 1ps
module tb_rme_xcheck;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [127:0] zero128 = 128'd0;
  reg  [31:0]  zero32 = 32'd0;
  wire         ray_ready;
  wire         load_ready;
  wire         pix_valid;
  wire [63:0]  pix_data;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [19:0]  scan_out;
  integer      errors = 0;

  always #370 clk = ~clk;
  initial begin
    #1500;
    forever #5000 pclk = ~pclk;
  end

  rme_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .ray_valid(1'b0), .ray_ready(ray_ready),
    .ray_data(zero128), .load_valid(1'b0), .load_ready(load_ready), .load_data(zero128), .pix_valid(pix_valid),
    .pix_ready(1'b0), .pix_data(pix_data), .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0),
    .pwdata(zero32), .prdata(prdata), .pready(pready), .pslverr(pslverr), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(20'd0), .scan_out(scan_out)
  );

  task check(input [255:0] when);
    begin
      if (^{ray_ready, load_ready, pix_valid, pready, pslverr, prdata, scan_out} === 1'bx) begin
        errors = errors + 1;
        $display("ERROR unknown control output %0s: ray_ready %b load_ready %b pix_valid %b pslverr %b", when,
                 ray_ready, load_ready, pix_valid, pslverr);
      end
      if (^dut.u_reorder.valid === 1'bx || dut.u_reorder.valid !== 512'd0) begin
        errors = errors + 1;
        $display("ERROR reorder valid bits not cleared %0s", when);
      end
    end
  endtask

  initial begin
    #40000;
    rst_n = 1'b1;
    presetn = 1'b1;
    #2000000;
    check("after both resets");
    $display("INFO ray_ready %b load_ready %b pix_valid %b pslverr %b run_ok %b", ray_ready, load_ready, pix_valid,
             pslverr, dut.run_ok);
    if (dut.run_ok !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR the core domain did not open after reset");
    end
    rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;
    #2000000;
    check("after rst_n alone");
    if (errors == 0) begin
      $display("PASS tb_rme_xcheck");
    end else begin
      $display("FAIL tb_rme_xcheck errors=%0d", errors);
    end
    $finish;
  end

endmodule
