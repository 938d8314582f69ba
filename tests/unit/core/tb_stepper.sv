// Stepper unit test against a march model, with random grids and rays, stalls, stops and slot reuse
`timescale 1ns / 1ps

module tb_stepper;
  import rme_pkg::*;

  localparam int MAX_RAYS = 4096;

  logic clk = 1'b0;
  logic rst;

  logic              ray_valid;
  logic              ray_ready;
  ray_t              ray;
  logic [TAG_W-1:0]  ray_tag;
  logic              ray_model;
  logic [3:0]        cfg_step_shift;
  logic              occ_we;
  logic [7:0]        occ_addr;
  logic [127:0]      occ_wdata;
  logic              occ_clear;
  logic              sample_valid;
  logic              sample_ready;
  sample_t           sample;
  logic              stop_valid;
  logic [SLOT_W-1:0] stop_slot;
  logic              retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic              idle;

  always #1 clk = ~clk;

  rme_stepper dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray           (ray),
    .ray_tag       (ray_tag),
    .ray_model     (ray_model),
    .cfg_step_shift(cfg_step_shift),
    .occ_we        (occ_we),
    .occ_addr      (occ_addr),
    .occ_wdata     (occ_wdata),
    .occ_clear     (occ_clear),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample        (sample),
    .stop_valid    (stop_valid),
    .stop_slot     (stop_slot),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .idle          (idle)
  );

  // model state
  logic [127:0] grid [256];
  ray_t         rays [MAX_RAYS];
  int           expect_start [MAX_RAYS];
  int           expect_count [MAX_RAYS];
  logic [47:0]  expect_pos [$];
  int           got [MAX_RAYS];
  bit           marked [MAX_RAYS];
  bit           stopped [MAX_RAYS];
  bit           retired [MAX_RAYS];
  int           slot_of [MAX_RAYS];
  int           slot_ray [SLOTS];
  int           errors = 0;
  int           samples_total = 0;
  int           markers_total = 0;
  int           stops_total = 0;
  int           late_stops = 0;
  int           stalled_stops = 0;
  int           reuse_in_stall = 0;
  int           rays_sent = 0;
  int           rays_done = 0;

  // stand-in for the later units, passing items in order with a random delay
  typedef struct packed {
    logic       marker;
    logic [5:0] slot;
    int         id;
  } item_t;
  item_t        pipe [$];

  int           ready_percent;
  int           pop_percent;
  int           stop_percent;
  int           stall_left;
  int           stall_permille = 5;
  string        case_dir;
  logic [47:0]  fixed_pos;
  int           feed_percent = 60;

  function automatic bit occupied(logic [15:0] x, logic [15:0] y, logic [15:0] z);
    logic [7:0] word;
    logic [6:0] bit_index;
    word = {z[15:11], y[15:13]};
    bit_index = {y[12:11], x[15:11]};
    return grid[word][bit_index];
  endfunction

  // the march of the specification
  function automatic void march(int id, logic [3:0] shift);
    logic signed [15:0] delta [3];
    logic [15:0] p [3];
    int next [3];
    bit leave;
    int steps;
    delta[0] = rays[id].dir_x >>> shift;
    delta[1] = rays[id].dir_y >>> shift;
    delta[2] = rays[id].dir_z >>> shift;
    p[0] = rays[id].pos_x;
    p[1] = rays[id].pos_y;
    p[2] = rays[id].pos_z;
    expect_start[id] = expect_pos.size();
    expect_count[id] = 0;
    steps = 0;
    forever begin
      if (occupied(p[0], p[1], p[2])) begin
        expect_pos.push_back({p[0], p[1], p[2]});
        expect_count[id]++;
      end
      if (delta[0] == 0 && delta[1] == 0 && delta[2] == 0) break;
      leave = 0;
      for (int a = 0; a < 3; a++) begin
        next[a] = int'(p[a]) + int'(delta[a]);
        if (next[a] < 0 || next[a] > 65535) leave = 1;
      end
      if (leave) break;
      for (int a = 0; a < 3; a++) p[a] = 16'(next[a]);
      steps++;
    end
  endfunction

  function automatic logic signed [15:0] random_dir(int kind);
    logic signed [15:0] value;
    case (kind)
      0: value = 16'($urandom_range(0, 65535));
      1: value = 16'(int'($urandom_range(64, 4096)) * (($urandom_range(0, 1) == 1) ? -1 : 1));
      default: value = 16'($urandom_range(0, 3));
    endcase
    return value;
  endfunction

  function automatic ray_t random_ray(int id, int mode);
    ray_t r;
    r.flags = 8'($urandom);
    r.pixel = 24'(id);
    r.pos_x = 16'($urandom);
    r.pos_y = 16'($urandom);
    r.pos_z = 16'($urandom);
    case (mode)
      0: begin
        r.dir_x = random_dir(1);
        r.dir_y = random_dir(1);
        r.dir_z = random_dir(1);
      end
      1: begin
        // zero direction or one that vanishes under the shift
        r.dir_x = random_dir(2);
        r.dir_y = random_dir(2);
        r.dir_z = random_dir(2);
        if ($urandom_range(0, 1) == 1) begin
          r.dir_x = 0;
          r.dir_y = 0;
          r.dir_z = 0;
        end
      end
      2: begin
        // along one axis towards one face
        int axis;
        logic signed [15:0] d;
        axis = int'($urandom_range(0, 2));
        d = 16'(int'($urandom_range(256, 2048)) * (($urandom_range(0, 1) == 1) ? -1 : 1));
        r.dir_x = (axis == 0) ? d : 16'sd0;
        r.dir_y = (axis == 1) ? d : 16'sd0;
        r.dir_z = (axis == 2) ? d : 16'sd0;
      end
      4: begin
        // one look-up at a chosen position
        {r.pos_x, r.pos_y, r.pos_z} = fixed_pos;
        r.dir_x = 0;
        r.dir_y = 0;
        r.dir_z = 0;
      end
      default: begin
        r.dir_x = random_dir(0);
        r.dir_y = random_dir(0);
        r.dir_z = random_dir(0);
      end
    endcase
    return r;
  endfunction

  // inputs change at the falling edge
  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic load_grid(int density);
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 128; b++) begin
        if (density <= 100) grid[w][b] = (density < 0) ? !grid[w][b] : ($urandom_range(0, 99) < density);
      end
    end
    for (int w = 0; w < 256; w++) begin
      cycle();
      occ_we = 1'b1;
      occ_addr = 8'(w);
      occ_wdata = grid[w];
    end
    cycle();
    occ_we = 1'b0;
  endtask

  task automatic run_batch(int count, int mode, logic [3:0] shift);
    int queued;
    bit ray_fire;
    int first;
    int timeout;
    item_t head;
    cfg_step_shift = shift;
    first = rays_sent;
    for (int i = 0; i < count; i++) begin
      if (mode != 5) rays[first + i] = random_ray(first + i, (mode < 0) ? int'($urandom_range(0, 3)) : mode);
      march(first + i, shift);
    end
    queued = 0;
    ray_fire = 0;
    timeout = 0;
    stall_left = 0;
    while ((rays_done < first + count) && timeout < 4000000) begin
      cycle();
      timeout++;
      stop_valid = 1'b0;
      retire_valid = 1'b0;
      if (ray_fire) begin
        ray_valid = 1'b0;
        ray_fire = 1'b0;
      end

      // ray source
      if (!ray_valid && queued < count && $urandom_range(0, 99) < feed_percent) begin
        ray_valid = 1'b1;
        ray = rays[first + queued];
        ray_tag = 9'(first + queued);
        ray_model = 1'((first + queued) % 3 == 0);
      end

      // downstream readiness with long stalls now and then
      if (stall_left > 0) begin
        stall_left--;
        sample_ready = 1'b0;
      end else if ($urandom_range(0, 999) < stall_permille) begin
        stall_left = int'($urandom_range(20, 200));
        sample_ready = 1'b0;
      end else begin
        sample_ready = ($urandom_range(0, 99) < ready_percent);
      end

      // The compositor stand-in stops a ray on a sample now and then, and retires it on the marker.
      if (pipe.size() > 0 && $urandom_range(0, 99) < pop_percent) begin
        head = pipe.pop_front();
        if (head.marker) begin
          retire_valid = 1'b1;
          retire_slot = head.slot;
          retired[head.id] = 1'b1;
          slot_ray[head.slot] = -1;
          rays_done++;
        end else if (!stopped[head.id] && $urandom_range(0, 99) < stop_percent) begin
          stop_valid = 1'b1;
          stop_slot = head.slot;
          stopped[head.id] = 1'b1;
          stops_total++;
          if (marked[head.id]) late_stops++;
          if (!sample_ready || stall_left > 0) stalled_stops++;
        end
      end

      // transfers at the next rising edge
      #0.5;
      if (ray_valid && ray_ready) begin
        ray_fire = 1'b1;
        queued++;
        rays_sent++;
        if (stall_left > 0) reuse_in_stall++;
      end
      if (sample_valid && sample_ready) begin
        check_item();
      end
    end
    if (timeout >= 4000000) begin
      $display("ERROR batch timed out: %0d of %0d rays done", rays_done - first, count);
      errors++;
    end
  endtask

  task automatic check_item();
    int id;
    int k;
    item_t entry;
    id = int'(sample.pixel);
    if (id >= rays_sent || id < 0) begin
      $display("ERROR item for unknown ray %0d", id);
      errors++;
      return;
    end
    if (marked[id]) begin
      $display("ERROR ray %0d: item after its marker", id);
      errors++;
    end
    if (sample.tag != 9'(id) || sample.model != 1'(id % 3 == 0)) begin
      $display("ERROR ray %0d: tag or model wrong", id);
      errors++;
    end
    if (got[id] == 0 && !marked[id] && slot_of[id] < 0) begin
      slot_of[id] = int'(sample.slot);
      if (slot_ray[sample.slot] >= 0) begin
        $display("ERROR ray %0d: slot %0d still holds ray %0d", id, sample.slot, slot_ray[sample.slot]);
        errors++;
      end
      slot_ray[sample.slot] = id;
    end else if (slot_of[id] != int'(sample.slot)) begin
      $display("ERROR ray %0d: slot changed", id);
      errors++;
    end
    if (sample.marker) begin
      marked[id] = 1'b1;
      markers_total++;
      if (!stopped[id] && got[id] != expect_count[id]) begin
        $display("ERROR ray %0d: %0d samples, expected %0d", id, got[id], expect_count[id]);
        errors++;
      end
    end else begin
      k = expect_start[id] + got[id];
      if (got[id] >= expect_count[id]) begin
        $display("ERROR ray %0d: extra sample", id);
        errors++;
      end else if ({sample.pos_x, sample.pos_y, sample.pos_z} != expect_pos[k]) begin
        $display("ERROR ray %0d sample %0d: %h, expected %h", id, got[id],
                 {sample.pos_x, sample.pos_y, sample.pos_z}, expect_pos[k]);
        errors++;
      end
      if (sample.dir_x != rays[id].dir_x[15:8] || sample.dir_y != rays[id].dir_y[15:8]
          || sample.dir_z != rays[id].dir_z[15:8]) begin
        $display("ERROR ray %0d: direction wrong", id);
        errors++;
      end
      got[id]++;
      samples_total++;
    end
    entry.marker = sample.marker;
    entry.slot = sample.slot;
    entry.id = id;
    pipe.push_back(entry);
  endtask

  // throughput with everything ready
  int rate_cycles;
  int rate_samples;
  int cycle_count = 0;

  always @(posedge clk) cycle_count++;

  initial begin
    for (int i = 0; i < MAX_RAYS; i++) begin
      slot_of[i] = -1;
      got[i] = 0;
      marked[i] = 0;
      stopped[i] = 0;
      retired[i] = 0;
    end
    for (int s = 0; s < SLOTS; s++) slot_ray[s] = -1;
    rst = 1'b1;
    ray_valid = 1'b0;
    ray = '0;
    ray_tag = '0;
    ray_model = 1'b0;
    cfg_step_shift = 4'd0;
    occ_we = 1'b0;
    occ_addr = '0;
    occ_wdata = '0;
    occ_clear = 1'b0;
    sample_ready = 1'b0;
    stop_valid = 1'b0;
    stop_slot = '0;
    retire_valid = 1'b0;
    retire_slot = '0;
    repeat (5) cycle();
    rst = 1'b0;

    // A case folder gives the grid and rays, and the reference model's sample counts to compare with.
    if ($value$plusargs("case=%s", case_dir)) begin
      logic [31:0] config_words [3];
      logic [127:0] ray_words [MAX_RAYS];
      logic [63:0] count_words [MAX_RAYS];
      int n;
      $readmemh({case_dir, "/config.hex"}, config_words);
      n = int'(config_words[1]);
      $readmemh({case_dir, "/occ.hex"}, grid);
      $readmemh({case_dir, "/rays.hex"}, ray_words, 0, n - 1);
      $readmemh({case_dir, "/counts.hex"}, count_words, 0, n - 1);
      for (int i = 0; i < n; i++) begin
        rays[i] = ray_t'(ray_words[i]);
        rays[i].pixel = 24'(i);
      end
      ready_percent = 100;
      pop_percent = 100;
      stop_percent = 0;
      stall_permille = 0;
      feed_percent = 100;
      load_grid(101);
      rate_cycles = cycle_count;
      run_batch(n, 5, 4'(config_words[0]));
      rate_cycles = cycle_count - rate_cycles;
      for (int i = 0; i < n; i++) begin
        if (expect_count[i] != int'(count_words[i][15:0]) + int'(count_words[i][31:16])) begin
          $display("ERROR ray %0d: march gives %0d samples, the case %0d", i, expect_count[i],
                   int'(count_words[i][15:0]) + int'(count_words[i][31:16]));
          errors++;
        end
      end
      $display("case %s: %0d rays, %0d samples in %0d cycles", case_dir, n, samples_total, rate_cycles);
      if (errors == 0) $display("PASS tb_stepper %s", case_dir);
      else $display("FAIL tb_stepper %s errors %0d", case_dir, errors);
      $finish;
    end

    // mixed rays on a half-full grid, no stops
    ready_percent = 80;
    pop_percent = 50;
    stop_percent = 0;
    load_grid(50);
    run_batch(400, -1, 4'd2);
    $display("batch 1 done: rays %0d samples %0d", rays_done, samples_total);

    // stops and stalls on a dense grid
    ready_percent = 60;
    pop_percent = 70;
    stop_percent = 20;
    load_grid(85);
    run_batch(600, 0, 4'd1);
    $display("batch 2 done: rays %0d samples %0d stops %0d late %0d", rays_done, samples_total, stops_total, late_stops);

    // zero steps and face exits on a sparse grid, then a reload without a clear
    stop_percent = 5;
    load_grid(20);
    run_batch(300, 1, 4'd15);
    run_batch(300, 2, 4'd0);
    load_grid(60);
    run_batch(300, -1, 4'd3);

    // a reload must not leave the cached word behind: look up one voxel, invert the grid, look again
    for (int i = 0; i < 8; i++) begin
      fixed_pos = {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
      run_batch(1, 4, 4'd0);
      load_grid(-1);
      run_batch(1, 4, 4'd0);
    end

    // a clear pulse drops the cached word
    cycle();
    occ_clear = 1'b1;
    cycle();
    occ_clear = 1'b0;
    cycle();
    if (dut.cache_valid) begin
      $display("ERROR cached word survived a clear");
      errors++;
    end
    run_batch(300, -1, 4'd2);

    // rate: dense grid, everything ready
    ready_percent = 100;
    pop_percent = 100;
    stop_percent = 0;
    stall_permille = 0;
    feed_percent = 100;
    load_grid(100);
    rate_cycles = cycle_count;
    rate_samples = samples_total;
    run_batch(400, 0, 4'd2);
    rate_cycles = cycle_count - rate_cycles;
    rate_samples = samples_total - rate_samples;

    repeat (10) cycle();
    if (!idle) begin
      $display("ERROR stepper not idle at the end");
      errors++;
    end
    for (int i = 0; i < rays_sent; i++) begin
      if (!marked[i] || !retired[i]) begin
        $display("ERROR ray %0d: no marker", i);
        errors++;
      end
    end
    $display("rays %0d samples %0d markers %0d stops %0d late stops %0d stops in stalls %0d rays taken in stalls %0d",
             rays_sent, samples_total, markers_total, stops_total, late_stops, stalled_stops, reuse_in_stall);
    $display("dense run: %0d samples in %0d cycles", rate_samples, rate_cycles);
    if (errors == 0) $display("PASS tb_stepper");
    else $display("FAIL tb_stepper errors %0d", errors);
    $finish;
  end

  // the write-back takes the look-up stage's position, which must be there
  always @(negedge clk) begin
    if (!rst && dut.switch_ray && !dut.look_valid) begin
      $display("ERROR switch without a look-up item");
      errors++;
    end
  end

  // another ready ray takes over after a sample, and after 16 steps without one
  int quiet_steps = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.step_done && dut.prefetch_valid && !dut.switch_ray
          && (dut.sample_now || quiet_steps >= 15)) begin
        $display("ERROR active ray kept after %0d quiet steps, sample %0d", quiet_steps, dut.sample_now);
        errors++;
      end
      if (dut.load_ray || (dut.step_done && dut.sample_now)) begin
        quiet_steps = 0;
      end else if (dut.step_done) begin
        quiet_steps++;
      end
    end
  end

endmodule
