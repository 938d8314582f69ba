// rme_top with behavioural cores: rays in and pixels out in order under
// back-pressure, model loads and when they are held, counters, model swap,
// and each reset alone and together in mid-traffic
`timescale 1ps / 1ps
module tb_rme_top;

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

  function automatic logic [31:0] shade(logic [127:0] ray, logic model, logic [3:0] step);
    return ray[31:0] ^ ray[95:64] ^ {28'd0, step} ^ (model ? 32'ha5a5_5a5a : 32'h0);
  endfunction

  // APB
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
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
    rdata = prdata;
    err = pslverr;
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic        err;
    apb(1'b1, addr, data, value, err);
    if (err) begin
      errors++;
      $display("ERROR write %h got pslverr", addr);
    end
    repeat (8) @(posedge pclk);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    logic err;
    apb(1'b0, addr, 32'd0, value, err);
    if (err) begin
      errors++;
      $display("ERROR read %h got pslverr", addr);
    end
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic        err;
    int          tries;
    tries = 0;
    do begin
      apb(1'b0, 12'h004, 32'd0, value, err);
      tries++;
    end while (err && tries < 200);
    if (err) begin
      errors++;
      $display("ERROR pslverr never cleared");
    end
  endtask

  // rays: sender and the expected order
  logic [127:0] expected[$];
  int unsigned  ray_number = 0;
  int           ray_rate = 0;
  int           pix_rate = 100;
  int unsigned  rays_in = 0;
  int unsigned  pixels_out = 0;
  int           fixed_model = 0;
  logic [3:0]   step_now = 4'd0;
  int unsigned  drop_window = 0;

  function automatic logic [127:0] make_ray(int unsigned n);
    return {8'h00, 24'(n), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  always @(posedge clk) begin
    if (ray_valid && ray_ready) begin
      expected.push_back(ray_data);
      rays_in++;
    end
    if (!ray_valid || ray_ready) begin
      ray_valid <= $urandom_range(99) < ray_rate;
      ray_data <= make_ray(ray_number);
      ray_number++;
    end
  end

  // pixels: order, index and shade
  always @(posedge clk) begin
    pix_ready <= $urandom_range(99) < pix_rate;
    if (pix_valid && pix_ready) begin
      pixels_out++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR pixel without a ray: %h", pix_data);
      end else begin
        logic [127:0] ray;
        ray = expected.pop_front();
        if (pix_data[63:32] != {8'd0, ray[119:96]}) begin
          errors++;
          $display("ERROR pixel index %0d, expected %0d", pix_data[55:32], ray[119:96]);
        end else if (!((fixed_model != 1 && pix_data[31:0] == shade(ray, 1'b0, step_now))
                    || (fixed_model != 0 && pix_data[31:0] == shade(ray, 1'b1, step_now)))) begin
          errors++;
          $display("ERROR pixel %0d shade %h", ray[119:96], pix_data[31:0]);
        end
      end
    end
  end

  // rst_n: rays accepted until the port closes are lost, and so are their pixels
  always @(negedge rst_n) begin
    drop_window = 1;
  end

  always @(posedge clk) begin
    if (drop_window > 0) begin
      drop_window++;
      if (drop_window > 12) begin
        expected.delete();
        drop_window = 0;
      end
    end
  end

  // samples and drops per core since rst_n, counted at the core ports
  int unsigned samples[4];
  int unsigned drops[4];
  int unsigned pixels_since_reset = 0;
  int unsigned rays_since_reset = 0;

  always @(posedge clk) begin
    if (dut.core_rst) begin
      for (int c = 0; c < 4; c++) begin
        samples[c] = 0;
        drops[c] = 0;
      end
      pixels_since_reset = 0;
      rays_since_reset = 0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        samples[c] += dut.core_stat_sample[c];
        drops[c] += dut.core_stat_drop[c];
      end
      pixels_since_reset += pix_valid & pix_ready;
      rays_since_reset += ray_valid & ray_ready;
    end
  end

  // a port must not accept while the logic behind it is in reset
  always @(posedge clk) begin
    if (dut.core_rst && (ray_ready || load_ready)) begin
      errors++;
      $display("ERROR port ready during the core-domain reset");
    end
  end

  // loads
  logic [127:0] beats[$];

  task automatic load_beats(input logic [1:0] target, input int first, input int count);
    logic [127:0] beat;
    write_reg(12'h010, {30'd0, target});
    write_reg(12'h014, 32'(first));
    for (int i = 0; i < count; i++) begin
      beat = {32'($urandom), 32'($urandom), 32'($urandom), 32'(first + i)};
      send_beat(beat);
      beats.push_back(beat);
    end
  endtask

  task automatic check_loads(input logic [1:0] target, input int first);
    logic [127:0] beat;
    int           index;
    repeat (100) @(posedge clk);
    index = first;
    while (beats.size() > 0) begin
      beat = beats.pop_front();
      for (int c = 0; c < 4; c++) begin
        logic [127:0] stored;
        case (c)
          0: stored = target == 0 ? dut.u_core0.hash_mem[index] : target == 1 ? dut.u_core0.occ_mem[index]
                                                                             : dut.u_core0.weight_mem[index];
          1: stored = target == 0 ? dut.u_core1.hash_mem[index] : target == 1 ? dut.u_core1.occ_mem[index]
                                                                             : dut.u_core1.weight_mem[index];
          2: stored = target == 0 ? dut.u_core2.hash_mem[index] : target == 1 ? dut.u_core2.occ_mem[index]
                                                                             : dut.u_core2.weight_mem[index];
          default: stored = target == 0 ? dut.u_core3.hash_mem[index] : target == 1 ? dut.u_core3.occ_mem[index]
                                                                                   : dut.u_core3.weight_mem[index];
        endcase
        if (stored !== beat) begin
          errors++;
          $display("ERROR core %0d target %0d beat %0d not written", c, target, index);
        end
      end
      index++;
    end
  endtask

  task automatic wait_pixels(input int limit);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      errors++;
      $display("ERROR %0d pixels missing", expected.size());
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    repeat (20) @(posedge pclk);
    read_reg(12'h01C, value);
    if (value != rays_since_reset) begin
      errors++;
      $display("ERROR RAY_COUNT %0d, expected %0d", value, rays_since_reset);
    end
    read_reg(12'h020, value);
    if (value != pixels_since_reset) begin
      errors++;
      $display("ERROR PIXEL_COUNT %0d, expected %0d", value, pixels_since_reset);
    end
    for (int c = 0; c < 4; c++) begin
      read_reg(12'h040 + 12'(4 * c), value);
      if (value != samples[c]) begin
        errors++;
        $display("ERROR SAMPLES%0d %0d, expected %0d", c, value, samples[c]);
      end
      read_reg(12'h050 + 12'(4 * c), value);
      if (value != drops[c]) begin
        errors++;
        $display("ERROR DROPS%0d %0d, expected %0d", c, value, drops[c]);
      end
    end
  endtask

  task automatic configure(input logic [3:0] step, input logic live);
    write_reg(12'h008, {28'd0, step});
    write_reg(12'h00C, {31'd0, live});
    step_now = step;
    fixed_model = live;
  endtask

  int unsigned held_cycles;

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
    logic [31:0] value;

    #40000;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    read_reg(12'h018, value);
    $display("INFO STATUS after reset %h", value);
    if (value[3:0] != 4'b1111) begin
      errors++;
      $display("ERROR STATUS after reset");
    end
    configure(4'd3, 1'b0);

    // loads while paused and idle
    load_beats(2'd1, 0, 256);
    check_loads(2'd1, 0);
    load_beats(2'd2, 0, 128);
    check_loads(2'd2, 0);
    load_beats(2'd0, 0, 2048);
    check_loads(2'd0, 0);
    // past the end: taken and dropped
    load_beats(2'd2, 120, 16);
    beats.delete();
    if (dut.u_core0.occ_clears == 0) begin
      errors++;
      $display("ERROR no occupancy clear pulse");
    end

    // traffic
    write_reg(12'h004, 32'd1);
    ray_rate = 60;
    pix_rate = 70;
    repeat (20000) @(posedge clk);

    // hash beats are held while running
    write_reg(12'h010, 32'd0);
    write_reg(12'h014, 32'd0);
    held_cycles = 0;
    load_valid <= 1'b1;
    repeat (2000) begin
      @(posedge clk);
      if (load_ready) begin
        errors++;
        $display("ERROR hash beat taken while running");
        break;
      end
      held_cycles++;
    end
    load_valid <= 1'b0;

    // weights of the model that is not live are taken while drained, live ones are held
    write_reg(12'h010, 32'd2);
    write_reg(12'h014, 32'd64);
    fork
      send_beat('1);
      begin
        repeat (200) @(posedge clk);
        errors++;
        $display("ERROR weight beat of the other model not taken");
      end
    join_any
    disable fork;
    load_valid = 1'b0;
    @(posedge clk);
    write_reg(12'h014, 32'd0);
    load_valid <= 1'b1;
    repeat (500) begin
      @(posedge clk);
      if (load_ready) begin
        errors++;
        $display("ERROR weight beat of the live model taken while running");
        break;
      end
    end
    load_valid <= 1'b0;

    // model swap with rays in flight
    fixed_model = -1;
    write_reg(12'h00C, 32'd1);
    repeat (5000) @(posedge clk);
    read_reg(12'h018, value);
    $display("INFO STATUS after swap %h", value);
    if (!value[2]) begin
      errors++;
      $display("ERROR not drained after swap");
    end

    // pause: everything returns, counters match
    ray_rate = 0;
    wait_pixels(20000);
    write_reg(12'h004, 32'd0);
    check_counters();
    read_reg(12'h018, value);
    if (value[3:0] != 4'b1111) begin
      errors++;
      $display("ERROR STATUS when paused and empty: %h", value);
    end
    $display("INFO phase 1: rays %0d pixels %0d, hash beat held %0d cycles", rays_in, pixels_out, held_cycles);

    // resets in mid-traffic
    for (int round = 0; round < 9; round++) begin
      int kind;
      kind = round % 3;
      configure(4'(round), 1'b0);
      write_reg(12'h004, 32'd1);
      ray_rate = 50;
      pix_rate = (round % 2 == 0) ? 100 : 20;
      repeat ($urandom_range(6000, 1500)) @(posedge clk);
      #($urandom_range(9999));
      if (kind != 1) rst_n = 1'b0;
      if (kind != 0) presetn = 1'b0;
      #(40000 + $urandom_range(5000));
      rst_n = 1'b1;
      presetn = 1'b1;
      if (kind == 1) begin
        // rays in flight finish under the old step; the queue waits for run
        repeat (2000) @(posedge clk);
        configure(4'(round), 1'b0);
      end else begin
        wait_ready();
        configure(4'(round), 1'b0);
      end
      write_reg(12'h004, 32'd1);
      repeat (3000) @(posedge clk);
      ray_rate = 0;
      pix_rate = 100;
      wait_pixels(20000);
      if (kind != 1) begin
        check_counters();
      end
      $display("INFO reset round %0d kind %0d done, rays %0d pixels %0d", round, kind, rays_in, pixels_out);
    end

    // the end of rst_n restarts the load index at LOAD_ADDR
    write_reg(12'h004, 32'd0);
    load_beats(2'd1, 17, 3);
    beats.delete();
    #3333;
    rst_n = 1'b0;
    #45000;
    rst_n = 1'b1;
    wait_ready();
    for (int i = 0; i < 2; i++) begin
      logic [127:0] beat;
      beat = {32'($urandom), 32'($urandom), 32'($urandom), 32'hbeef_0000 + 32'(i)};
      send_beat(beat);
      beats.push_back(beat);
    end
    check_loads(2'd1, 17);

    for (int c = 0; c < 4; c++) begin
      case (c)
        0: errors += dut.u_core0.errors;
        1: errors += dut.u_core1.errors;
        2: errors += dut.u_core2.errors;
        default: errors += dut.u_core3.errors;
      endcase
    end
    $display("INFO rays in %0d, pixels out %0d", rays_in, pixels_out);
    if (errors == 0) begin
      $display("PASS tb_rme_top");
    end else begin
      $display("FAIL tb_rme_top errors=%0d", errors);
    end
    $finish;
  end

endmodule
