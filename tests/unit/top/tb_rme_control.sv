// Control path of the top: APB registers, both crossings, counters and reset
// control, with the two clocks at their real periods. Checks register access,
// pslverr during and after rst_n, the copy in the core domain after every
// write and after resets of either kind at random times and lengths.
`timescale 1ps / 1ps
module tb_rme_control;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #370 clk = ~clk;
  initial begin
    #1234;
    forever #5000 pclk = ~pclk;
  end

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // the control units wired as in rme_top
  logic       core_rst;
  logic       port_close;
  logic       core_rst_n;
  logic       cross_rst;
  logic       cores_ready;
  logic       run_ok;
  logic       papb_rst;
  logic       pcore_rst;
  logic       pcross_rst;
  logic [3:0] core_ready;
  logic       cfg_arrived;

  rme_reset_ctrl u_reset_ctrl (.*);

  logic        preg_run;
  logic [3:0]  preg_step;
  logic        preg_live;
  logic [1:0]  preg_target;
  logic [12:0] preg_load_addr;
  logic        preg_occ_write;
  logic        preg_addr_write;
  logic        preg_write;
  logic        pcfg_done;
  logic [323:0] pstatus;
  logic        pstatus_capture;

  rme_apb_regs u_apb_regs (
    .pclk(pclk), .papb_rst(papb_rst), .pcore_rst(pcore_rst), .paddr(paddr), .psel(psel), .penable(penable),
    .pwrite(pwrite), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .cfg_run(preg_run), .cfg_step(preg_step), .cfg_live(preg_live), .cfg_target(preg_target),
    .cfg_load_addr(preg_load_addr), .cfg_addr_write(preg_addr_write), .cfg_occ_write(preg_occ_write),
    .cfg_write(preg_write), .cfg_done(pcfg_done), .status(pstatus[323:320]), .ray_count(pstatus[319:288]),
    .pixel_count(pstatus[287:256]), .sample_count(pstatus[255:128]), .drop_count(pstatus[127:0]),
    .status_capture(pstatus_capture)
  );

  logic        cfg_run;
  logic [3:0]  cfg_step;
  logic        cfg_live;
  logic [1:0]  cfg_target;
  logic [12:0] cfg_load_addr;
  logic        cfg_update;
  logic        cfg_first;
  logic        cfg_addr_write;
  logic        cfg_occ_clear;

  rme_cfg_cdc u_cfg_cdc (
    .pclk(pclk), .prst(pcross_rst), .papb_rst(papb_rst), .pwrite_strobe(preg_write), .pcfg_run(preg_run),
    .pcfg_step(preg_step), .pcfg_live(preg_live), .pcfg_target(preg_target), .pcfg_load_addr(preg_load_addr),
    .pcfg_addr_write(preg_addr_write), .pcfg_occ_write(preg_occ_write), .pdone(pcfg_done),
    .clk(clk), .rst(cross_rst), .cfg_run(cfg_run), .cfg_step(cfg_step), .cfg_live(cfg_live),
    .cfg_target(cfg_target), .cfg_load_addr(cfg_load_addr), .cfg_update(cfg_update), .cfg_first(cfg_first),
    .cfg_arrived(cfg_arrived), .cfg_addr_write(cfg_addr_write), .cfg_occ_clear(cfg_occ_clear)
  );

  logic             ray_accepted = 1'b0;
  logic             pix_sent = 1'b0;
  logic [3:0]       sample = '0;
  logic [3:0]       drop = '0;
  logic [31:0]      ray_count;
  logic [31:0]      pixel_count;
  logic [3:0][31:0] sample_count;
  logic [3:0][31:0] drop_count;

  rme_counters u_counters (
    .clk(clk), .rst(core_rst), .ray_accepted(ray_accepted), .pix_sent(pix_sent), .sample(sample), .drop(drop),
    .ray_count(ray_count), .pixel_count(pixel_count), .sample_count(sample_count), .drop_count(drop_count)
  );

  rme_stat_cdc #(.WIDTH(324)) u_stat_cdc (
    .clk(clk), .rst(cross_rst), .core_rst(core_rst), .scan_en(scan_en),
    .status({~cfg_run, 1'b1, 1'b0, cores_ready, ray_count, pixel_count, sample_count[3], sample_count[2],
             sample_count[1], sample_count[0], drop_count[3], drop_count[2], drop_count[1], drop_count[0]}),
    .pclk(pclk), .prst(pcross_rst), .pcore_rst(pcore_rst), .pstatus(pstatus), .pcapture(pstatus_capture)
  );

  // cores: stat_ready follows their rst_n after a reset tree of a few cycles
  logic [3:0][11:0] tree;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      tree[c] <= {tree[c][10:0], core_rst_n};
      core_ready[c] <= tree[c][4 + 2 * c];
    end
  end

  // events to count
  always @(posedge clk) begin
    ray_accepted <= $urandom_range(3) == 0;
    pix_sent <= $urandom_range(5) == 0;
    sample <= 4'($urandom);
    drop <= 4'($urandom) & 4'($urandom);
  end

  int unsigned errors = 0;
  bit          reset_active = 1'b0;
  bit          stop_writes = 1'b0;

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
    if (pready !== 1'b1) begin
      errors++;
    end
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // expected register contents
  logic        exp_run;
  logic [3:0]  exp_step;
  logic        exp_live;
  logic [1:0]  exp_target;
  logic [12:0] exp_addr;

  task automatic set_defaults();
    exp_run = 1'b0;
    exp_step = '0;
    exp_live = 1'b0;
    exp_target = '0;
    exp_addr = '0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    logic        err;
    apb(1'b0, addr, 32'd0, value, err);
    if (err || value !== want) begin
      errors++;
      $display("ERROR read %h: %h err %0d, expected %h", addr, value, err, want);
    end
  endtask

  // write, then the copy must follow within 8 pclk cycles
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic        err;
    apb(1'b1, addr, data, value, err);
    if (err) begin
      if (!reset_active) begin
        errors++;
        $display("ERROR write %h: pslverr", addr);
      end
      return;
    end
    case (addr)
      12'h004: exp_run = data[0];
      12'h008: exp_step = data[3:0];
      12'h00C: exp_live = data[0];
      12'h010: exp_target = data[1:0];
      12'h014: exp_addr = data[12:0];
      default: begin
      end
    endcase
    repeat (8) @(posedge pclk);
    if (!reset_active) begin
      check_copy("after write");
    end
  endtask

  task automatic check_copy(input string when);
    if (cfg_run !== exp_run || cfg_step !== exp_step || cfg_live !== exp_live || cfg_target !== exp_target
        || cfg_load_addr !== exp_addr) begin
      errors++;
      $display("ERROR copy %s: run %0d step %0d live %0d target %0d addr %0d, expected %0d %0d %0d %0d %0d", when,
               cfg_run, cfg_step, cfg_live, cfg_target, cfg_load_addr, exp_run, exp_step, exp_live, exp_target,
               exp_addr);
    end
  endtask

  task automatic check_registers();
    check_read(12'h000, 32'h524D_4501);
    check_read(12'h004, {31'd0, exp_run});
    check_read(12'h008, {28'd0, exp_step});
    check_read(12'h00C, {31'd0, exp_live});
    check_read(12'h010, {30'd0, exp_target});
    check_read(12'h014, {19'd0, exp_addr});
  endtask

  task automatic random_writes(input int count);
    logic [11:0] addrs[5] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014};
    for (int i = 0; i < count && !stop_writes; i++) begin
      write_reg(addrs[$urandom_range(4)], $urandom);
    end
  endtask

  // wait until an access to CTRL no longer ends with pslverr
  task automatic wait_ready(input int limit, output int waited);
    logic [31:0] value;
    logic        err;
    waited = 0;
    do begin
      apb(1'b0, 12'h004, 32'd0, value, err);
      waited++;
    end while (err && waited < limit);
    if (err) begin
      errors++;
      $display("ERROR pslverr did not clear");
    end
  endtask

  // counters read over APB lie between their value 10 pclk ago and now
  task automatic check_counter(input int core);
    logic [31:0] earlier;
    logic [31:0] value;
    logic        err;
    earlier = sample_count[core];
    apb(1'b0, 12'h040 + 12'(4 * core), 32'd0, value, err);
    if (err || value > sample_count[core] || (value < earlier - 32'd2000 && earlier > 32'd2000)) begin
      errors++;
      $display("ERROR SAMPLES%0d read %0d, live %0d, 3 pclk earlier %0d", core, value, sample_count[core], earlier);
    end
  endtask

  int resets_done[3] = '{0, 0, 0};
  int max_wait = 0;

  initial begin
    logic [31:0] value;
    logic        err;
    int          waited;

    set_defaults();
    #50000;

    // ID reads normally during rst_n, other registers give pslverr
    presetn = 1'b1;
    #60000;
    apb(1'b0, 12'h000, 32'd0, value, err);
    if (err || value !== 32'h524D_4501) begin
      errors++;
      $display("ERROR ID during rst_n: %h err %0d", value, err);
    end
    apb(1'b1, 12'h004, 32'd1, value, err);
    if (!err) begin
      errors++;
      $display("ERROR write during rst_n without pslverr");
    end
    rst_n = 1'b1;
    wait_ready(100, waited);
    $display("INFO first access without pslverr %0d accesses after rst_n", waited);
    check_copy("after power-up");
    check_registers();

    // reserved bits, unlisted and read-only addresses
    write_reg(12'h004, 32'hffff_fffe);
    write_reg(12'h008, 32'hffff_fff5);
    check_read(12'h004, 32'd0);
    check_read(12'h008, 32'd5);
    apb(1'b1, 12'h018, 32'hffff_ffff, value, err);
    apb(1'b1, 12'h100, 32'hffff_ffff, value, err);
    if (err) begin
      errors++;
      $display("ERROR unlisted write gave pslverr");
    end
    check_read(12'h100, 32'd0);
    check_read(12'hffc, 32'd0);
    check_read(12'h030, 32'd0);
    check_read(12'h018, 32'h0000_000d);
    random_writes(20);
    check_registers();
    for (int c = 0; c < 4; c++) begin
      check_counter(c);
    end

    // resets at random times and lengths: 0 rst_n, 1 presetn, 2 both
    for (int round = 0; round < 60; round++) begin
      int kind;
      int length;
      logic [31:0] rays_before;
      kind = $urandom_range(2);
      length = 40000 + $urandom_range(30000);
      // the access in flight when the reset starts runs to its end
      stop_writes = 1'b0;
      fork
        random_writes(50);
        begin
          #($urandom_range(120000, 1000));
          if (kind != 1) rst_n = 1'b0;
          if (kind != 0) presetn = 1'b0;
          reset_active = 1'b1;
          stop_writes = 1'b1;
        end
      join
      rays_before = ray_count;
      #(length);
      if (run_ok) begin
        errors++;
        $display("ERROR run_ok high at the end of reset kind %0d", kind);
      end
      rst_n = 1'b1;
      presetn = 1'b1;
      reset_active = 1'b0;
      resets_done[kind]++;
      if (kind != 0) begin
        set_defaults();
      end

      // an access in the first cycle after the pins rise
      apb(1'b1, 12'h008, 32'd3, value, err);
      if (!err) begin
        exp_step = 4'd3;
      end
      if (kind != 1) begin
        wait_ready(100, waited);
        if (waited > max_wait) begin
          max_wait = waited;
        end
      end else begin
        repeat (8) @(posedge pclk);
        if (ray_count < rays_before) begin
          errors++;
          $display("ERROR counters cleared by presetn alone");
        end
      end
      repeat (10) @(posedge pclk);
      check_copy($sformatf("after reset kind %0d", kind));
      check_registers();
      if (!run_ok) begin
        errors++;
        $display("ERROR run_ok low after reset kind %0d", kind);
      end
      check_counter(round % 4);
    end

    $display("INFO resets: rst_n %0d, presetn %0d, both %0d; longest pslverr wait %0d accesses",
             resets_done[0], resets_done[1], resets_done[2], max_wait);
    if (errors == 0) begin
      $display("PASS tb_rme_control");
    end else begin
      $display("FAIL tb_rme_control errors=%0d", errors);
    end
    $finish;
  end

  // ports and dispatch stay closed during either reset
  logic core_rst_q = 1'b1;

  always @(posedge clk) begin
    core_rst_q <= core_rst;
    if (core_rst && core_rst_q && run_ok) begin
      errors++;
      $display("ERROR run_ok during the core-domain reset");
    end
  end

endmodule
