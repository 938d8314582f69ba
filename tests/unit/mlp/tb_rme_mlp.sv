// Unit testbench of rme_mlp against a software model of the MLP

module tb_rme_mlp;
  import rme_pkg::*;

  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;
  logic         in_valid;
  logic         in_ready;
  encoded_t     in_item;
  logic         out_valid;
  logic         out_ready;
  shaded_t      out_item;
  logic         wgt_we;
  logic [5:0]   wgt_addr;
  logic         wgt_sram;
  logic [255:0] wgt_wdata;
  logic         idle;

  always #1 clk = ~clk;

  rme_mlp dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in       (in_item),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out      (out_item),
    .wgt_we   (wgt_we),
    .wgt_addr (wgt_addr),
    .wgt_sram (wgt_sram),
    .wgt_wdata(wgt_wdata),
    .idle     (idle)
  );

  // software model
  int w1 [2][HIDDEN][INPUTS];
  int w2 [2][OUTPUTS][HIDDEN];

  int widest_first = 0;
  int widest_second = 0;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic shaded_t reference(encoded_t item);
    shaded_t result;
    int x [INPUTS];
    int h [HIDDEN];
    int y [OUTPUTS];
    int acc;
    int m;
    logic [8 * FEATURES-1:0] features;
    result.marker = item.marker;
    result.slot = item.slot;
    result.model = item.model;
    result.tag = item.tag;
    result.pixel = item.pixel;
    for (int n = 0; n < OUTPUTS; n++) y[n] = 0;
    if (!item.marker) begin
      m = int'(item.model);
      features = item.feature;
      for (int i = 0; i < FEATURES; i++) x[i] = int'($signed(features[8 * i +: 8]));
      x[16] = int'($signed(item.dir_x));
      x[17] = int'($signed(item.dir_y));
      x[18] = int'($signed(item.dir_z));
      x[19] = CONST_INPUT;
      for (int j = 0; j < HIDDEN; j++) begin
        acc = 0;
        for (int i = 0; i < INPUTS; i++) acc += w1[m][j][i] * x[i];
        if (magnitude(acc) > widest_first) widest_first = magnitude(acc);
        h[j] = clamp(acc >>> 7, 0, 127);
      end
      for (int n = 0; n < OUTPUTS; n++) begin
        acc = 0;
        for (int j = 0; j < HIDDEN; j++) acc += w2[m][n][j] * h[j];
        if (magnitude(acc) > widest_second) widest_second = magnitude(acc);
        y[n] = clamp(acc >>> 7, 0, 255);
      end
    end
    result.density = 8'(y[0]);
    result.red = 8'(y[1]);
    result.green = 8'(y[2]);
    result.blue = 8'(y[3]);
    return result;
  endfunction

  // half of weight word k: bytes 32 * half to 32 * half + 31
  function automatic logic [255:0] weight_half(int m, int k, int half);
    logic [255:0] data;
    int b;
    int value;
    data = '0;
    for (int j = 0; j < 32; j++) begin
      b = 32 * half + j;
      value = 0;
      if (b < 40) value = w1[m][2 * k + b / 20][b % 20];
      else if (b < 48) value = w2[m][k / 4][8 * (k % 4) + b - 40];
      data[8 * j +: 8] = 8'(value);
    end
    return data;
  endfunction

  // a range of 0 gives first-layer rows of -128 or 127, one sign a row, to reach
  // the widest sums, and second-layer rows like that or small
  function automatic int random_weight(int range, bit sign);
    if (range == 0) return sign ? -128 : 127;
    if (range >= 128) return int'($urandom_range(255)) - 128;
    return int'($urandom_range(2 * range)) - range;
  endfunction

  task automatic randomize_model(int m, int range);
    bit sign;
    bit narrow;
    for (int j = 0; j < HIDDEN; j++) begin
      sign = 1'($urandom);
      for (int i = 0; i < INPUTS; i++) w1[m][j][i] = random_weight(range, sign);
    end
    for (int n = 0; n < OUTPUTS; n++) begin
      sign = 1'($urandom);
      narrow = (range == 0) && $urandom_range(1);
      for (int j = 0; j < HIDDEN; j++) w2[m][n][j] = random_weight(narrow ? 40 : range, sign);
    end
  endtask

  // weight writes
  typedef struct packed {
    logic [5:0]   addr;
    logic         sram;
    logic [255:0] data;
  } write_t;

  logic [$bits(write_t)-1:0] write_queue [$];
  int     write_pct = 100;
  int     rewrite_pct = 0;
  int     writes_done = 0;
  int     writes_in_pass = 0;

  task automatic queue_model(int m);
    write_t w;
    for (int k = 0; k < SAMPLE_CYCLES; k++) begin
      for (int half = 0; half < 2; half++) begin
        w.addr = {1'b0, 1'(m), 4'(k)};
        w.sram = 1'(half);
        w.data = weight_half(m, k, half);
        write_queue.push_back(w);
      end
    end
  endtask

  // same-content rewrites may hit rows that are being read
  always @(posedge clk) begin
    write_t w;
    int m;
    int k;
    int half;
    wgt_we <= 1'b0;
    wgt_addr <= 6'($urandom);
    wgt_sram <= 1'($urandom);
    wgt_wdata <= {8{$urandom}};
    if (!rst) begin
      if (write_queue.size() > 0 && int'($urandom_range(99)) < write_pct) begin
        w = write_queue.pop_front();
        wgt_we <= 1'b1;
        wgt_addr <= w.addr;
        wgt_sram <= w.sram;
        wgt_wdata <= w.data;
        writes_done++;
      end else if (int'($urandom_range(999)) < rewrite_pct) begin
        m = int'($urandom_range(1));
        k = int'($urandom_range(SAMPLE_CYCLES - 1));
        half = int'($urandom_range(1));
        wgt_we <= 1'b1;
        wgt_addr <= {1'b0, 1'(m), 4'(k)};
        wgt_sram <= 1'(half);
        wgt_wdata <= weight_half(m, k, half);
        writes_done++;
      end
    end
  end

  // traffic settings of a phase
  int samples_left = 0;
  int marker_pct = 0;
  int model_mode = 0;
  int valid_pct = 100;
  int ready_pct = 100;
  int stall_pct = 0;
  int stall_left = 0;
  bit last_marker = 1'b0;

  // results
  logic [$bits(shaded_t)-1:0] expected [$];
  longint  accept_cycle [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked_samples = 0;
  int      checked_markers = 0;
  longint  latency_min = 1000000;
  longint  latency_max = 0;
  longint  first_out_cycle;
  longint  last_out_cycle;
  int      counted_outputs;
  bit      measuring = 1'b0;
  int      measure_count;

  function automatic encoded_t random_item();
    encoded_t item;
    logic [FEATURES-1:0][7:0] extremes;
    item = encoded_t'({($bits(encoded_t) + 31) / 32{$urandom}});
    item.marker = 1'b0;
    if (int'($urandom_range(99)) < (last_marker ? 50 : marker_pct)) begin
      item.marker = 1'b1;
    end
    case (model_mode)
      1: item.model = 1'b0;
      2: item.model = 1'b1;
      default: item.model = 1'($urandom);
    endcase
    // extremes now and then, mixed or all of one sign
    case (int'($urandom_range(9)))
      0: begin
        for (int i = 0; i < FEATURES; i++) extremes[i] = $urandom_range(1) ? 8'h7f : 8'h80;
        item.feature = extremes;
      end
      1: begin
        item.feature = {FEATURES{8'h80}};
        item.dir_x = 8'h80;
        item.dir_y = 8'h80;
        item.dir_z = 8'h80;
      end
      2: begin
        item.feature = {FEATURES{8'h7f}};
        item.dir_x = 8'h7f;
        item.dir_y = 8'h7f;
        item.dir_z = 8'h7f;
      end
      3: begin
        for (int i = 0; i < FEATURES; i++) extremes[i] = 8'($urandom_range(160, 128));
        item.feature = extremes;
        item.dir_x = 8'($urandom_range(160, 128));
        item.dir_y = 8'($urandom_range(160, 128));
        item.dir_z = 8'($urandom_range(160, 128));
      end
      4: begin
        for (int i = 0; i < FEATURES; i++) extremes[i] = 8'($urandom_range(127, 96));
        item.feature = extremes;
        item.dir_x = 8'($urandom_range(127, 96));
        item.dir_y = 8'($urandom_range(127, 96));
        item.dir_z = 8'($urandom_range(127, 96));
      end
      default: ;
    endcase
    return item;
  endfunction

  // input driver, output checker and idle check
  always @(posedge clk) begin
    shaded_t exp;
    encoded_t item;
    longint latency;
    cycle++;
    if (rst) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
      expected.delete();
      accept_cycle.delete();
      last_marker = 1'b0;
    end else begin
      if (wgt_we && dut.u_sequencer.step_q != 0) writes_in_pass++;
      if (expected.size() > 0 && idle) begin
        $display("ERROR cycle %0d: idle with %0d items in flight", cycle, expected.size());
        errors++;
      end

      // output
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: output without input", cycle);
          errors++;
        end else begin
          exp = expected.pop_front();
          latency = cycle - accept_cycle.pop_front();
          if (out_item !== exp) begin
            $display("ERROR cycle %0d: got %h expected %h", cycle, out_item, exp);
            errors++;
          end
          if (exp.marker) begin
            checked_markers++;
          end else begin
            checked_samples++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            // the last sample of a run waits for the flush of its second layer
            if (measuring && counted_outputs < measure_count) begin
              if (counted_outputs == 0) first_out_cycle = cycle;
              last_out_cycle = cycle;
              counted_outputs++;
            end
          end
        end
      end

      // input
      if (in_valid && in_ready) begin
        expected.push_back(reference(in_item));
        accept_cycle.push_back(cycle);
      end
      if (!in_valid || in_ready) begin
        if (samples_left > 0 && int'($urandom_range(99)) < valid_pct) begin
          item = random_item();
          last_marker = item.marker;
          if (!item.marker) samples_left--;
          in_valid <= 1'b1;
          in_item <= item;
        end else begin
          in_valid <= 1'b0;
          in_item <= encoded_t'({($bits(encoded_t) + 31) / 32{$urandom}});
        end
      end

      // output back-pressure, with long stalls now and then
      if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end else if (int'($urandom_range(999)) < stall_pct) begin
        stall_left = int'($urandom_range(80, 20));
        out_ready <= 1'b0;
      end else begin
        out_ready <= (int'($urandom_range(99)) < ready_pct);
      end
    end
  end

  task automatic drain(string name);
    int timeout;
    timeout = 0;
    while ((samples_left > 0 || in_valid || expected.size() > 0 || write_queue.size() > 0 || !idle) && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 2000000) begin
      $display("ERROR %s: no drain (%0d in flight, %0d to send)", name, expected.size(), samples_left);
      errors++;
    end
    repeat (4) @(posedge clk);
    if (!idle) begin
      $display("ERROR %s: not idle after drain", name);
      errors++;
    end
    $display("phase %-12s done at cycle %0d: %0d samples, %0d markers checked, %0d errors",
             name, cycle, checked_samples, checked_markers, errors);
  endtask

  task automatic traffic(int samples, int markers, int mode, int valid, int ready, int stalls);
    marker_pct = markers;
    model_mode = mode;
    valid_pct = valid;
    ready_pct = ready;
    stall_pct = stalls;
    samples_left = samples;
  endtask

  task automatic measure(string name, int samples, int markers, int mode);
    real per_sample;
    traffic(samples, markers, mode, 100, 100, 0);
    counted_outputs = 0;
    measure_count = samples - 1;
    measuring = 1'b1;
    drain(name);
    measuring = 1'b0;
    per_sample = real'(last_out_cycle - first_out_cycle) / real'(counted_outputs - 1);
    $display("RESULT %s cycles_per_sample %0.3f over %0d samples", name, per_sample, counted_outputs);
    if (markers == 0 && mode != 0 && per_sample > real'(SAMPLE_CYCLES) + 0.001) begin
      $display("ERROR %s: %0.3f cycles a sample, above %0d", name, per_sample, SAMPLE_CYCLES);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int reset_at;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);

    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // both models through the write port, back to back
    randomize_model(0, 128);
    randomize_model(1, 40);
    queue_model(0);
    queue_model(1);
    write_pct = 100;
    drain("load");

    // first cycle after reset: a single sample, then idle
    latency_min = 1000000;
    traffic(1, 0, 0, 100, 100, 0);
    drain("single");
    $display("RESULT single_sample_latency %0d cycles from acceptance to output", latency_min);

    // mixed models, markers, random valid and ready, rewrites of rows in use
    rewrite_pct = 30;
    traffic(2000, 25, 0, 70, 70, 0);
    drain("mixed");

    // new weights for model 1 while model 0 runs; writes land inside samples
    rewrite_pct = 0;
    randomize_model(1, 128);
    queue_model(1);
    write_pct = 4;
    traffic(400, 20, 1, 90, 80, 0);
    drain("update");
    write_pct = 100;

    // new weights in use, long stalls and marker bursts
    rewrite_pct = 20;
    traffic(1500, 40, 0, 80, 60, 20);
    drain("stalls");

    // model 1 alone, full rate with back-pressure
    traffic(500, 10, 2, 100, 50, 0);
    drain("model1");

    // widest sums: rows of -128 or 127 in model 0
    randomize_model(0, 0);
    queue_model(0);
    drain("load_extreme");
    traffic(600, 10, 0, 90, 90, 0);
    drain("extreme");

    // throughput with input always valid and output always ready
    rewrite_pct = 0;
    latency_min = 1000000;
    latency_max = 0;
    measure("rate_model0", 400, 0, 1);
    $display("RESULT steady latency %0d to %0d cycles from acceptance to output", latency_min, latency_max);
    measure("rate_markers", 400, 10, 2);
    measure("rate_mixed", 400, 0, 0);

    // reset in the middle of traffic
    traffic(300, 20, 0, 90, 80, 0);
    reset_at = int'($urandom_range(3000, 500));
    repeat (reset_at) @(posedge clk);
    @(negedge clk) rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    $display("reset at cycle %0d", cycle);
    drain("reset");
    traffic(300, 20, 0, 90, 80, 0);
    drain("after_reset");

    $display("RESULT widest sums: first layer %0d, second layer %0d", widest_first, widest_second);
    $display("RESULT weight writes in the middle of a pass: %0d of %0d", writes_in_pass, writes_done);
    if (errors == 0 && checked_samples > 0 && writes_in_pass > 0) $display("PASS %0d samples, %0d markers", checked_samples, checked_markers);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
