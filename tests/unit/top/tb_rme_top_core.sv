// rme_top with the real cores. First an empty occupancy grid: rays take no
// sample, so every pixel is RGBA 0 with the ray's pixel index, in ray order.
// Then the test cases named by +CASES (folders under +CASEDIR): the whole
// model is loaded and every pixel is compared with expect0.hex.
`timescale 1ps / 1ps
module tb_rme_top_core;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [127:0] ray_data = '0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [127:0] load_data = '0;
  logic         pix_valid;
  logic         pix_ready = 1'b0;
  logic [63:0]  pix_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  always #370 clk = ~clk;
  initial begin
    #777;
    forever #5000 pclk = ~pclk;
  end

  rme_top dut (.*);

  int unsigned errors = 0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data, output logic err);
    @(posedge pclk);
    #100;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    @(posedge pclk);
    err = pslverr;
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic err;
    apb(1'b1, addr, data, err);
    if (err) begin
      errors++;
      $display("ERROR write %h got pslverr", addr);
    end
    repeat (8) @(posedge pclk);
  endtask

  logic [63:0] expected[$];
  bit          free_rays = 1'b1;
  int          ray_rate = 0;
  int unsigned sent = 0;
  int unsigned received = 0;

  always @(posedge clk) begin
    if (free_rays && ray_valid && ray_ready) begin
      expected.push_back({8'd0, ray_data[119:96], 32'd0});
      sent++;
    end
    if (free_rays && (!ray_valid || ray_ready)) begin
      ray_valid <= $urandom_range(99) < ray_rate;
      // start anywhere in the grid, zero step
      ray_data <= {8'h00, 24'($urandom), 48'd0, 16'($urandom), 16'($urandom), 16'($urandom)};
    end
    pix_ready <= $urandom_range(99) < 70;
    if (pix_valid && pix_ready) begin
      received++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR pixel without a ray");
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (pix_data !== want) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR pixel %h, expected %h", pix_data, want);
          end
        end
      end
    end
  end

  // with +TRACE, every ray dispatched and every pixel returned, per core link
  int trace_file = 0;

  always @(posedge clk) begin
    if (trace_file != 0) begin
      for (int c = 0; c < 4; c++) begin
        if (dut.core_ray_valid[c] && dut.core_ray_half[c]) begin
          $fdisplay(trace_file, "%0t ray core %0d tag %0d pixel %h", $time, c, dut.core_ray_tag[c],
                    dut.core_ray_data[c][55:32]);
        end
        if (dut.core_pix_valid[c]) begin
          $fdisplay(trace_file, "%0t pix core %0d tag %0d pixel %h", $time, c, dut.core_pix_tag[c],
                    dut.core_pix_data[c][55:32]);
        end
      end
      if (ray_valid && ray_ready) begin
        $fdisplay(trace_file, "%0t accept pixel %h", $time, ray_data[119:96]);
      end
      if (pix_valid && pix_ready) begin
        $fdisplay(trace_file, "%0t out pixel %h", $time, pix_data[55:32]);
      end
    end
  end

  // drive at the falling edge and look at ready there, so the transfer is the
  // next rising edge whatever the order of processes within a time step
  task automatic send_beat(input logic [127:0] beat);
    @(negedge clk);
    load_valid = 1'b1;
    load_data = beat;
    while (!load_ready) @(negedge clk);
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  initial begin
    logic err;
    int   tries;
    if ($test$plusargs("TRACE")) trace_file = $fopen("trace.txt", "w");

    #40000;
    rst_n = 1'b1;
    presetn = 1'b1;
    tries = 0;
    do begin
      apb(1'b0, 12'h004, 32'd0, err);
      tries++;
    end while (err && tries < 200);

    // empty occupancy grid
    write_reg(12'h010, 32'd1);
    write_reg(12'h014, 32'd0);
    for (int i = 0; i < 256; i++) begin
      send_beat('0);
    end
    repeat (200) @(posedge clk);

    write_reg(12'h004, 32'd1);
    ray_rate = 50;
    repeat (30000) @(posedge clk);
    ray_rate = 0;
    repeat (20000) @(posedge clk);
    if (expected.size() != 0 || sent < 1000) begin
      errors++;
      $display("ERROR sent %0d received %0d", sent, received);
    end
    $display("INFO rays %0d pixels %0d", sent, received);

    // test cases
    begin
      string        casedir;
      string        cases;
      string        name;
      logic [127:0] occ[256];
      logic [127:0] hash[2048];
      logic [127:0] weights[128];
      logic [127:0] rays[4096];
      logic [63:0]  expect0[4096];
      logic [31:0]  config_words[3];
      int           count;
      free_rays = 1'b0;
      if (!$value$plusargs("CASEDIR=%s", casedir)) casedir = "tests/cases";
      if (!$value$plusargs("CASES=%s", cases)) cases = "";
      while (cases.len() > 0) begin
        int cut;
        cut = 0;
        while (cut < cases.len() && cases[cut] != ",") cut++;
        name = cases.substr(0, cut - 1);
        cases = (cut < cases.len()) ? cases.substr(cut + 1, cases.len() - 1) : "";
        $readmemh({casedir, "/", name, "/config.hex"}, config_words);
        $readmemh({casedir, "/", name, "/occ.hex"}, occ);
        $readmemh({casedir, "/", name, "/hash.hex"}, hash);
        $readmemh({casedir, "/", name, "/weights.hex"}, weights);
        count = config_words[1];
        $readmemh({casedir, "/", name, "/rays.hex"}, rays, 0, count - 1);
        $readmemh({casedir, "/", name, "/expect0.hex"}, expect0, 0, count - 1);
        write_reg(12'h004, 32'd0);
        repeat (2000) @(posedge clk);
        write_reg(12'h008, config_words[0]);
        write_reg(12'h00C, 32'd0);
        for (int target = 0; target < 3; target++) begin
          int beats;
          beats = target == 0 ? 2048 : target == 1 ? 256 : 128;
          write_reg(12'h010, 32'(target));
          write_reg(12'h014, 32'd0);
          for (int i = 0; i < beats; i++) begin
            send_beat(target == 0 ? hash[i] : target == 1 ? occ[i] : weights[i]);
          end
        end
        repeat (200) @(posedge clk);
        write_reg(12'h004, 32'd1);
        received = 0;
        for (int i = 0; i < count; i++) begin
          expected.push_back(expect0[i]);
          @(negedge clk);
          ray_valid = 1'b1;
          ray_data = rays[i];
          while (!ray_ready) @(negedge clk);
          @(negedge clk);
          ray_valid = 1'b0;
        end
        for (int wait_cycles = 0; wait_cycles < 400000 && expected.size() > 0; wait_cycles++) begin
          @(posedge clk);
        end
        if (expected.size() != 0) begin
          errors++;
          $display("ERROR case %s: %0d pixels missing", name, expected.size());
          expected.delete();
        end
        $display("INFO case %s: %0d rays, %0d pixels, errors so far %0d", name, count, received, errors);
      end
    end
    if (errors == 0) begin
      $display("PASS tb_rme_top_core");
    end else begin
      $display("FAIL tb_rme_top_core errors=%0d", errors);
    end
    $finish;
  end

endmodule
