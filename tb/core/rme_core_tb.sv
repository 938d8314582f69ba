// Self-checking testbench of rme_core alone, driven at its link ports as the top drives them
module rme_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rme_tb_pkg::*;

  localparam int MAX_RAYS = 4096;
  localparam int TAGS = 1 << rme_pkg::TAG_W;
  localparam int CREDITS = rme_pkg::LINK_DEPTH;
  localparam int GRACE = 8;
  localparam int RESET_CYCLES = 16;
  localparam longint READY_LIMIT = 32;
  localparam longint IDLE_LIMIT = 64;
  localparam longint STALL_LIMIT = 20000;
  localparam real LIMIT_US = 100.0;

  // Pixel credits are kept until the core has spent all eight and has
  // composited no sample for QUIET_CYCLES, so that a marker waits for room
  // in the compositor's pixel queue, and then for HOLD_MIN to HOLD_MAX more
  // cycles. Behind that marker the MLP holds its output while it takes new
  // samples, which fills its result queue. The top returns every credit
  // within a few cycles, so its bench never gets there.
  localparam longint QUIET_CYCLES = 128;
  localparam int HOLD_MIN = 100;
  localparam int HOLD_MAX = 400;
  localparam longint HOLD_LIMIT = 4000;
  localparam int OPEN_MIN = 20;
  localparam int OPEN_MAX = 300;
  localparam int RETURN_PCT = 70;

  // run settings
  string test_name;
  string case_root;
  real clk_period;
  logic [31:0] seed;
  logic clock_on = 1'b0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic ray_valid = 1'b0;
  logic [63:0] ray_data = '0;
  logic ray_half = 1'b0;
  logic [8:0] ray_tag = '0;
  logic ray_model = 1'b0;
  logic ray_credit;

  logic load_valid = 1'b0;
  logic [63:0] load_data = '0;
  logic [15:0] load_addr = '0;
  logic load_credit;

  logic pix_valid;
  logic [63:0] pix_data;
  logic [8:0] pix_tag;
  logic pix_model;
  logic pix_credit = 1'b0;

  logic [3:0] step_shift = '0;
  logic occ_clear = 1'b0;

  logic stat_ready;
  logic stat_idle;
  logic stat_sample;
  logic stat_drop;
  logic [3:0] scan_out;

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
    .cfg_step_shift(step_shift),
    .cfg_occ_clear (occ_clear),
    .stat_ready    (stat_ready),
    .stat_idle     (stat_idle),
    .stat_sample   (stat_sample),
    .stat_drop     (stat_drop),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // clock

  initial begin : core_clock
    real edge_time;
    wait (clock_on);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // case files

  logic [31:0] case_config [0:2];
  logic [127:0] case_rays [0:MAX_RAYS-1];
  logic [63:0] case_expect0 [0:MAX_RAYS-1];
  logic [63:0] case_expect1 [0:MAX_RAYS-1];
  logic [63:0] case_counts [0:MAX_RAYS-1];
  logic [127:0] case_hash [0:HASH_BEATS-1];
  logic [127:0] case_occ [0:OCC_BEATS-1];
  logic [127:0] case_weight [0:WEIGHT_BEATS-1];
  int case_n = 0;
  logic [3:0] case_step = '0;

  task automatic read_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_config[1] = 32'h0;
    $readmemh({folder, "/config.hex"}, case_config);
    case_step = case_config[0][3:0];
    case_n = int'(case_config[1]);
    if (case_n <= 0 || case_n > MAX_RAYS) begin
      finish_fail($sformatf("case %s: bad ray count %0d in %s/config.hex", name, case_n, folder));
    end
    $readmemh({folder, "/rays.hex"}, case_rays, 0, case_n - 1);
    $readmemh({folder, "/expect0.hex"}, case_expect0, 0, case_n - 1);
    $readmemh({folder, "/expect1.hex"}, case_expect1, 0, case_n - 1);
    $readmemh({folder, "/counts.hex"}, case_counts, 0, case_n - 1);
    $readmemh({folder, "/hash.hex"}, case_hash);
    $readmemh({folder, "/occ.hex"}, case_occ);
    $readmemh({folder, "/weights.hex"}, case_weight);
    $display("case %s: %0d rays, step shift %0d", name, case_n, case_step);
  endtask

  // ---------------------------------------------------------------------------
  // errors and end of run

  int errors = 0;
  event never;

  // $finish ends the run at the end of the time step, so the caller is parked
  task automatic finish_fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $finish;
    @(never);
  endtask

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
      finish_fail("too many errors");
    end
  endtask

  // ---------------------------------------------------------------------------
  // scoreboard, by tag

  logic tag_busy [0:TAGS-1];
  int tag_ray [0:TAGS-1];
  logic tag_model [0:TAGS-1];

  int rays_sent = 0;
  int pixels_received = 0;
  longint samples_expected = 0;
  longint drops_bound = 0;
  longint samples_seen = 0;
  longint drops_seen = 0;
  longint last_progress = 0;

  task automatic receive_pixel(input logic [63:0] word, input logic [8:0] tag, input logic model);
    int index;
    logic [63:0] expected;
    if (!tag_busy[tag]) begin
      report_error($sformatf("pixel %h with tag %0d, which no ray in the core holds", word, tag));
      return;
    end
    tag_busy[tag] = 1'b0;
    index = tag_ray[tag];
    expected = tag_model[tag] ? case_expect1[index] : case_expect0[index];
    pixels_received = pixels_received + 1;
    if (model !== tag_model[tag]) begin
      report_error($sformatf("ray %0d (tag %0d): pix_model %b, the ray was sent with %b", index, tag, model,
                             tag_model[tag]));
    end
    if (word !== expected) begin
      report_error($sformatf("ray %0d (tag %0d, model %0d): got %h, expected %h", index, tag, tag_model[tag],
                             word, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // link ports

  // stream requests from the run
  int ray_todo = 0;
  int ray_next = 0;
  int load_todo = 0;
  int load_target = TARGET_HASH;
  int load_position = 0;
  logic occ_clear_request = 1'b0;
  logic [31:0] link_random = 32'h1;

  // sender credits, and pixel credits owed to the core
  int ray_credits = CREDITS;
  int load_credits = CREDITS;
  int pix_owed = 0;
  logic [63:0] ray_upper = '0;
  logic [63:0] load_upper = '0;

  // pixel credit windows
  logic holding = 1'b0;
  logic blocked = 1'b0;
  logic draining = 1'b0;
  logic can_starve = 1'b0;
  longint phase_end = 0;
  longint hold_start = 0;
  longint blocked_start = 0;
  longint last_sample = 0;
  longint hold_extra = 0;
  int holds = 0;
  int holds_blocked = 0;
  longint starved_cycles = 0;

  // Flops and memories start random, so no output is judged before rst_n
  // has been low for GRACE cycles.
  int reset_cycles = 0;
  logic reset_acted = 1'b0;
  logic core_ready = 1'b0;
  logic core_idle = 1'b0;

  function automatic int random_below(input int limit);
    link_random = next_random(link_random);
    return int'(link_random % limit);
  endfunction

  // Inputs move a quarter period after the rising edge, and the outputs are
  // taken at the same point, so neither side moves on an edge that the other
  // samples.
  always @(posedge clk) begin : links
    #(clk_period / 4.0);

    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= GRACE) begin
      reset_acted = 1'b1;
    end

    // outputs
    if (reset_acted && !rst_n) begin
      if (pix_valid || ray_credit || load_credit || stat_ready || stat_sample || stat_drop) begin
        report_error($sformatf("outputs active in reset: pix_valid %b ray_credit %b load_credit %b stat_ready %b",
                               pix_valid, ray_credit, load_credit, stat_ready));
      end
      ray_credits = CREDITS;
      load_credits = CREDITS;
      pix_owed = 0;
      core_ready = 1'b0;
      core_idle = 1'b0;
    end else if (reset_acted) begin
      core_ready = stat_ready;
      core_idle = stat_idle;
      if (ray_credit) begin
        ray_credits = ray_credits + 1;
        if (ray_credits > CREDITS) begin
          report_error("ray credit returned with no transfer outstanding");
        end
      end
      if (load_credit) begin
        load_credits = load_credits + 1;
        if (load_credits > CREDITS) begin
          report_error("load credit returned with no transfer outstanding");
        end
      end
      if (pix_valid) begin
        if (pix_owed >= CREDITS) begin
          report_error("pixel sent without a credit");
        end
        pix_owed = pix_owed + 1;
        receive_pixel(pix_data, pix_tag, pix_model);
        last_progress = cycle;
      end
      if (stat_sample) begin
        samples_seen = samples_seen + 1;
        last_sample = cycle;
      end
      if (stat_drop) begin
        drops_seen = drops_seen + 1;
      end
    end

    // ray halves in consecutive cycles, as dispatch sends them
    if (ray_valid && !ray_half) begin
      ray_half = 1'b1;
      ray_data = ray_upper;
      ray_credits = ray_credits - 1;
    end else if (core_ready && rst_n && ray_todo > 0 && ray_credits >= 2) begin
      if (tag_busy[rays_sent % TAGS]) begin
        finish_fail($sformatf("tag %0d is still in use", rays_sent % TAGS));
      end
      ray_valid = 1'b1;
      ray_half = 1'b0;
      ray_tag = 9'(rays_sent % TAGS);
      ray_model = 1'(random_below(2));
      {ray_upper, ray_data} = case_rays[ray_next];
      ray_credits = ray_credits - 1;
      tag_busy[ray_tag] = 1'b1;
      tag_ray[ray_tag] = ray_next;
      tag_model[ray_tag] = ray_model;
      samples_expected = samples_expected + longint'(case_counts[ray_next][(ray_model ? 32 : 0) +: 16]);
      drops_bound = drops_bound + longint'(case_counts[ray_next][(ray_model ? 48 : 16) +: 16]);
      rays_sent = rays_sent + 1;
      ray_next = (ray_next + 1) % case_n;
      ray_todo = ray_todo - 1;
      last_progress = cycle;
    end else begin
      ray_valid = 1'b0;
    end

    // load beats as two transfers at {target, beat, half}
    if (load_valid && !load_addr[0]) begin
      load_addr[0] = 1'b1;
      load_data = load_upper;
      load_credits = load_credits - 1;
    end else if (core_ready && rst_n && load_todo > 0 && load_credits >= 2) begin
      load_valid = 1'b1;
      load_addr = {2'(load_target), 13'(load_position), 1'b0};
      case (load_target)
        TARGET_HASH: {load_upper, load_data} = case_hash[load_position];
        TARGET_OCC: {load_upper, load_data} = case_occ[load_position];
        default: {load_upper, load_data} = case_weight[load_position];
      endcase
      load_credits = load_credits - 1;
      load_position = load_position + 1;
      load_todo = load_todo - 1;
      last_progress = cycle;
    end else begin
      load_valid = 1'b0;
    end

    occ_clear = occ_clear_request;
    occ_clear_request = 1'b0;

    // pixel credit windows
    can_starve = ray_todo > 0 || rays_sent - pixels_received + pix_owed >= CREDITS;
    if (pix_owed == CREDITS) begin
      starved_cycles = starved_cycles + 1;
    end
    if (!core_ready) begin
      holding = 1'b0;
      phase_end = cycle;
    end else if (holding) begin
      if (!blocked && pix_owed == CREDITS && cycle - last_sample >= QUIET_CYCLES) begin
        blocked = 1'b1;
        blocked_start = cycle;
        holds_blocked = holds_blocked + 1;
      end
      if ((blocked && cycle - blocked_start >= hold_extra) || cycle - hold_start >= HOLD_LIMIT || draining
          || !can_starve) begin
        holding = 1'b0;
        phase_end = cycle + longint'(OPEN_MIN) + longint'(random_below(OPEN_MAX - OPEN_MIN + 1));
      end
    end else if (cycle >= phase_end && can_starve && !draining) begin
      holding = 1'b1;
      blocked = 1'b0;
      hold_start = cycle;
      hold_extra = longint'(HOLD_MIN) + longint'(random_below(HOLD_MAX - HOLD_MIN + 1));
      holds = holds + 1;
    end

    // one pulse returns one credit
    if (!holding && pix_owed > 0 && (draining || random_below(100) < RETURN_PCT)) begin
      pix_credit = 1'b1;
      pix_owed = pix_owed - 1;
    end else begin
      pix_credit = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // waits

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on();
    longint start;
    rst_n = 1'b0;
    wait_clk(RESET_CYCLES);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    start = cycle;
    while (!core_ready) begin
      @(posedge clk);
      if (cycle - start > READY_LIMIT) begin
        finish_fail($sformatf("stat_ready still low %0d cycles after rst_n", READY_LIMIT));
      end
    end
  endtask

  task automatic load(input int target, input int count);
    longint start;
    start = cycle;
    load_target = target;
    load_position = 0;
    load_todo = count;
    while (load_todo > 0 || load_valid || load_credits < CREDITS) begin
      @(posedge clk);
      if (cycle - start > 4 * count + 1000) begin
        finish_fail($sformatf("load of target %0d stalled, %0d beats left", target, load_todo));
      end
    end
  endtask

  task automatic load_all();
    load(TARGET_HASH, HASH_BEATS);
    occ_clear_request = 1'b1;
    load(TARGET_OCC, OCC_BEATS);
    load(TARGET_WEIGHT, WEIGHT_BEATS);
    wait_clk(16);
  endtask

  task automatic render(input int count);
    ray_next = 0;
    ray_todo = count;
    last_progress = cycle;
    while (ray_todo > 0 || ray_valid || pixels_received < rays_sent) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail($sformatf("no progress: %0d rays to send, %0d pixels missing", ray_todo,
                              rays_sent - pixels_received));
      end
    end
  endtask

  // all credits back, then the core must report idle
  task automatic finish_render();
    longint start;
    draining = 1'b1;
    start = cycle;
    while (pix_owed > 0 || !core_idle) begin
      @(posedge clk);
      if (cycle - start > IDLE_LIMIT) begin
        report_error($sformatf("stat_idle low %0d cycles after the last pixel", IDLE_LIMIT));
        break;
      end
    end
    wait_clk(8);
    $display("pixel credits held %0d times, %0d of them until the compositor waited", holds, holds_blocked);
    $display("the core had no pixel credit for %0d cycles", starved_cycles);
    $display("%0d samples composited and %0d dropped, the case gives %0d and at most %0d", samples_seen,
             drops_seen, samples_expected, drops_bound);
    if (samples_seen != samples_expected) begin
      report_error($sformatf("%0d samples composited, the case gives %0d", samples_seen, samples_expected));
    end
    if (drops_seen > drops_bound) begin
      report_error($sformatf("%0d samples dropped, more than the bound %0d", drops_seen, drops_bound));
    end
  endtask

  // ---------------------------------------------------------------------------
  // runs

  // The case's rays, twice over, with a model drawn for every ray.
  task automatic test_credits(input string name);
    read_case(name);
    step_shift = case_step;
    power_on();
    load_all();
    render(2 * case_n);
    finish_render();
  endtask

  initial begin : main
    string case_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "credits";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.7407;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h0;
    end
    link_random = text_hash({test_name, case_name}) ^ seed;
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_ray[t] = 0;
      tag_model[t] = 1'b0;
    end
    $display("test %s, case %s, seed %0d: clk %0.4f ns", test_name, case_name, seed, clk_period);
    clock_on = 1'b1;

    fork
      begin
        #(LIMIT_US * 1000.0);
        finish_fail("watchdog");
      end
    join_none

    case (test_name)
      "credits": test_credits(case_name);
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d rays and %0d pixels in %0d cycles", rays_sent, pixels_received, cycle);
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
