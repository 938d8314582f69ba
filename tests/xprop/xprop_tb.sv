// Control outputs of rme_top after reset from an unknown start
`timescale 1ps / 1ps

module xprop_tb;

  localparam int CLK_HALF = 370;
  localparam int PCLK_HALF = 5000;
  localparam int RESET_PS = 80_000;
  localparam int WATCH_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [127:0] ray_data = 'x;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [127:0] load_data = 'x;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [63:0]  pix_data;
  logic [11:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  rme_top dut (.*);

  // control outputs of the top and of each core instance
  function automatic logic [35:0] controls();
    return {ray_ready, load_ready, pix_valid, pready, pslverr,
            dut.u_core0.ray_credit, dut.u_core0.load_credit, dut.u_core0.pix_valid,
            dut.u_core0.stat_ready, dut.u_core0.stat_idle, dut.u_core0.stat_sample, dut.u_core0.stat_drop,
            dut.u_core1.ray_credit, dut.u_core1.load_credit, dut.u_core1.pix_valid,
            dut.u_core1.stat_ready, dut.u_core1.stat_idle, dut.u_core1.stat_sample, dut.u_core1.stat_drop,
            dut.u_core2.ray_credit, dut.u_core2.load_credit, dut.u_core2.pix_valid,
            dut.u_core2.stat_ready, dut.u_core2.stat_idle, dut.u_core2.stat_sample, dut.u_core2.stat_drop,
            dut.u_core3.ray_credit, dut.u_core3.load_credit, dut.u_core3.pix_valid,
            dut.u_core3.stat_ready, dut.u_core3.stat_idle, dut.u_core3.stat_sample, dut.u_core3.stat_drop,
            3'b000};
  endfunction

  localparam string NAMES [33] = '{
    "ray_ready", "load_ready", "pix_valid", "pready", "pslverr",
    "u_core0.ray_credit", "u_core0.load_credit", "u_core0.pix_valid",
    "u_core0.stat_ready", "u_core0.stat_idle", "u_core0.stat_sample", "u_core0.stat_drop",
    "u_core1.ray_credit", "u_core1.load_credit", "u_core1.pix_valid",
    "u_core1.stat_ready", "u_core1.stat_idle", "u_core1.stat_sample", "u_core1.stat_drop",
    "u_core2.ray_credit", "u_core2.load_credit", "u_core2.pix_valid",
    "u_core2.stat_ready", "u_core2.stat_idle", "u_core2.stat_sample", "u_core2.stat_drop",
    "u_core3.ray_credit", "u_core3.load_credit", "u_core3.pix_valid",
    "u_core3.stat_ready", "u_core3.stat_idle", "u_core3.stat_sample", "u_core3.stat_drop"
  };

  int unknown_during_reset;
  int failures;

  task automatic check_controls(input string when);
    logic [35:0] values;
    values = controls();
    for (int i = 0; i < 33; i++) begin
      if ($isunknown(values[35 - i])) begin
        failures++;
        if (failures <= 20) begin
          $error("%s is unknown %s (t = %0t)", NAMES[i], when, $time);
        end
      end
    end
  endtask

  // Both resets are held from time zero for twice their minimum length, and
  // every register starts unknown.
  initial begin
    #(RESET_PS);
    for (int i = 0; i < 33; i++) begin
      if ($isunknown(controls() >> (35 - i) & 36'h1)) begin
        unknown_during_reset++;
      end
    end
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // every clk cycle after reset, on the falling edge, both clocks running
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls($sformatf("%0d clk cycles after reset", cycle));
    end

    $display("xprop: %0d control outputs watched for %0d clk cycles after reset; %0d unknown at the end of reset, %0d unknown samples after it",
             33, WATCH_CYCLES, unknown_during_reset, failures);
    if (failures == 0) begin
      $display("PASS: no control output unknown after reset");
    end else begin
      $error("FAIL: %0d unknown control samples after reset", failures);
    end
    $finish;
  end

endmodule
