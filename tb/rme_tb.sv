// Self-checking top-level testbench of rme_top
module rme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rme_tb_pkg::*;

  localparam int MAX_RAYS = 4096;
  localparam int QUEUE_DEPTH = 8192;
  localparam int GRACE = 8;
  localparam int STALL_LIMIT = 200000;
  localparam int SAMPLE_PERIOD = rme_pkg::SAMPLE_CYCLES;
  localparam int FULL_RATE_START = 16;
  localparam int RATE_GOAL_PCT = 90;
  // The core's cycle model predicts 98.8% for the workload run (model
  // README, the modelled sample rate). A design that falls more than
  // three points below it has lost throughput that the architecture has,
  // even where the requirement's goal still holds.
  localparam int RATE_MODEL_FLOOR_PCT = 95;
  localparam int WORKLOAD_RAYS = 900;
  localparam int BATCH_LIMIT = 20000;
  localparam int BLANK_RAYS = 256;
  localparam int BLANKS_PER_RAY = 8;
  localparam real PCLK_NOMINAL = 10.0;
  localparam int MIN_RESET_CYCLES = 6;

  // run settings
  string test_name;
  string case_root;
  real clk_period;
  real pclk_period;
  real pclk_phase;
  logic [31:0] seed;
  logic clocks_on = 1'b0;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [127:0] ray_data = '0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic [63:0] pix_data;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [19:0] scan_out;

  rme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  rme_tb_apb apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  rme_tb_protocol protocol (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .psel(psel),
    .penable(penable),
    .pready(pready),
    .pslverr(pslverr)
  );

  // ---------------------------------------------------------------------------
  // clocks

  initial begin : core_clock
    real edge_time;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    real edge_time;
    wait (clocks_on);
    edge_time = $realtime + pclk_phase;
    forever begin
      #(edge_time - $realtime);
      pclk = ~pclk;
      edge_time = edge_time + pclk_period / 2.0;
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
  logic [63:0] case_second0 [0:MAX_RAYS-1];
  logic [63:0] case_second1 [0:MAX_RAYS-1];
  logic [63:0] case_counts [0:MAX_RAYS-1];
  logic [63:0] case_counts2 [0:MAX_RAYS-1];
  logic [127:0] case_hash [0:HASH_BEATS-1];
  logic [127:0] case_occ [0:OCC_BEATS-1];
  logic [127:0] case_occ2 [0:OCC_BEATS-1];
  logic [127:0] case_weight [0:WEIGHT_BEATS-1];
  int case_n = 0;
  logic [3:0] case_step = '0;
  string case_name;

  task automatic read_case(input string name, input bit second_grid);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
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
    if (second_grid) begin
      $readmemh({folder, "/occ2.hex"}, case_occ2);
      $readmemh({folder, "/expect0_occ2.hex"}, case_second0, 0, case_n - 1);
      $readmemh({folder, "/expect1_occ2.hex"}, case_second1, 0, case_n - 1);
      $readmemh({folder, "/counts_occ2.hex"}, case_counts2, 0, case_n - 1);
    end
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
  // ray stream, pixel stream and scoreboard

  // rays accepted and not yet returned, by case index
  int queue_ray [0:QUEUE_DEPTH-1];
  logic [2:0] queue_expect [0:QUEUE_DEPTH-1];
  longint queue_accept [0:QUEUE_DEPTH-1];
  longint queue_head = 0;
  longint queue_tail = 0;

  // ray driver
  int ray_todo = 0;
  int ray_next = 0;
  logic [2:0] ray_expect = EXPECT_MODEL0;
  int ray_gap_pct = 0;
  int ray_spacing = 0;
  longint ray_accept_cycle = 0;
  int ray_current = 0;
  logic [2:0] ray_current_expect = EXPECT_MODEL0;
  int ray_order [0:MAX_RAYS-1];
  int order_n = 0;
  logic [31:0] ray_random = 32'h1;

  // pixel receiver
  int pix_mode = PIX_ALWAYS;
  int pix_pct = 100;
  int pix_wait = 1;
  int pix_seen = 0;
  logic [31:0] pix_random = 32'h2;

  // counts
  longint rays_accepted = 0;
  longint pixels_received = 0;
  longint rays_since_reset = 0;
  longint pixels_since_reset = 0;
  longint pixel_cycle [longint];
  longint samples_expected = 0;
  longint drops_bound = 0;
  logic samples_known = 1'b1;
  longint last_progress = 0;
  longint last_pixel_cycle = 0;
  longint first_ray_after_reset = -1;
  logic swap_seen = 1'b0;
  longint swap_model0 = 0;
  longint swap_model1 = 0;
  logic rst_n_last = 1'b0;

  // With summarize_pixels set, wrong pixels are counted and the caller reports them
  logic summarize_pixels = 1'b0;
  int wrong_pixels = 0;
  string first_wrong_pixel;

  // pixel deadline of every ray accepted while it is set, counted from acceptance
  int latency_limit = 0;
  longint latency_worst = 0;
  logic latency_missed = 1'b0;

  task automatic receive_pixel(input logic [63:0] word);
    int index;
    logic [2:0] selection;
    logic [63:0] expected;
    logic [63:0] counts;
    logic good;
    string message;
    if (queue_head == queue_tail) begin
      report_error($sformatf("pixel %h with no ray outstanding", word));
      return;
    end
    index = queue_ray[queue_head % QUEUE_DEPTH];
    selection = queue_expect[queue_head % QUEUE_DEPTH];
    if (cycle - queue_accept[queue_head % QUEUE_DEPTH] > latency_worst) begin
      latency_worst = cycle - queue_accept[queue_head % QUEUE_DEPTH];
    end
    queue_head = queue_head + 1;
    pixels_received = pixels_received + 1;
    pixels_since_reset = pixels_since_reset + 1;
    pixel_cycle[pixels_since_reset] = cycle;
    last_pixel_cycle = cycle;
    counts = case_counts[index];
    good = 1'b1;
    expected = case_expect0[index];

    case (selection)
      EXPECT_MODEL0: begin
        expected = case_expect0[index];
        good = word == expected;
        samples_expected = samples_expected + longint'(counts[15:0]);
        drops_bound = drops_bound + longint'(counts[31:16]);
      end
      EXPECT_MODEL1: begin
        expected = case_expect1[index];
        good = word == expected;
        samples_expected = samples_expected + longint'(counts[47:32]);
        drops_bound = drops_bound + longint'(counts[63:48]);
      end
      EXPECT_SECOND0: begin
        expected = case_second0[index];
        good = word == expected;
        samples_expected = samples_expected + longint'(case_counts2[index][15:0]);
        drops_bound = drops_bound + longint'(case_counts2[index][31:16]);
      end
      EXPECT_SECOND1: begin
        expected = case_second1[index];
        good = word == expected;
        samples_expected = samples_expected + longint'(case_counts2[index][47:32]);
        drops_bound = drops_bound + longint'(case_counts2[index][63:48]);
      end
      EXPECT_SWAP: begin
        if (!swap_seen && word == case_expect0[index]) begin
          swap_model0 = swap_model0 + 1;
          samples_expected = samples_expected + longint'(counts[15:0]);
          drops_bound = drops_bound + longint'(counts[31:16]);
        end else if (word == case_expect1[index]) begin
          if (!swap_seen) begin
            $display("cycle %0d: first pixel of model 1 after %0d pixels of model 0", cycle, swap_model0);
          end
          swap_seen = 1'b1;
          swap_model1 = swap_model1 + 1;
          samples_expected = samples_expected + longint'(counts[47:32]);
          drops_bound = drops_bound + longint'(counts[63:48]);
        end else begin
          good = 1'b0;
          if (swap_seen && word == case_expect0[index]) begin
            report_error($sformatf("ray %0d rendered with model 0 after the swap to model 1", index));
          end
          expected = swap_seen ? case_expect1[index] : case_expect0[index];
        end
      end
      default: begin
        expected = {8'h00, case_rays[index][119:96], 32'h0};
        good = word[63:32] == expected[63:32];
        samples_known = 1'b0;
      end
    endcase

    if (!good) begin
      message = $sformatf("ray %0d (pixel %0d, check %0d): got %h, expected %h",
                          index, case_rays[index][119:96], selection, word, expected);
      if (!summarize_pixels) begin
        report_error(message);
      end else begin
        if (wrong_pixels == 0) begin
          first_wrong_pixel = message;
        end
        wrong_pixels++;
      end
    end
  endtask

  // Outputs of the design, captured a quarter period after a rising edge,
  // are the values that the next rising edge samples.
  logic ray_ready_seen = 1'b0;
  logic load_ready_seen = 1'b0;
  logic pix_valid_seen = 1'b0;
  logic [63:0] pix_data_seen = '0;

  // Gate-level runs start from random state, so no transfer counts before
  // both resets have been low for GRACE cycles.
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  logic core_reset_acted = 1'b0;
  logic apb_reset_acted = 1'b0;
  logic ports_live = 1'b0;

  // Inputs move a quarter period after the rising edge, never on it.
  always @(posedge clk) begin : streams
    #(clk_period / 4.0);

    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    apb_reset_cycles = presetn ? 0 : apb_reset_cycles + 1;
    if (core_reset_cycles >= GRACE) begin
      core_reset_acted = 1'b1;
    end
    if (apb_reset_cycles >= GRACE) begin
      apb_reset_acted = 1'b1;
    end
    ports_live = core_reset_acted && apb_reset_acted;

    // the end of rst_n drops every ray and pixel in flight
    if (rst_n && !rst_n_last) begin
      queue_head = queue_tail;
      rays_since_reset = 0;
      pixels_since_reset = 0;
      samples_expected = 0;
      drops_bound = 0;
      samples_known = 1'b1;
      first_ray_after_reset = -1;
    end
    rst_n_last = rst_n;

    // pixel transfer
    if (pix_valid_seen && pix_ready) begin
      receive_pixel(pix_data_seen);
      last_progress = cycle;
    end

    // ray transfer
    if (ray_valid && ray_ready_seen) begin
      queue_ray[queue_tail % QUEUE_DEPTH] = ray_current;
      queue_expect[queue_tail % QUEUE_DEPTH] = ray_current_expect;
      queue_accept[queue_tail % QUEUE_DEPTH] = cycle;
      queue_tail = queue_tail + 1;
      ray_accept_cycle = cycle;
      if (queue_tail - queue_head > QUEUE_DEPTH) begin
        finish_fail("scoreboard overflow");
      end
      rays_accepted = rays_accepted + 1;
      rays_since_reset = rays_since_reset + 1;
      if (first_ray_after_reset < 0) begin
        first_ray_after_reset = cycle;
      end
      last_progress = cycle;
    end

    // Pixels leave in order, so only the oldest ray can miss its deadline first.
    if (latency_limit > 0 && queue_head != queue_tail
        && cycle - queue_accept[queue_head % QUEUE_DEPTH] > latency_limit) begin
      latency_missed = 1'b1;
    end

    // next ray
    if (!ray_valid || ray_ready_seen) begin
      ray_random = next_random(ray_random);
      if (ray_todo > 0 && int'(ray_random % 100) >= ray_gap_pct && cycle - ray_accept_cycle >= ray_spacing) begin
        ray_valid = 1'b1;
        ray_current = (order_n > 0) ? ray_order[ray_next] : ray_next;
        ray_data = case_rays[ray_current];
        ray_current_expect = ray_expect;
        ray_next = (ray_next + 1) % ((order_n > 0) ? order_n : case_n);
        ray_todo = ray_todo - 1;
      end else begin
        ray_valid = 1'b0;
      end
    end

    // pix_ready pattern
    pix_random = next_random(pix_random);
    case (pix_mode)
      PIX_ALWAYS: pix_ready = 1'b1;
      PIX_RANDOM: pix_ready = int'(pix_random % 100) < pix_pct;
      PIX_HOLD: pix_ready = 1'b0;
      default: begin
        pix_seen = (pix_valid && rst_n) ? pix_seen + 1 : 0;
        if (pix_seen > pix_wait) begin
          pix_ready = 1'b1;
          pix_mode = PIX_ALWAYS;
          $display("cycle %0d: pix_ready rises after pix_valid was high for %0d cycles", cycle, pix_seen);
        end else begin
          pix_ready = 1'b0;
        end
      end
    endcase

    ray_ready_seen = ray_ready && ports_live;
    pix_valid_seen = pix_valid && ports_live;
    pix_data_seen = pix_data;
  end

  // ---------------------------------------------------------------------------
  // model-load stream

  int load_todo = 0;
  int load_source = SOURCE_HASH;
  int load_position = 0;
  int load_gap_pct = 0;
  logic load_invert = 1'b0;
  longint loads_accepted = 0;
  longint load_accept_cycle = 0;
  logic [31:0] load_random = 32'h3;

  function automatic logic [127:0] beat_of(input int source, input int position);
    logic [127:0] beat;
    logic [31:0] state;
    case (source)
      SOURCE_HASH: beat = case_hash[position % HASH_BEATS];
      SOURCE_OCC: beat = case_occ[position % OCC_BEATS];
      SOURCE_WEIGHT: beat = case_weight[position % WEIGHT_BEATS];
      SOURCE_OCC2: beat = case_occ2[position % OCC_BEATS];
      default: begin
        state = 32'h9E37_79B9 ^ position;
        for (int i = 0; i < 4; i++) begin
          state = next_random(state);
          beat[32*i +: 32] = state;
        end
      end
    endcase
    return beat;
  endfunction

  always @(posedge clk) begin : loads
    #(clk_period / 4.0);
    if (load_valid && load_ready_seen) begin
      loads_accepted = loads_accepted + 1;
      load_accept_cycle = cycle;
      last_progress = cycle;
    end
    if (!load_valid || load_ready_seen) begin
      load_random = next_random(load_random);
      if (load_todo > 0 && int'(load_random % 100) >= load_gap_pct) begin
        load_valid = 1'b1;
        load_data = beat_of(load_source, load_position) ^ {128{load_invert}};
        load_position = load_position + 1;
        load_todo = load_todo - 1;
      end else begin
        load_valid = 1'b0;
      end
    end
    load_ready_seen = load_ready && ports_live;
  end

  // ---------------------------------------------------------------------------
  // waits

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_pixels(input longint count);
    longint target;
    target = pixels_received + count;
    last_progress = cycle;
    while (pixels_received < target) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail($sformatf("no progress while waiting for %0d more pixels", target - pixels_received));
      end
    end
  endtask

  task automatic stop_rays();
    ray_todo = 0;
  endtask

  task automatic send_rays(input int first, input int count, input logic [2:0] expect_selection);
    ray_next = first % ((order_n > 0) ? order_n : case_n);
    ray_expect = expect_selection;
    ray_todo = count;
  endtask

  // every ray sent has returned its pixel
  task automatic wait_done();
    last_progress = cycle;
    while (ray_todo > 0 || ray_valid || queue_head != queue_tail) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail($sformatf("no progress: %0d rays to send, %0d pixels missing",
                              ray_todo, queue_tail - queue_head));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB

  logic [31:0] shadow [1:5];
  int apb_resets = 0;

  task automatic reset_shadow();
    for (int i = 1; i <= 5; i++) begin
      shadow[i] = 32'h0;
    end
  endtask

  always @(negedge presetn) begin
    reset_shadow();
    apb_resets = apb_resets + 1;
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit back_to_back = 1'b0);
    logic aborted;
    int resets_before;
    resets_before = apb_resets;
    apb.transfer(write, address, wdata, rdata, error, aborted, back_to_back);
    if (aborted || apb_resets != resets_before) begin
      error = 1'b1;
    end else if (write && !error && address >= ADDR_CTRL && address <= ADDR_LOAD_ADDR && address[1:0] == 2'b00) begin
      shadow[address[4:2]] = wdata & WRITE_MASK[address[4:2]];
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, value, rdata, error);
    if (error) begin
      report_error($sformatf("pslverr on a write of %h to %h", value, address));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error) begin
      report_error($sformatf("pslverr on a read of %h", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    read_reg(address, rdata);
    if (rdata !== value) begin
      report_error($sformatf("register %h reads %h, expected %h", address, rdata, value));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] value,
                              input string where);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, value, rdata, error);
    if (!error) begin
      report_error($sformatf("%s: %s of %h completed without pslverr", where, write ? "write" : "read", address));
    end
  endtask

  task automatic check_registers();
    expect_reg(ADDR_ID, ID_VALUE);
    for (int i = 1; i <= 5; i++) begin
      expect_reg(12'(4 * i), shadow[i]);
    end
  endtask

  // Polls until accesses complete without pslverr again. After rst_n the
  // window closes only once a status copy taken after the configuration
  // arrived is in, so the first good read must show the cores out of reset.
  task automatic wait_config(input bit core_reset = 1'b0);
    logic [31:0] rdata;
    logic error;
    for (int i = 0; i < 200; i++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, rdata, error);
      if (!error) begin
        if (core_reset && !rdata[STATUS_READY]) begin
          report_error($sformatf("first STATUS read after rst_n is a stale copy: %h", rdata));
        end
        return;
      end
    end
    finish_fail("APB accesses still end with pslverr 200 accesses after reset");
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [31:0] rdata;
    for (int i = 0; i < limit; i++) begin
      read_reg(ADDR_STATUS, rdata);
      if (rdata[bit_index] == value) begin
        return;
      end
    end
    finish_fail($sformatf("STATUS bit %0d not %b after %0d reads (STATUS %h, %0d pixels missing)",
                          bit_index, value, limit, rdata, queue_tail - queue_head));
  endtask

  // register writes reach the core domain within 8 pclk cycles
  task automatic settle();
    wait_pclk(10);
  endtask

  task automatic configure(input logic [3:0] step, input logic model);
    write_reg(ADDR_STEP, {28'h0, step});
    write_reg(ADDR_MODEL, {31'h0, model});
    settle();
  endtask

  task automatic set_run(input logic run);
    write_reg(ADDR_CTRL, {31'h0, run});
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // model load

  task automatic start_load(input int target, input int first, input int source, input int position,
                            input int count);
    write_reg(ADDR_LOAD_TARGET, target);
    write_reg(ADDR_LOAD_ADDR, first);
    settle();
    load_source = source;
    load_position = position;
    load_todo = count;
  endtask

  task automatic wait_loads(input longint target_count, input int limit);
    longint start;
    start = cycle;
    while (loads_accepted < target_count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail($sformatf("load stalled: %0d beats of %0d accepted", loads_accepted, target_count));
      end
    end
    while (load_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic load_beats(input int target, input int first, input int source, input int position,
                            input int count);
    longint target_count;
    longint start;
    longint full_rate;
    target_count = loads_accepted + count;
    start_load(target, first, source, position, count);
    start = cycle;
    wait_loads(target_count, 20 * count + 20000);
    if (count > 1) begin
      $display("load: %0d beats of target %0d in %0d cycles", count, target, load_accept_cycle - start + 1);
    end

    // Without gaps a long load runs at the credit round trip of the south
    // cores, four beats in ten cycles, once the configuration has settled.
    full_rate = FULL_RATE_START + 5 * count / 2;
    if (load_gap_pct == 0 && count >= OCC_BEATS && load_accept_cycle - start + 1 > full_rate) begin
      report_error($sformatf("load of %0d beats took %0d cycles, more than %0d at full rate", count,
                             load_accept_cycle - start + 1, full_rate));
    end
  endtask

  task automatic load_all();
    load_beats(TARGET_HASH, 0, SOURCE_HASH, 0, HASH_BEATS);
    load_beats(TARGET_OCC, 0, SOURCE_OCC, 0, OCC_BEATS);
    load_beats(TARGET_WEIGHT, 0, SOURCE_WEIGHT, 0, WEIGHT_BEATS);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  logic [31:0] test_random = 32'h4;

  function automatic int random_below(input int limit);
    test_random = next_random(test_random);
    return int'(test_random % limit);
  endfunction

  // a fraction of a clock period, so that resets fall at any phase
  task automatic random_delay();
    #(random_below(1000) * 0.001 * clk_period);
  endtask

  // Shortest pulse of either reset. A pclk period below the nominal one
  // still gets a pulse of the nominal length.
  function automatic real reset_minimum();
    real length;
    length = MIN_RESET_CYCLES * pclk_period + 0.001;
    return (length < MIN_RESET_CYCLES * PCLK_NOMINAL) ? MIN_RESET_CYCLES * PCLK_NOMINAL : length;
  endfunction

  // rest of the shortest pulse after a fall at fall_time
  task automatic hold_reset(input real fall_time, input real extra_cycles = 0.0);
    real rise_time;
    rise_time = fall_time + reset_minimum() + extra_cycles * pclk_period;
    if (rise_time > $realtime) begin
      #(rise_time - $realtime);
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_shadow();
    #(reset_minimum());
    random_delay();
    presetn = 1'b1;
    #(random_below(20) * 0.5);
    rst_n = 1'b1;
    wait_pclk(4);
    wait_config(1'b1);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // final checks of a run

  task automatic check_counters();
    logic [31:0] value;
    longint samples;
    longint drops;
    wait_done();
    wait_pclk(12);
    read_reg(ADDR_STATUS, value);
    if (value[3:0] !== {~shadow[1][0], 3'b111}) begin
      report_error($sformatf("STATUS reads %h when idle, expected %h", value, {28'h0, ~shadow[1][0], 3'b111}));
    end
    expect_reg(ADDR_RAY_COUNT, rays_since_reset[31:0]);
    expect_reg(ADDR_PIXEL_COUNT, pixels_since_reset[31:0]);
    samples = 0;
    drops = 0;
    for (int core = 0; core < 4; core++) begin
      read_reg(ADDR_SAMPLES + 12'(4 * core), value);
      samples = samples + value;
      read_reg(ADDR_DROPS + 12'(4 * core), value);
      drops = drops + value;
    end
    $display("counters: %0d rays, %0d pixels, %0d samples composited, %0d dropped",
             rays_since_reset, pixels_since_reset, samples, drops);
    if (samples_known) begin
      if (samples != samples_expected) begin
        report_error($sformatf("SAMPLES0..3 add up to %0d, the case gives %0d", samples, samples_expected));
      end
      if (drops > drops_bound) begin
        report_error($sformatf("DROPS0..3 add up to %0d, more than the bound %0d", drops, drops_bound));
      end
    end
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained rate

  task automatic read_core_counters(output longint samples [4], output longint drops [4],
                                    output longint when [4]);
    logic [31:0] value;
    for (int core = 0; core < 4; core++) begin
      read_reg(ADDR_SAMPLES + 12'(4 * core), value);
      samples[core] = value;
      when[core] = cycle;
    end
    for (int core = 0; core < 4; core++) begin
      read_reg(ADDR_DROPS + 12'(4 * core), value);
      drops[core] = value;
    end
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint samples_start [4];
    longint samples_end [4];
    longint drops_start [4];
    longint drops_end [4];
    longint when_start [4];
    longint when_end [4];
    longint worst;
    longint rate;
    longint dropped;
    longint fill;

    // the first WORKLOAD_RAYS rays leave a long window after the fill
    read_case("workload", 1'b0);
    if (case_n > WORKLOAD_RAYS) begin
      case_n = WORKLOAD_RAYS;
    end
    power_on();
    load_all();
    configure(case_step, 1'b0);
    pix_mode = PIX_ALWAYS;
    set_run(1'b1);
    start_cycle = cycle;
    send_rays(0, case_n, EXPECT_MODEL0);

    // window opens once every core holds rays and the queue backs up
    fill = (case_n / 2 < 320) ? case_n / 2 : 320;
    last_progress = cycle;
    while (rays_accepted - pixels_received < fill && ray_todo > 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail("no progress while filling the engine");
      end
    end
    wait_clk(2000);
    if (ray_todo == 0) begin
      report_error("the ray supply ran out before the measurement window opened");
    end
    read_core_counters(samples_start, drops_start, when_start);

    // window closes when the last ray enters the queue
    last_progress = cycle;
    while (ray_todo > 0 || ray_valid) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail("no progress in the measurement window");
      end
    end
    read_core_counters(samples_end, drops_end, when_end);

    worst = -1;
    dropped = 0;
    for (int core = 0; core < 4; core++) begin
      rate = (samples_end[core] - samples_start[core]) * SAMPLE_PERIOD * 100 / (when_end[core] - when_start[core]);
      $display("core %0d: %0d samples in %0d cycles, %0d samples dropped", core,
               samples_end[core] - samples_start[core], when_end[core] - when_start[core],
               drops_end[core] - drops_start[core]);
      if (worst < 0 || rate < worst) begin
        worst = rate;
      end
      dropped = dropped + drops_end[core] - drops_start[core];
    end

    wait_done();
    if (worst < RATE_GOAL_PCT) begin
      report_error($sformatf("sustained rate of %0d%% is below the goal of %0d%%", worst, RATE_GOAL_PCT));
    end
    if (worst < RATE_MODEL_FLOOR_PCT) begin
      report_error($sformatf("sustained rate of %0d%% is more than three points below the cycle model's 98.8%%",
                             worst));
    end
    $display("FIGURE sample_rate_pct %0d", worst);
    $display("FIGURE dropped_samples %0d", dropped);
    $display("FIGURE cycles %0d", last_pixel_cycle - start_cycle);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_clk: rst_n alone in mid-traffic, twice

  task automatic core_reset_in_traffic(input bit second, input logic [2:0] selection);
    longint release_cycle;
    rst_n = 1'b0;
    $display("cycle %0d: rst_n asserted with %0d rays outstanding", cycle, queue_tail - queue_head);
    wait_pclk(6);

    // rays wait at the port for the end of the reset
    send_rays(ray_next, 32, selection);

    // the good beat of model 0 waits at the load port
    if (second) begin
      load_source = SOURCE_WEIGHT;
      load_position = 0;
      load_todo = 1;
    end

    // accesses while the core domain is in reset
    if (!second) begin
      expect_error(1'b0, ADDR_CTRL, 32'h0, "during rst_n");
      expect_error(1'b1, ADDR_STEP, {28'h0, case_step ^ 4'h5}, "during rst_n");
      expect_reg(ADDR_ID, ID_VALUE);
      expect_error(1'b0, ADDR_STATUS, 32'h0, "during rst_n");
    end else begin
      expect_reg(ADDR_ID, ID_VALUE);
      expect_error(1'b1, ADDR_MODEL, 32'h0, "during rst_n");
      expect_error(1'b0, ADDR_LOAD_ADDR, 32'h0, "during rst_n");
      expect_error(1'b1, ADDR_CTRL, 32'h0, "during rst_n");
    end
    wait_pclk(4);
    random_delay();
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("cycle %0d: rst_n released", cycle);

    // the first access after the reset still finds the configuration on its way
    expect_error(1'b0, ADDR_STEP, 32'h0, "first access after rst_n");
    wait_config(1'b1);
    check_registers();
    while (first_ray_after_reset < 0) begin
      @(posedge clk);
      if (cycle - release_cycle > 20000) begin
        finish_fail("ray_ready did not rise after rst_n");
      end
    end
    $display("cycle %0d: first ray accepted, %0d cycles after rst_n ended", first_ray_after_reset,
             first_ray_after_reset - release_cycle);
  endtask

  // In test mode rst_n bypasses the synchronizers, so the ports close within
  // two clk edges of its fall. test_mode returns to 0 only once every
  // synchronizer stage holds 1 again, so that no second reset follows.
  task automatic test_mode_reset();
    real fall_time;
    test_mode = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    fall_time = $realtime;
    $display("cycle %0d: rst_n asserted in test mode with %0d rays outstanding", cycle, queue_tail - queue_head);
    repeat (2) @(posedge clk);
    #(0.3 * clk_period);
    if (ray_ready || load_ready) begin
      report_error($sformatf("ray_ready %b, load_ready %b two clk edges after rst_n fell in test mode",
                             ray_ready, load_ready));
    end
    @(posedge clk);
    #(0.3 * clk_period);
    if (ray_ready || load_ready || pix_valid) begin
      report_error($sformatf("ray_ready %b, load_ready %b, pix_valid %b three clk edges after rst_n fell in test mode",
                             ray_ready, load_ready, pix_valid));
    end
    hold_reset(fall_time);
    random_delay();
    rst_n = 1'b1;
    wait_pclk(5);
    test_mode = 1'b0;
    wait_config(1'b1);
    check_registers();
  endtask

  task automatic test_reset_clk();
    longint loads_before;

    read_case("basic", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    write_reg(ADDR_LOAD_TARGET, TARGET_OCC);
    write_reg(ADDR_LOAD_ADDR, 5);
    set_run(1'b1);

    // first reset, while the pixel port is held and the engine backs up
    pix_mode = PIX_RANDOM;
    pix_pct = 70;
    send_rays(0, 96, EXPECT_MODEL0);
    wait_pixels(8);
    pix_mode = PIX_HOLD;
    wait_clk(300 + random_below(200));
    random_delay();
    core_reset_in_traffic(1'b0, EXPECT_MODEL0);
    pix_mode = PIX_RANDOM;
    wait_done();

    // another register history: model 1 live, weights of model 0 as target
    write_reg(ADDR_STEP, 32'h0);
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_MODEL, 32'h1);
    write_reg(ADDR_STEP, {28'h0, case_step});
    set_run(1'b1);
    load_beats(TARGET_WEIGHT, 0, SOURCE_NOISE, 0, 1);
    write_reg(ADDR_LOAD_ADDR, 0);
    settle();
    send_rays(7, 96, EXPECT_MODEL1);
    wait_pixels(8);

    // second reset
    random_delay();
    loads_before = loads_accepted;
    core_reset_in_traffic(1'b1, EXPECT_MODEL1);
    wait_loads(loads_before + 1, 20000);
    $display("cycle %0d: weight beat accepted after rst_n", load_accept_cycle);
    wait_done();

    // model 0 again, with the beat written after the reset
    write_reg(ADDR_MODEL, 32'h0);
    settle();
    send_rays(0, case_n, EXPECT_MODEL0);
    wait_done();
    check_counters();

    // Third reset, in test mode, with an even quarter of model 0's weights
    // held in the cores. The odd quarter sent after the reset has no even
    // quarter before it, so it must be discarded and the render stays exact.
    set_run(1'b0);
    load_beats(TARGET_WEIGHT, 2, SOURCE_NOISE, 2, 1);
    set_run(1'b1);
    send_rays(0, 2 * case_n, EXPECT_MODEL0);
    wait_pixels(8);
    test_mode_reset();
    set_run(1'b0);
    load_beats(TARGET_WEIGHT, 3, SOURCE_NOISE, 3, 1);
    set_run(1'b1);
    send_rays(0, case_n, EXPECT_MODEL0);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_apb: presetn alone in mid-traffic

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic error;
    longint pixels_paused;

    read_case("basic", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    write_reg(ADDR_LOAD_TARGET, TARGET_OCC);
    write_reg(ADDR_LOAD_ADDR, 9);
    set_run(1'b1);
    pix_mode = PIX_RANDOM;
    pix_pct = 80;
    send_rays(0, 448, EXPECT_MODEL0);
    wait_pixels(1 + random_below(8));

    random_delay();
    presetn = 1'b0;
    $display("cycle %0d: presetn asserted", cycle);
    hold_reset($realtime);
    random_delay();
    presetn = 1'b1;

    // first access in the first pclk cycle after the reset
    apb_access(1'b1, ADDR_STEP, {28'h0, case_step}, rdata, error);
    $display("first write after presetn: pslverr %b", error);
    check_registers();

    // dispatch pauses and the rays in the cores finish
    wait_status(STATUS_PAUSED, 1'b1, 50);
    wait_status(STATUS_IDLE, 1'b1, 500);
    wait_clk(600);
    pixels_paused = pixels_received;
    wait_clk(3000);
    if (pixels_received != pixels_paused) begin
      report_error("pixels still leave while dispatch is paused after presetn");
    end
    if (queue_tail == queue_head) begin
      report_error("no ray waits in the queue after presetn");
    end
    $display("cycle %0d: paused with %0d rays waiting", cycle, queue_tail - queue_head);

    // reprogram and go on
    configure(case_step, 1'b0);
    set_run(1'b1);
    wait_done();
    check_counters();

    // status reads after eight more pulses
    status_pulses();
  endtask

  // status reads right after presetn alone
  localparam int STATUS_PULSES = 8;

  // pixels received by the end of a clk cycle, from the record of receive_pixel
  function automatic longint pixels_by(input longint when);
    longint count;
    count = pixels_since_reset;
    while (count > 0 && pixel_cycle[count] > when) begin
      count--;
    end
    return count;
  endfunction

  // The first read after presetn returns the copy from when presetn fell,
  // and a read from 8 pclk cycles after the pin rises a fresh one.
  task automatic status_pulses();
    logic [31:0] value;
    logic error;
    longint fall_cycle;
    longint rise_cycle;
    longint start_cycle;
    longint pclk_cycles;
    longint low;
    longint high;

    pix_mode = PIX_ALWAYS;
    send_rays(0, 1280, EXPECT_MODEL0);
    pclk_cycles = longint'($ceil(8.0 * pclk_period / clk_period));

    for (int pulse = 0; pulse < STATUS_PULSES; pulse++) begin
      wait_pixels(10);
      random_delay();
      presetn = 1'b0;
      fall_cycle = cycle;
      hold_reset($realtime, pulse % 4);
      random_delay();
      presetn = 1'b1;
      rise_cycle = cycle;

      // first access that the reset allows
      wait_pclk(4);
      apb_access(1'b0, ADDR_PIXEL_COUNT, 32'h0, value, error);
      low = pixels_by(fall_cycle - pclk_cycles);
      high = pixels_by(fall_cycle + 4);
      if (error) begin
        report_error("pslverr on the first read of PIXEL_COUNT after presetn");
      end else if (value < low || value > high) begin
        report_error($sformatf("PIXEL_COUNT reads %0d after presetn, expected %0d to %0d as when it fell",
                               value, low, high));
      end

      // fresh copy
      while (cycle < rise_cycle + pclk_cycles) begin
        wait_pclk(1);
      end
      start_cycle = cycle;
      apb_access(1'b0, ADDR_PIXEL_COUNT, 32'h0, value, error);
      low = pixels_by(start_cycle - pclk_cycles);
      if (error || value < low || value > pixels_since_reset) begin
        report_error($sformatf("PIXEL_COUNT reads %0d (pslverr %b) 8 pclk cycles after presetn, expected %0d to %0d",
                               value, error, low, pixels_since_reset));
      end
      $display("cycle %0d: presetn pulse %0d, PIXEL_COUNT %0d to %0d", cycle, pulse, value, pixels_since_reset);

      configure(case_step, 1'b0);
      set_run(1'b1);
    end
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_both, first part: transfers in the first cycle after each reset

  localparam int LEVEL0_BEATS = 32;

  task automatic wait_first_hash(input longint loads_before, input int count);
    wait_loads(loads_before + count, 40000);
    $display("cycle %0d: last of %0d hash beats accepted", load_accept_cycle, count);
  endtask

  task automatic first_cycle_render();
    if (shadow[2] != {28'h0, case_step}) begin
      configure(case_step, 1'b0);
    end
    set_run(1'b1);
    wait_done();
    send_rays(1, case_n - 1, EXPECT_MODEL0);
    wait_done();
  endtask

  task automatic arm_first_cycle(input int count);
    load_source = SOURCE_HASH;
    load_position = 0;
    load_todo = count;
    send_rays(0, 1, EXPECT_MODEL0);
    pix_mode = PIX_FIRST;
    pix_wait = 1 + random_below(6);
  endtask

  task automatic first_cycle_transfers();
    longint loads_before;
    real fall_time;

    read_case("basic", 1'b0);

    // power-on reset with a ray and the first hash beat waiting
    loads_before = loads_accepted;
    arm_first_cycle(HASH_BEATS);
    power_on();
    wait_first_hash(loads_before, HASH_BEATS);
    load_beats(TARGET_OCC, 0, SOURCE_OCC, 0, OCC_BEATS);
    load_beats(TARGET_WEIGHT, 0, SOURCE_WEIGHT, 0, WEIGHT_BEATS);
    first_cycle_render();

    // rst_n alone; bank 0's level-0 words (beats 0 to 31) are spoilt first
    // and reloaded after the reset, so a lost or misplaced first beat shows
    set_run(1'b0);
    load_beats(TARGET_HASH, 0, SOURCE_NOISE, 0, LEVEL0_BEATS);
    write_reg(ADDR_LOAD_ADDR, 0);
    settle();
    random_delay();
    rst_n = 1'b0;
    fall_time = $realtime;
    wait_clk(2 * GRACE);
    loads_before = loads_accepted;
    arm_first_cycle(LEVEL0_BEATS);
    hold_reset(fall_time);
    random_delay();
    rst_n = 1'b1;
    wait_config(1'b1);
    check_registers();
    wait_first_hash(loads_before, LEVEL0_BEATS);
    first_cycle_render();

    // presetn alone; the load index is put back to 0 first, since only rst_n
    // and writes of LOAD_ADDR set it
    set_run(1'b0);
    load_beats(TARGET_HASH, 0, SOURCE_NOISE, 0, LEVEL0_BEATS);
    write_reg(ADDR_LOAD_ADDR, 0);
    settle();
    random_delay();
    presetn = 1'b0;
    fall_time = $realtime;
    wait_clk(2 * GRACE);
    loads_before = loads_accepted;
    arm_first_cycle(LEVEL0_BEATS);
    hold_reset(fall_time);
    random_delay();
    presetn = 1'b1;
    wait_pclk(4);
    check_registers();
    wait_first_hash(loads_before, LEVEL0_BEATS);
    first_cycle_render();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_both, second part: resets at minimum length around an APB write

  task automatic sweep_point(input int kind, input real offset);
    real length;
    logic [31:0] rdata;
    logic error;
    logic [3:0] new_step;
    longint release_cycle;

    // running engine with a few rays in flight
    wait_config();
    if (shadow[1] != 32'h1) begin
      configure(case_step, 1'b0);
      set_run(1'b1);
    end
    send_rays(random_below(case_n), 4 + random_below(6), EXPECT_INDEX);
    wait_clk(random_below(100));

    new_step = shadow[2][3:0] ^ 4'h1;
    length = reset_minimum();
    @(posedge pclk);
    fork
      apb_access(1'b1, ADDR_STEP, {28'h0, new_step}, rdata, error);
      begin
        #(pclk_period + offset);
        if (kind != 2) begin
          rst_n = 1'b0;
        end
        if (kind != 1) begin
          presetn = 1'b0;
        end
        #(length);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    release_cycle = cycle;

    // registers after the reset
    wait_pclk(4);
    wait_config(kind != 2);
    check_registers();
    wait_status(STATUS_READY, 1'b1, 50);
  endtask

  // The first part leaves the case loaded and checked by a full render, so
  // the second part goes on without a load.
  task automatic test_reset_both();
    int points;

    first_cycle_transfers();
    pix_mode = PIX_RANDOM;
    pix_pct = 80;

    // both resets, rst_n alone and presetn alone
    for (int kind = 0; kind < 3; kind++) begin
      points = 0;
      for (int whole = -1; whole <= 6; whole++) begin
        sweep_point(kind, whole * pclk_period);
        points++;
      end
      for (int step = 1; step <= 12; step += 2) begin
        sweep_point(kind, 2.0 * pclk_period + step * clk_period);
        points++;
      end
      $display("cycle %0d: %0d reset points of kind %0d done", cycle, points, kind);
    end

    // full check of a short render
    wait_config();
    stop_rays();
    configure(case_step, 1'b0);
    set_run(1'b1);
    wait_done();
    send_rays(0, case_n, EXPECT_MODEL0);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // blank rays

  // Rays with a zero step in an empty voxel take no sample, so their pixel is
  // RGBA 0. They are added after the case's rays, and the ray order puts
  // BLANKS_PER_RAY of them after each case ray.
  task automatic add_blank_rays();
    int blanks;
    logic [14:0] voxel;
    logic [23:0] pixel;
    blanks = 0;
    for (int word = 0; word < OCC_BEATS && blanks < BLANK_RAYS; word++) begin
      for (int bit_index = 0; bit_index < 128 && blanks < BLANK_RAYS; bit_index++) begin
        if (!case_occ[word][bit_index]) begin
          voxel = {word[7:3], word[2:0], bit_index[6:5], bit_index[4:0]};
          pixel = 24'hB0_0000 + 24'(blanks);
          case_rays[case_n + blanks] = {8'h00, pixel, 48'h0,
                                        {voxel[14:10], 11'h400}, {voxel[9:5], 11'h400}, {voxel[4:0], 11'h400}};
          case_expect0[case_n + blanks] = {8'h00, pixel, 32'h0};
          case_expect1[case_n + blanks] = {8'h00, pixel, 32'h0};
          case_counts[case_n + blanks] = 64'h0;
          blanks++;
        end
      end
    end
    if (blanks < BLANK_RAYS) begin
      finish_fail($sformatf("case %s has only %0d empty voxels", case_name, blanks));
    end
    order_n = 0;
    for (int ray = 0; ray < case_n; ray++) begin
      ray_order[order_n++] = ray;
      for (int blank = 0; blank < BLANKS_PER_RAY; blank++) begin
        ray_order[order_n++] = case_n + (ray * BLANKS_PER_RAY + blank) % BLANK_RAYS;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: random stalls on every port

  task automatic test_backpressure();
    read_case("basic", 1'b0);
    power_on();
    load_gap_pct = 40;
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);

    // unlisted addresses and reserved bits
    expect_reg(12'h024, 32'h0);
    expect_reg(12'h03C, 32'h0);
    expect_reg(12'h060, 32'h0);
    expect_reg(12'hFFC, 32'h0);
    write_reg(12'h030, 32'hFFFF_FFFF);
    write_reg(ADDR_STEP, {28'hFFFF_FFF, case_step});
    check_registers();

    ray_gap_pct = 30;
    pix_mode = PIX_RANDOM;
    pix_pct = 50;
    send_rays(0, 3 * case_n, EXPECT_MODEL0);
    wait_pixels(case_n / 2);

    // a long stall fills the reorder buffer, then every core drains at once
    pix_mode = PIX_HOLD;
    wait_clk(3000);
    pix_mode = PIX_ALWAYS;
    wait_pixels(case_n / 4);
    pix_pct = 15;
    pix_mode = PIX_RANDOM;
    wait_pixels(case_n / 2);
    pix_pct = 90;
    ray_gap_pct = 70;
    wait_done();

    // blank rays between the case's rays, so that pixels leave every core in bursts
    add_blank_rays();
    ray_gap_pct = 0;
    send_rays(0, 2 * order_n, EXPECT_MODEL0);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // swap: model swap with rays in flight

  task automatic test_swap();
    logic [31:0] status;
    longint loads_before;
    longint accepted_at;
    int drained_low;
    int late_reads;

    read_case("swap", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    wait_status(STATUS_DRAINED, 1'b1, 10);

    pix_mode = PIX_RANDOM;
    pix_pct = 80;
    send_rays(0, 4 * case_n, EXPECT_SWAP);
    while (rays_accepted < case_n + case_n / 4) begin
      @(posedge clk);
    end
    write_reg(ADDR_MODEL, 32'h1);
    settle();

    // the old model's weights are overwritten with noise, which no pixel may show
    loads_before = loads_accepted;
    start_load(TARGET_WEIGHT, 0, SOURCE_NOISE, 0, MODEL_BEATS);
    drained_low = 0;
    while (loads_accepted == loads_before) begin
      read_reg(ADDR_STATUS, status);
      if (!status[STATUS_DRAINED]) begin
        drained_low++;
      end
      if (drained_low > 2000) begin
        finish_fail("STATUS.drained stays 0 after the swap");
      end
    end
    accepted_at = load_accept_cycle;
    $display("cycle %0d: first beat of the old model accepted after %0d reads of drained = 0",
             accepted_at, drained_low);
    if (drained_low == 0) begin
      report_error("STATUS.drained never read 0 while rays of the old model were in flight");
    end

    // once the beat went in, drained stays 1
    wait_pclk(10);
    for (late_reads = 0; late_reads < 4; late_reads++) begin
      read_reg(ADDR_STATUS, status);
      if (!status[STATUS_DRAINED]) begin
        report_error("STATUS.drained reads 0 after the old model's weights were accepted");
      end
    end
    wait_loads(loads_before + MODEL_BEATS, 20000);
    wait_done();
    $display("swap: %0d pixels of model 0, then %0d of model 1", swap_model0, swap_model1);
    if (!swap_seen || swap_model0 == 0) begin
      report_error("the swap did not show in the pixels");
    end
    batches_with_writes(48);
    check_counters();
  endtask

  // Batches of four rays of model 1, one for each core, while noise goes to
  // model 0's rows without a break. A weight write that meets the wait after
  // a core's last sample must not hold that sample until another one comes.
  task automatic batches_with_writes(input int batches);
    longint loads_first;
    longint loads_base;
    longint start;
    bit stop;
    write_reg(ADDR_LOAD_TARGET, TARGET_WEIGHT);
    write_reg(ADDR_LOAD_ADDR, 0);
    settle();
    loads_first = loads_accepted;
    loads_base = loads_accepted;
    load_source = SOURCE_NOISE;
    load_position = 0;
    load_todo = 1 << 30;
    stop = 1'b0;
    fork
      begin
        for (int batch = 0; batch < batches; batch++) begin
          send_rays(4 * batch, 4, EXPECT_MODEL1);
          start = cycle;
          while (ray_todo > 0 || ray_valid || queue_head != queue_tail) begin
            @(posedge clk);
            if (cycle - start > BATCH_LIMIT) begin
              finish_fail($sformatf("batch %0d of four rays not done after %0d cycles of weight writes",
                                    batch, BATCH_LIMIT));
            end
          end
        end
        stop = 1'b1;
      end

      // beats from index 64 on belong to the live model and are held, so the
      // index goes back to 0 after every 64
      while (!stop) begin
        wait (stop || loads_accepted >= loads_base + MODEL_BEATS);
        if (!stop) begin
          loads_base = loads_base + MODEL_BEATS;
          write_reg(ADDR_LOAD_ADDR, 0);
        end
      end
    join
    $display("cycle %0d: %0d batches done with %0d noise beats written", cycle, batches,
             loads_accepted - loads_first);
    load_todo = 0;
    if (load_valid) begin
      write_reg(ADDR_LOAD_ADDR, 0);
      while (load_valid) begin
        @(posedge clk);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // loads_busy: loads held while rendering, then occupancy reload

  task automatic held_beat(input int target, input int first, input int source, input int position,
                           input string what);
    longint loads_before;
    longint released;
    loads_before = loads_accepted;
    start_load(target, first, source, position, 1);
    wait_done();
    wait_clk(1500);
    if (loads_accepted != loads_before) begin
      report_error($sformatf("%s accepted at cycle %0d while CTRL.run = 1", what, load_accept_cycle));
    end
    released = cycle;
    write_reg(ADDR_CTRL, 32'h0);
    wait_loads(loads_before + 1, 5000);
    $display("cycle %0d: %s accepted %0d cycles after the write of CTRL.run = 0 began", load_accept_cycle,
             what, load_accept_cycle - released);
  endtask

  task automatic test_loads_busy();
    longint loads_before;

    read_case("occ_reload", 1'b1);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    pix_mode = PIX_RANDOM;
    pix_pct = 80;

    // a hash beat sent while rays march, rewritten with its own data
    send_rays(0, case_n, EXPECT_MODEL0);
    while (rays_accepted < case_n / 4) begin
      @(posedge clk);
    end
    held_beat(TARGET_HASH, 37, SOURCE_HASH, 37, "hash beat");

    // a beat of the live model while idle and running
    set_run(1'b1);
    held_beat(TARGET_WEIGHT, 5, SOURCE_WEIGHT, 5, "live-model weight beat");

    // occupancy reload over the cached word
    set_run(1'b1);
    send_rays(0, case_n, EXPECT_MODEL0);
    while (rays_accepted < case_n + case_n / 4 && ray_todo > 0) begin
      @(posedge clk);
    end
    loads_before = loads_accepted;
    start_load(TARGET_OCC, 0, SOURCE_OCC2, 0, OCC_BEATS);
    wait_done();
    wait_clk(1000);
    if (loads_accepted != loads_before) begin
      report_error($sformatf("occupancy beat accepted at cycle %0d while CTRL.run = 1", load_accept_cycle));
    end
    set_run(1'b0);
    wait_loads(loads_before + OCC_BEATS, 20000);
    set_run(1'b1);
    send_rays(0, case_n, EXPECT_SECOND0);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // retire and zero

  task automatic test_stream(input string name, input int passes);
    read_case(name, 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    pix_mode = PIX_RANDOM;
    pix_pct = 90;
    send_rays(0, passes * case_n, EXPECT_MODEL0);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // zero: a short step ends the ray at its first position

  localparam int SHORT_LATENCY = 512;
  localparam int SHORT_SPACING = 16;
  localparam int BATCH_MIN = 64;
  localparam int CORES = rme_pkg::CORES;

  // axes with a step outside -127 to 127
  function automatic int long_axes(input logic [127:0] ray);
    logic signed [15:0] delta;
    int count;
    count = 0;
    for (int axis = 0; axis < 3; axis++) begin
      delta = $signed(ray[48 + 16 * axis +: 16]) >>> case_step;
      if (delta > 16'sd127 || delta < -16'sd127) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic short_ray(input logic [127:0] ray);
    return long_axes(ray) == 0;
  endfunction

  // the case's rays with this many long axes, each once per core in a row
  task automatic order_on_every_core(input int axes);
    order_n = 0;
    for (int ray = 0; ray < case_n; ray++) begin
      if (long_axes(case_rays[ray]) == axes) begin
        for (int copy = 0; copy < CORES; copy++) begin
          ray_order[order_n++] = ray;
        end
      end
    end
  endtask

  function automatic logic negative_ray(input logic [127:0] ray);
    for (int axis = 0; axis < 3; axis++) begin
      if (ray[48 + 16 * axis + 15]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // word {z, y[4:2]}, bit {y[1:0], x} of the start voxel
  function automatic logic start_occupied(input logic [127:0] ray);
    logic [4:0] x;
    logic [4:0] y;
    logic [4:0] z;
    x = ray[15:11];
    y = ray[31:27];
    z = ray[47:43];
    return case_occ[{z, y[4:2]}][{y[1:0], x}];
  endfunction

  // rst_n clears every ray in flight, so that a run goes on after a ray that never ends
  task automatic clear_engine();
    stop_rays();
    random_delay();
    rst_n = 1'b0;
    hold_reset($realtime);
    rst_n = 1'b1;
    wait_config(1'b1);
    check_registers();
    while (ray_valid) begin
      @(posedge clk);
    end
    wait_done();
  endtask

  // The rays of ray_order, each within limit cycles of its acceptance (0 for no
  // limit) and all within total cycles. Gives the cycles from the start to the
  // last pixel, or -1 after a miss.
  task automatic bounded_stream(input int limit, input longint total, input string what, output longint taken);
    longint start;
    wait_done();
    latency_missed = 1'b0;
    latency_worst = 0;
    latency_limit = limit;
    start = cycle;
    send_rays(0, order_n, EXPECT_MODEL0);
    taken = -1;
    while (ray_todo > 0 || ray_valid || queue_head != queue_tail) begin
      @(posedge clk);
      if (latency_missed || cycle - start > total) begin
        latency_limit = 0;
        report_error($sformatf("%s: %s after %0d cycles, %0d of %0d rays unanswered", what,
                               latency_missed ? $sformatf("a pixel missed its limit of %0d cycles", limit)
                                              : $sformatf("not done within %0d cycles", total),
                               cycle - start, queue_tail - queue_head + ray_todo, order_n));
        clear_engine();
        return;
      end
    end
    latency_limit = 0;
    taken = last_pixel_cycle - start;
    $display("cycle %0d: %s, %0d rays in %0d cycles, longest wait for a pixel %0d cycles", cycle, what,
             order_n, taken, latency_worst);
  endtask

  // Every short-step ray alone returns its pixel within SHORT_LATENCY cycles, and
  // rays behind a batch of tiny negative steps in occupied voxels are not held back.
  task automatic short_step_bounds();
    int ordinary [$];
    int tiny [$];
    longint alone;
    longint behind;
    longint allowance;
    int batch;

    for (int ray = 0; ray < case_n; ray++) begin
      if (!short_ray(case_rays[ray])) begin
        ordinary.push_back(ray);
      end else if (negative_ray(case_rays[ray]) && start_occupied(case_rays[ray])) begin
        tiny.push_back(ray);
      end
    end
    if (tiny.size() == 0 || ordinary.size() == 0) begin
      finish_fail($sformatf("case %s has %0d tiny negative and %0d ordinary rays", case_name, tiny.size(),
                            ordinary.size()));
    end
    pix_mode = PIX_ALWAYS;

    // Each short ray alone, spaced so that no core has more than one to do. A
    // spaced ray meets every core with its credits back, so round robin dispatch
    // gives four copies in a row to the four cores.
    order_on_every_core(0);
    ray_spacing = SHORT_SPACING;
    bounded_stream(SHORT_LATENCY, 1000000, {case_name, " short rays spaced"}, alone);
    ray_spacing = 0;

    // the ordinary rays alone, then behind the batch
    order_n = 0;
    foreach (ordinary[i]) begin
      ray_order[order_n++] = ordinary[i];
    end
    bounded_stream(0, STALL_LIMIT, {case_name, " ordinary rays"}, alone);
    batch = (tiny.size() < BATCH_MIN) ? BATCH_MIN : tiny.size();
    order_n = 0;
    for (int i = 0; i < batch; i++) begin
      ray_order[order_n++] = tiny[i % tiny.size()];
    end
    foreach (ordinary[i]) begin
      ray_order[order_n++] = ordinary[i];
    end

    // Each batch ray takes one sample, which four cores composite in a quarter of
    // SAMPLE_PERIOD each. Twice that and one march of the longest legal ray are allowed.
    allowance = 2 * batch * SAMPLE_PERIOD / 4 + 512;
    if (alone >= 0) begin
      bounded_stream(0, alone + allowance, $sformatf("%s ordinary rays behind %0d tiny negative steps", case_name,
                                                     batch), behind);
    end
    order_n = 0;
    pix_mode = PIX_RANDOM;
  endtask

  // Each ray with a single long axis four times in a row, spaced like the short
  // rays, so that the short-step test of every core sees it. The legal rays of
  // the short case take a second sample that changes their pixel, so a core that
  // ends one after its first position gives a wrong pixel.
  task automatic single_axis_on_every_core();
    longint taken;
    order_on_every_core(1);
    if (order_n == 0) begin
      finish_fail($sformatf("case %s has no ray with a single long axis", case_name));
    end
    pix_mode = PIX_ALWAYS;
    ray_spacing = SHORT_SPACING;
    bounded_stream(0, STALL_LIMIT, {case_name, " single-axis rays on every core"}, taken);
    ray_spacing = 0;
    order_n = 0;
    pix_mode = PIX_RANDOM;
  endtask

  task automatic test_zero();
    test_stream("zero", 2);
    short_step_bounds();
    single_axis_on_every_core();
    read_case("short", 1'b0);
    set_run(1'b0);
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    short_step_bounds();
    single_axis_on_every_core();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // slots: every core holds 64 rays, and those of the top slots end last

  localparam int SLOT_GAP = 20000;

  // The rays left in a core at the end hold at most 9 x 512 positions, so no
  // pixel may wait SLOT_GAP cycles for the one before it.
  task automatic test_slots();
    longint start;
    read_case("slots", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    pix_mode = PIX_ALWAYS;
    start = cycle;
    last_pixel_cycle = cycle;
    send_rays(0, case_n, EXPECT_MODEL0);
    while (ray_todo > 0 || ray_valid || queue_head != queue_tail) begin
      @(posedge clk);
      if (cycle - last_pixel_cycle > SLOT_GAP) begin
        finish_fail($sformatf("no pixel for %0d cycles with %0d rays in flight", SLOT_GAP, queue_tail - queue_head));
      end
    end
    $display("cycle %0d: %0d rays in %0d cycles", cycle, case_n, last_pixel_cycle - start);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // drops: the drop counters past bit 14 on every core

  // A lone ray takes two samples and about ten more that are dropped, 12 MLP
  // passes in all. One ray every 48 cycles gives each core a ray every 192.
  localparam int DROP_SPACING = 48;
  localparam int DROP_RAY_LIMIT = 8000;
  localparam int DROP_READ_PERIOD = 3000;
  localparam longint DROP_TARGET = 1 << 14;

  // every counter value must be at least the one read before it
  task automatic read_rising_counters(inout longint samples [4], inout longint drops [4]);
    longint samples_now [4];
    longint drops_now [4];
    longint when [4];
    read_core_counters(samples_now, drops_now, when);
    for (int core = 0; core < 4; core++) begin
      if (samples_now[core] < samples[core]) begin
        report_error($sformatf("SAMPLES%0d reads %0d after %0d", core, samples_now[core], samples[core]));
      end
      if (drops_now[core] < drops[core]) begin
        report_error($sformatf("DROPS%0d reads %0d after %0d", core, drops_now[core], drops[core]));
      end
      samples[core] = samples_now[core];
      drops[core] = drops_now[core];
    end
  endtask

  // A core that holds one ray keeps sampling it until the stop arrives, so
  // rays are spaced to keep about one in each core. Rays go in until DROPS1
  // reads DROP_TARGET or more, or DROP_RAY_LIMIT rays have gone.
  task automatic test_drops();
    longint samples [4];
    longint drops [4];
    longint start;
    longint next_read;
    logic below_seen;
    logic above_seen;

    read_case("drops", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    set_run(1'b1);
    pix_mode = PIX_ALWAYS;
    for (int core = 0; core < 4; core++) begin
      samples[core] = 0;
      drops[core] = 0;
    end
    below_seen = 1'b0;
    above_seen = 1'b0;
    start = cycle;
    ray_spacing = DROP_SPACING;
    send_rays(0, DROP_RAY_LIMIT, EXPECT_MODEL0);

    // counters while the rays go in and drain
    last_progress = cycle;
    next_read = cycle;
    while (ray_todo > 0 || ray_valid || queue_head != queue_tail) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_fail($sformatf("no progress: %0d rays to send, %0d pixels missing", ray_todo, queue_tail - queue_head));
      end
      if (cycle >= next_read) begin
        read_rising_counters(samples, drops);
        if (drops[1] < DROP_TARGET) begin
          below_seen = 1'b1;
        end else begin
          above_seen = 1'b1;
          stop_rays();
        end
        next_read = cycle + DROP_READ_PERIOD;
      end
    end
    ray_spacing = 0;
    read_rising_counters(samples, drops);
    if (!below_seen || !above_seen || drops[1] < DROP_TARGET) begin
      report_error($sformatf("DROPS1 was not read below and then above %0d (last %0d)", DROP_TARGET, drops[1]));
    end

    for (int core = 0; core < 4; core++) begin
      $display("core %0d: %0d samples composited, %0d dropped", core, samples[core], drops[core]);
    end
    $display("cycle %0d: %0d rays in %0d cycles", cycle, rays_accepted, last_pixel_cycle - start);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_ports: ray and load transfers around falls of presetn

  localparam int FALLS_HASH = 12;
  localparam int FALLS_OCC = 10;
  localparam int FALLS_WEIGHT = 10;
  localparam int LAST_OPEN_EDGE = 4;
  localparam int RAYS_PER_FALL = 7;
  localparam int STOP_EDGE = 10;
  localparam int REOPEN_LIMIT = 5000;

  // ray and load transfers, by the number of the clk edge that takes them
  logic port_watch = 1'b0;
  longint ray_edges [$];
  longint load_edges [$];

  // values at a falling edge are those that the next rising edge samples
  always @(negedge clk) begin : port_monitor
    if (port_watch && ports_live) begin
      if (ray_valid && ray_ready) begin
        ray_edges.push_back(cycle + 1);
      end
      if (load_valid && load_ready) begin
        load_edges.push_back(cycle + 1);
      end
    end
  end

  int falls_done = 0;
  int falls_total = 0;
  int fall_phase_offset = 0;
  int late_falls [2] = '{0, 0};
  int early_falls [2] = '{0, 0};
  int edge_worst [2] = '{-1000, -1000};
  string port_names [2] = '{"ray", "load"};
  int hash_repairs [$];

  // Gives the edge of the last transfer before the rise, counted from the
  // first rising edge after the fall, and the first transfer after the rise
  // in cycles. A transfer after LAST_OPEN_EDGE is an error, and so is one
  // within 2 pclk cycles of the rise (closed_cycle), because the APB side is
  // still in reset then and cannot have sent the default configuration.
  task automatic judge_port(input int port, input longint edges [$], input longint fall_cycle,
                            input longint rise_cycle, input longint closed_cycle, output int last,
                            output longint reopen);
    int late;
    last = -1000;
    reopen = -1;
    late = 0;
    foreach (edges[i]) begin
      if (edges[i] <= rise_cycle) begin
        last = int'(edges[i] - fall_cycle);
        if (last > LAST_OPEN_EDGE) begin
          late++;
        end
      end else if (reopen < 0) begin
        reopen = edges[i] - rise_cycle;
      end
    end
    if (last > edge_worst[port]) begin
      edge_worst[port] = last;
    end

    if (late > 0) begin
      if (late_falls[port] == 0) begin
        report_error($sformatf("%s port: %0d transfers after edge %0d of the fall of presetn, the last at edge %0d",
                               port_names[port], late, LAST_OPEN_EDGE, last));
      end
      late_falls[port]++;
    end
    if (reopen >= 0 && rise_cycle + reopen <= closed_cycle) begin
      if (early_falls[port] == 0) begin
        report_error($sformatf("%s port: a transfer %0d cycles after presetn rose, within 2 pclk cycles (%0d cycles)",
                               port_names[port], reopen, closed_cycle - rise_cycle));
      end
      early_falls[port]++;
    end
  endtask

  // One fall of presetn, the shortest pulse or a quarter or half pclk cycle
  // longer, in a stream of beats of one target, with rays on offer from the
  // first edge after it. Gives the beat to go on from.
  task automatic port_fall(input int target, output int resume);
    real clk_fraction;
    real pclk_fraction;
    real clk_edge_time;
    real fall_time;
    real pclk_position;
    real length;
    longint fall_cycle;
    longint rise_cycle;
    longint closed_cycle;
    longint ray_reopen;
    longint load_reopen;
    int ray_last;
    int load_last;
    int held;
    int index;

    // falls spread over both clock periods, never within 10% of a clk edge
    index = falls_done;
    falls_done++;
    clk_fraction = 0.1 + 0.8 * ((index * 7 + fall_phase_offset) % falls_total + 0.5) / falls_total;
    pclk_fraction = ((index * 11 + fall_phase_offset) % falls_total + 0.5) / falls_total;
    length = reset_minimum() + (index % 3) * 0.25 * pclk_period;

    @(posedge pclk);
    #(pclk_fraction * pclk_period);
    @(posedge clk);
    clk_edge_time = $realtime;
    #(0.05 * clk_period);
    ray_edges.delete();
    load_edges.delete();
    send_rays(ray_next, RAYS_PER_FALL, EXPECT_MODEL0);
    #(clk_edge_time + clk_fraction * clk_period - $realtime);
    fall_time = $realtime;
    presetn = 1'b0;
    fall_cycle = cycle;

    // no new beat once the ports must be closed, so only the one on offer waits
    while (cycle < fall_cycle + STOP_EDGE) begin
      @(posedge clk);
    end
    #(0.1 * clk_period);
    load_todo = 0;
    held = load_valid ? load_position - 1 : -1;

    #(fall_time + length - $realtime);
    presetn = 1'b1;
    rise_cycle = cycle;
    #(2.0 * pclk_period);
    closed_cycle = cycle;

    // the ray and the beat on offer go in with the default configuration
    while (ray_todo > 0 || ray_valid || load_valid) begin
      @(posedge clk);
      if (cycle - rise_cycle > REOPEN_LIMIT) begin
        finish_fail($sformatf("ports still closed %0d cycles after presetn rose (ray_valid %b, load_valid %b)",
                              REOPEN_LIMIT, ray_valid, load_valid));
      end
    end
    @(negedge clk);

    judge_port(0, ray_edges, fall_cycle, rise_cycle, closed_cycle, ray_last, ray_reopen);
    judge_port(1, load_edges, fall_cycle, rise_cycle, closed_cycle, load_last, load_reopen);
    pclk_position = (fall_time - pclk_phase) / pclk_period;
    $display("INFO fall %0d of presetn at %0.2f of a clk cycle and %0.2f of a pclk cycle, %0.1f ns low: %s", index,
             (fall_time - clk_edge_time) / clk_period, pclk_position - $floor(pclk_position), length,
             $sformatf("last ray at edge %0d, last beat at edge %0d, first ray and beat %0d and %0d cycles after the rise",
                       ray_last, load_last, ray_reopen, load_reopen));

    // The held beat went to the current index of target 0. For the hash
    // table that is its own place, otherwise the hash word is restored later.
    resume = load_position;
    if (held >= 0) begin
      if (target == TARGET_HASH) begin
        resume = held + 1;
      end else begin
        hash_repairs.push_back(held);
        resume = held;
      end
    end

    // weight quarters go in pairs from an even one
    if (target == TARGET_WEIGHT) begin
      resume = resume & ~1;
    end
    wait_config();
  endtask

  // All beats of a target from the case, with falls spread over the stream
  task automatic stream_with_falls(input int target, input int source, input int beats, input int falls);
    int resume;
    int spacing;
    longint start;
    spacing = beats / (falls + 1);
    start_load(target, 0, source, 0, beats);
    for (int fall = 0; fall < falls; fall++) begin
      start = cycle;
      while (load_position < (fall + 1) * spacing) begin
        @(posedge clk);
        if (cycle - start > 20 * beats) begin
          finish_fail($sformatf("load stalled at beat %0d of target %0d", load_position, target));
        end
      end
      port_fall(target, resume);
      start_load(target, resume, source, resume, beats - resume);
    end
    start = cycle;
    while (load_todo > 0 || load_valid) begin
      @(posedge clk);
      if (cycle - start > 20 * beats) begin
        finish_fail($sformatf("load stalled at beat %0d of target %0d", load_position, target));
      end
    end
    $display("cycle %0d: %0d beats of target %0d with %0d falls of presetn", cycle, beats, target, falls);
  endtask

  // Every memory holds the inverse of the case first. The case's beats then
  // go in across falls of presetn, the hash table first, so that a wrong write
  // of a later target to the hash table stays, and a full render of both
  // models shows every lost or misplaced beat.
  task automatic test_reset_ports();
    read_case("basic", 1'b0);
    power_on();
    load_invert = 1'b1;
    load_all();
    load_invert = 1'b0;

    falls_total = FALLS_HASH + FALLS_OCC + FALLS_WEIGHT;
    fall_phase_offset = random_below(falls_total);
    pix_mode = PIX_ALWAYS;
    port_watch = 1'b1;
    stream_with_falls(TARGET_HASH, SOURCE_HASH, HASH_BEATS, FALLS_HASH);
    stream_with_falls(TARGET_OCC, SOURCE_OCC, OCC_BEATS, FALLS_OCC);
    stream_with_falls(TARGET_WEIGHT, SOURCE_WEIGHT, WEIGHT_BEATS, FALLS_WEIGHT);
    port_watch = 1'b0;

    $display("INFO last transfer after a fall of presetn at edge %0d (ray port %0d, load port %0d)",
             (edge_worst[0] > edge_worst[1]) ? edge_worst[0] : edge_worst[1], edge_worst[0], edge_worst[1]);
    for (int port = 0; port < 2; port++) begin
      if (late_falls[port] > 0 || early_falls[port] > 0) begin
        report_error($sformatf("%s port: transfers after edge %0d in %0d of %0d falls, within 2 pclk cycles of the rise in %0d",
                               port_names[port], LAST_OPEN_EDGE, late_falls[port], falls_total, early_falls[port]));
      end
    end

    // hash words that held beats went to
    foreach (hash_repairs[i]) begin
      load_beats(TARGET_HASH, hash_repairs[i], SOURCE_HASH, hash_repairs[i], 1);
    end

    // the rays taken across the falls, then the whole case with each model
    $display("cycle %0d: %0d rays wait in the queue", cycle, queue_tail - queue_head);
    configure(case_step, 1'b0);
    set_run(1'b1);
    wait_done();
    send_rays(0, case_n, EXPECT_MODEL0);
    wait_done();
    write_reg(ADDR_MODEL, 32'h1);
    settle();
    send_rays(0, case_n, EXPECT_MODEL1);
    wait_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // load_index: the beat index after register writes without idle cycles

  localparam int SEQUENCE_STEP = 0;
  localparam int SEQUENCE_ADDR = 1;
  localparam int SEQUENCE_TARGET = 2;
  localparam int SEQUENCES = 3;
  localparam int SPACINGS = 3;
  localparam int SEGMENTS = SEQUENCES * SPACINGS;

  string sequence_names [SEQUENCES] = '{"STEP, LOAD_ADDR, LOAD_ADDR", "LOAD_ADDR, LOAD_ADDR, LOAD_ADDR",
                                         "LOAD_TARGET, LOAD_ADDR, LOAD_ADDR"};
  string target_names [3] = '{"hash", "occupancy", "weight"};
  int sequence_idle [SPACINGS] = '{0, 1, 3};

  // APB phases, by the number of the pclk edge that samples them
  longint pclk_edges = 0;
  longint setup_edge = 0;
  longint access_edge = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  always @(negedge pclk) begin : apb_phases
    if (psel && !penable) begin
      setup_edge = pclk_edges + 1;
    end
    if (psel && penable) begin
      access_edge = pclk_edges + 1;
    end
  end

  // Register writes with idle pclk cycles between them, none for back to back.
  // The spacing on the bus is checked, because the hazard needs it exactly.
  task automatic write_sequence(input logic [11:0] addresses [$], input logic [31:0] values [$], input int idle);
    logic [31:0] rdata;
    logic error;
    longint previous_access;
    previous_access = 0;
    foreach (addresses[i]) begin
      if (i > 0 && idle > 1) begin
        wait_pclk(idle - 1);
      end
      apb_access(1'b1, addresses[i], values[i], rdata, error, i > 0 && idle == 0);
      if (error) begin
        report_error($sformatf("pslverr on a write of %h to %h", values[i], addresses[i]));
      end
      if (i > 0 && setup_edge - previous_access - 1 != longint'(idle)) begin
        report_error($sformatf("write %0d of a sequence came after %0d idle pclk cycles, not %0d", i,
                               setup_edge - previous_access - 1, idle));
      end
      previous_access = access_edge;
    end
  endtask

  // index below beats that differs from those given
  function automatic int other_index(input int beats, input int first, input int second, input int third);
    int index;
    do begin
      index = random_below(beats);
    end while (index == first || index == second || index == third);
    return index;
  endfunction

  // The segment holds the inverse before its sequence, and the index and the
  // earlier values of LOAD_ADDR all differ from first, so a beat written
  // anywhere but at the last value leaves an inverse word behind.
  task automatic index_segment(input int target, input int source, input int first, input int count,
                               input int kind, input int idle, input bit parked);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int beats;
    int index_before;
    int decoy;
    longint loads_before;

    // inverse words, then the index left there or parked by a write
    load_invert = 1'b1;
    load_beats(target, first, source, first, count);
    load_invert = 1'b0;
    beats = target_beats(target);
    index_before = first + count;
    if (parked) begin
      index_before = other_index(beats, first, first + count, -1);
      write_reg(ADDR_LOAD_ADDR, index_before);
    end
    if (kind == SEQUENCE_TARGET) begin
      write_reg(ADDR_LOAD_TARGET, TARGET_DISCARD);
    end
    if (parked || kind == SEQUENCE_TARGET) begin
      settle();
    end

    // sequence
    decoy = other_index(beats, first, index_before, -1);
    case (kind)
      SEQUENCE_STEP: begin
        addresses = '{ADDR_STEP, ADDR_LOAD_ADDR, ADDR_LOAD_ADDR};
        values = '{shadow[2], decoy, first};
      end
      SEQUENCE_ADDR: begin
        addresses = '{ADDR_LOAD_ADDR, ADDR_LOAD_ADDR, ADDR_LOAD_ADDR};
        values = '{decoy, other_index(beats, first, index_before, decoy), first};
      end
      default: begin
        addresses = '{ADDR_LOAD_TARGET, ADDR_LOAD_ADDR, ADDR_LOAD_ADDR};
        values = '{target, decoy, first};
      end
    endcase
    write_sequence(addresses, values, idle);
    $display("cycle %0d: %s target, index at %0d, %s with %0d idle cycles (%0d, %0d, %0d), beats %0d to %0d",
             cycle, target_names[target], index_before, sequence_names[kind], idle, values[0], values[1],
             values[2], first, first + count - 1);
    check_registers();
    settle();

    // the case's words
    loads_before = loads_accepted;
    load_source = source;
    load_position = first;
    load_todo = count;
    wait_loads(loads_before + count, 20 * count + 20000);
  endtask

  function automatic int target_beats(input int target);
    case (target)
      TARGET_HASH: return HASH_BEATS;
      TARGET_OCC: return OCC_BEATS;
      default: return WEIGHT_BEATS;
    endcase
  endfunction

  // Renders the whole case with each model in models and reports the wrong
  // pixels of each render in one line. Gives whether every pixel was right.
  task automatic index_render(input logic [1:0] models, input string what, output logic good);
    good = 1'b1;
    for (int model = 0; model < 2; model++) begin
      if (models[model]) begin
        write_reg(ADDR_MODEL, model);
        set_run(1'b1);
        wrong_pixels = 0;
        summarize_pixels = 1'b1;
        send_rays(0, case_n, (model == 0) ? EXPECT_MODEL0 : EXPECT_MODEL1);
        wait_done();
        summarize_pixels = 1'b0;
        set_run(1'b0);
        if (wrong_pixels > 0) begin
          report_error($sformatf("%s: %0d of %0d pixels of model %0d wrong, first %s", what, wrong_pixels,
                                 case_n, model, first_wrong_pixel));
          good = 1'b0;
        end else begin
          $display("cycle %0d: %s: all %0d pixels of model %0d right", cycle, what, case_n, model);
        end
      end
    end
  endtask

  // One segment of the target for each sequence and spacing. A miss reloads
  // the whole target, so that the next render judges only its own segments.
  task automatic index_target(input int target, input int source, input bit parked,
                              input logic [1:0] last_models);
    int beats;
    int rotation;
    int segment;
    int first;
    int count;
    logic last;
    logic [1:0] models;
    logic good;
    beats = target_beats(target);
    rotation = random_below(SEGMENTS);
    models = 2'b00;
    for (int spacing = 0; spacing < SPACINGS; spacing++) begin
      for (int kind = 0; kind < SEQUENCES; kind++) begin
        // even bounds keep the weight quarters in pairs
        segment = (spacing * SEQUENCES + kind + rotation) % SEGMENTS;
        first = 2 * (segment * beats / (2 * SEGMENTS));
        count = 2 * ((segment + 1) * beats / (2 * SEGMENTS)) - first;
        index_segment(target, source, first, count, kind, sequence_idle[spacing], parked);

        // weight beats show only in renders of their own model
        if (target != TARGET_WEIGHT) begin
          models[0] = 1'b1;
        end else begin
          models[first / MODEL_BEATS] = 1'b1;
          models[(first + count - 1) / MODEL_BEATS] = 1'b1;
        end
        last = spacing == SPACINGS - 1 && kind == SEQUENCES - 1;
        if (spacing == 0 || last) begin
          index_render(last ? models | last_models : models, last
                       ? $sformatf("%s target, every sequence with %0d and %0d idle cycles", target_names[target],
                                   sequence_idle[1], sequence_idle[2])
                       : $sformatf("%s target, %s back to back", target_names[target], sequence_names[kind]),
                       good);
          models = 2'b00;
          if (!good) begin
            load_beats(target, 0, source, 0, beats);
          end
        end
      end
    end
  endtask

  task automatic test_load_index();
    read_case("basic", 1'b0);
    power_on();
    load_all();
    configure(case_step, 1'b0);
    pix_mode = PIX_ALWAYS;

    // The index before a sequence is set by a write of LOAD_ADDR for
    // occupancy and weights, and left by beats for the hash table.
    index_target(TARGET_OCC, SOURCE_OCC, 1'b1, 2'b00);
    index_target(TARGET_HASH, SOURCE_HASH, 1'b0, 2'b00);

    // the last render checks the whole case with both models
    index_target(TARGET_WEIGHT, SOURCE_WEIGHT, 1'b1, 2'b11);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // run selection

  initial begin : main
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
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

    // pclk phase and period offset differ from run to run
    test_random = text_hash(test_name) ^ seed;
    pclk_phase = random_below(10000) * 0.001;
    pclk_period = PCLK_NOMINAL + (random_below(101) - 50) * 0.001;
    ray_random = text_hash({test_name, "ray"}) ^ seed;
    pix_random = text_hash({test_name, "pix"}) ^ seed;
    load_random = text_hash({test_name, "load"}) ^ seed;
    $display("test %s: clk %0.4f ns, pclk %0.3f ns with phase %0.3f ns", test_name, clk_period,
             pclk_period, pclk_phase);
    clocks_on = 1'b1;

    limit_us = 4000.0;
    fork
      begin
        #(limit_us * 1000.0);
        finish_fail("watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "swap": test_swap();
      "loads_busy": test_loads_busy();
      "retire": test_stream("retire", 2);
      "zero": test_zero();
      "slots": test_slots();
      "drops": test_drops();
      "reset_ports": test_reset_ports();
      "load_index": test_load_index();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(10);
    $display("%0d rays and %0d pixels in %0d cycles", rays_accepted, pixels_received, cycle);
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
