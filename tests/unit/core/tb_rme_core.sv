// Core testbench on a case folder. It loads the field over the load link, sends the rays over the ray link
// with credits as the top does, and checks every pixel and the composited-sample count. A reset in
// mid-traffic follows, with a check that the outputs stay idle in reset, and then the rays run again.
`timescale 1ns / 1ps

module tb_rme_core;
  import rme_pkg::*;

  localparam int MAX_RAYS = 4096;

  logic clk = 1'b0;
  logic rst_n;

  logic                   ray_valid;
  logic [LINK_W-1:0]      ray_data;
  logic                   ray_half;
  logic [TAG_W-1:0]       ray_tag;
  logic                   ray_model;
  logic                   ray_credit;
  logic                   load_valid;
  logic [LINK_W-1:0]      load_data;
  logic [LOAD_ADDR_W-1:0] load_addr;
  logic                   load_credit;
  logic                   pix_valid;
  logic [63:0]            pix_data;
  logic [TAG_W-1:0]       pix_tag;
  logic                   pix_model;
  logic                   pix_credit;
  logic [3:0]             cfg_step_shift;
  logic                   cfg_occ_clear;
  logic                   stat_ready;
  logic                   stat_idle;
  logic                   stat_sample;
  logic                   stat_drop;
  logic [CORE_CHAINS-1:0] scan_out;

  always #1 clk = ~clk;

  rme_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ray_valid     (ray_valid),
    .ray_data      (ray_data),
    .ray_half      (ray_half),
    .ray_tag       (ray_tag),
    .ray_model     (ray_model),
    .ray_credit    (ray_credit),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_addr     (load_addr),
    .load_credit   (load_credit),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .pix_model     (pix_model),
    .pix_credit    (pix_credit),
    .cfg_step_shift(cfg_step_shift),
    .cfg_occ_clear (cfg_occ_clear),
    .stat_ready    (stat_ready),
    .stat_idle     (stat_idle),
    .stat_sample   (stat_sample),
    .stat_drop     (stat_drop),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // case files
  logic [31:0]  config_words [3];
  logic [127:0] occ_words [256];
  logic [127:0] hash_words [2048];
  logic [127:0] weight_words [128];
  logic [127:0] ray_words [MAX_RAYS];
  logic [63:0]  expect0_words [MAX_RAYS];
  logic [63:0]  expect1_words [MAX_RAYS];
  logic [63:0]  count_words [MAX_RAYS];
  string        case_dir;
  int           ray_total;

  // link state
  int           ray_credits;
  int           load_credits;
  int           credit_delay [$];
  int           errors = 0;
  int           pixels = 0;
  int           samples = 0;
  int           drops = 0;
  int           expect_samples = 0;
  int           max_drops = 0;
  logic         model_of [MAX_RAYS];
  bit           got [MAX_RAYS];
  int           tag_owner [512];
  int           pix_stall_percent = 20;
  int           cycle_count = 0;
  int           start_cycle;

  always @(posedge clk) cycle_count++;

  function automatic logic [63:0] expected(int id);
    return model_of[id] ? expect1_words[id] : expect0_words[id];
  endfunction

  task automatic cycle();
    @(negedge clk);
    ray_valid = 1'b0;
    load_valid = 1'b0;
    pix_credit = 1'b0;
    cfg_occ_clear = 1'b0;
    // credits come back one a cycle after a random delay
    if (credit_delay.size() > 0) begin
      if (credit_delay[0] <= 0) begin
        void'(credit_delay.pop_front());
        pix_credit = 1'b1;
      end
      foreach (credit_delay[i]) credit_delay[i]--;
    end
  endtask

  task automatic send_load(logic [1:0] target, int beat, logic [127:0] data);
    for (int h = 0; h < 2; h++) begin
      while (load_credits == 0) cycle();
      load_valid = 1'b1;
      load_addr = {target, 13'(beat), 1'(h)};
      load_data = data[64 * h +: 64];
      load_credits--;
      cycle();
    end
  endtask

  task automatic send_ray(int id);
    while (ray_credits < 2) cycle();
    for (int h = 0; h < 2; h++) begin
      ray_valid = 1'b1;
      ray_half = 1'(h);
      ray_data = ray_words[id][64 * h +: 64];
      ray_tag = 9'(id);
      tag_owner[id % 512] = id;
      ray_model = model_of[id];
      ray_credits--;
      cycle();
    end
  endtask

  // credits, pixels and counters, sampled between edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (ray_credit) ray_credits++;
      if (load_credit) load_credits++;
      if (stat_sample) samples++;
      if (stat_drop) drops++;
      if (pix_valid) begin
        int id;
        id = tag_owner[pix_tag];
        pixels++;
        credit_delay.push_back(($urandom_range(0, 99) < pix_stall_percent) ? int'($urandom_range(1, 40)) : 0);
        if (id < 0 || id >= ray_total || got[id]) begin
          $display("ERROR unexpected pixel %h", pix_data);
          errors++;
        end else begin
          got[id] = 1;
          if (pix_data != expected(id) || pix_tag != 9'(id) || pix_model != model_of[id]) begin
            $display("ERROR ray %0d model %0d: pixel %h tag %0d, expected %h", id, model_of[id], pix_data, pix_tag,
                     expected(id));
            errors++;
          end
        end
      end
    end
  end

  task automatic run_rays(int first, int count);
    int timeout;
    for (int i = first; i < first + count; i++) begin
      got[i] = 0;
      expect_samples += int'(count_words[i][32 * model_of[i] +: 16]);
      max_drops += int'(count_words[i][32 * model_of[i] + 16 +: 16]);
    end
    for (int i = first; i < first + count; i++) begin
      send_ray(i);
      while ($urandom_range(0, 3) == 0) cycle();
    end
  endtask

  task automatic wait_done(int count);
    int timeout;
    timeout = 0;
    while ((pixels < count || !stat_idle) && timeout < 2000000) begin
      cycle();
      timeout++;
    end
    if (timeout >= 2000000) begin
      $display("ERROR timed out with %0d of %0d pixels", pixels, count);
      errors++;
    end
  endtask

  task automatic reset_core(int length);
    bit in_reset;
    rst_n = 1'b0;
    repeat (length) begin
      in_reset = dut.u_reset.unit_rst[0];
      cycle();
      if (in_reset && (pix_valid || ray_credit || load_credit || stat_sample || stat_drop)) begin
        $display("ERROR output active in reset");
        errors++;
      end
    end
    rst_n = 1'b1;
    ray_credits = LINK_DEPTH;
    load_credits = LINK_DEPTH;
    credit_delay.delete();
    while (!stat_ready) cycle();
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "basic";
    case_dir = {"tests/cases/", case_dir};
    if ($test$plusargs("root")) begin
      string root;
      void'($value$plusargs("root=%s", root));
      case_dir = {root, "/", case_dir};
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/occ.hex"}, occ_words);
    $readmemh({case_dir, "/hash.hex"}, hash_words);
    $readmemh({case_dir, "/weights.hex"}, weight_words);
    ray_total = int'(config_words[1]);
    $readmemh({case_dir, "/rays.hex"}, ray_words, 0, ray_total - 1);
    $readmemh({case_dir, "/expect0.hex"}, expect0_words, 0, ray_total - 1);
    $readmemh({case_dir, "/expect1.hex"}, expect1_words, 0, ray_total - 1);
    $readmemh({case_dir, "/counts.hex"}, count_words, 0, ray_total - 1);
    for (int i = 0; i < ray_total; i++) model_of[i] = 1'($urandom_range(0, 1));
    for (int t = 0; t < 512; t++) tag_owner[t] = -1;

    rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    ray_half = 1'b0;
    ray_tag = '0;
    ray_model = 1'b0;
    load_valid = 1'b0;
    load_data = '0;
    load_addr = '0;
    pix_credit = 1'b0;
    cfg_step_shift = 4'(config_words[0]);
    cfg_occ_clear = 1'b0;
    reset_core(10);

    // field
    for (int b = 0; b < 2048; b++) send_load(2'd0, b, hash_words[b]);
    for (int b = 0; b < 256; b++) send_load(2'd1, b, occ_words[b]);
    for (int b = 0; b < 128; b++) send_load(2'd2, b, weight_words[b]);
    repeat (20) cycle();

    // every ray, then the checks of the counts
    start_cycle = cycle_count;
    run_rays(0, ray_total);
    wait_done(ray_total);
    $display("rate: %0d samples in %0d cycles, %0d%% of one sample per %0d cycles", samples,
             cycle_count - start_cycle, (samples * SAMPLE_CYCLES * 100) / (cycle_count - start_cycle), SAMPLE_CYCLES);
    if (samples != expect_samples) begin
      $display("ERROR composited samples %0d, expected %0d", samples, expect_samples);
      errors++;
    end
    if (drops > max_drops) begin
      $display("ERROR dropped samples %0d above the bound %0d", drops, max_drops);
      errors++;
    end
    $display("pass 1: %0d pixels, %0d samples composited, %0d dropped (bound %0d)", pixels, samples, drops, max_drops);

    // reset in mid-traffic, then the whole set again on the same tables
    fork
      run_rays(0, (ray_total < 8) ? ray_total : 8);
      begin
        repeat (200) @(negedge clk);
      end
    join_any
    disable fork;
    reset_core(6);
    pixels = 0;
    samples = 0;
    drops = 0;
    expect_samples = 0;
    max_drops = 0;
    pix_stall_percent = 60;
    for (int i = 0; i < ray_total; i++) model_of[i] = !model_of[i];
    run_rays(0, ray_total);
    wait_done(ray_total);
    if (samples != expect_samples) begin
      $display("ERROR composited samples %0d, expected %0d after reset", samples, expect_samples);
      errors++;
    end
    $display("pass 2: %0d pixels, %0d samples composited, %0d dropped", pixels, samples, drops);

    // second occupancy grid over the cached word, where the case has one
    fd = $fopen({case_dir, "/occ2.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({case_dir, "/occ2.hex"}, occ_words);
      $readmemh({case_dir, "/expect0_occ2.hex"}, expect0_words, 0, ray_total - 1);
      $readmemh({case_dir, "/expect1_occ2.hex"}, expect1_words, 0, ray_total - 1);
      $readmemh({case_dir, "/counts_occ2.hex"}, count_words, 0, ray_total - 1);
      for (int b = 0; b < 256; b++) send_load(2'd1, b, occ_words[b]);
      cfg_occ_clear = 1'b1;
      cycle();
      repeat (20) cycle();
      pixels = 0;
      samples = 0;
      drops = 0;
      expect_samples = 0;
      max_drops = 0;
      run_rays(0, ray_total);
      wait_done(ray_total);
      if (samples != expect_samples) begin
        $display("ERROR composited samples %0d, expected %0d on the second grid", samples, expect_samples);
        errors++;
      end
      $display("pass 3: %0d pixels, %0d samples composited, %0d dropped", pixels, samples, drops);
    end

    if (scan_out != '0) errors++;
    if (errors == 0) $display("PASS tb_rme_core %s", case_dir);
    else $display("FAIL tb_rme_core %s errors %0d", case_dir, errors);
    $finish;
  end

endmodule
