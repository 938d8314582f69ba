// Unit testbench of the hash encoder: random tables and samples against a model of the formulas
`timescale 1ns/1ps
module tb_rme_encoder;
  import rme_pkg::*;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           in_valid = 1'b0;
  logic           in_ready;
  sample_t        in_sample = '0;
  logic           out_valid;
  logic           out_ready = 1'b0;
  encoded_t       out_item;
  logic           tbl_we = 1'b0;
  logic [2:0]     tbl_bank = '0;
  logic [7:0]     tbl_addr = '0;
  logic [127:0]   tbl_wdata = '0;
  logic           idle;

  rme_encoder dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in       (in_sample),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out      (out_item),
    .tbl_we   (tbl_we),
    .tbl_bank (tbl_bank),
    .tbl_addr (tbl_addr),
    .tbl_wdata(tbl_wdata),
    .idle     (idle)
  );

  always #0.5 clk = !clk;

  // table copy
  logic [127:0] table_word [8][256];

  // settings of the current phase
  int  in_percent = 100;
  int  ready_percent = 100;
  int  marker_percent = 10;
  int  rewrite_percent = 0;
  int  jam_percent = 0;
  int  jam_left = 0;
  logic [2:0] jam_bank = '0;
  int  to_send = 0;
  bit  loading = 1'b0;
  int  position_set = 0;
  logic [2:0][15:0] fixed_position [2];
  longint hold_cycles = 0;

  // counters
  int  sent = 0;
  int  received = 0;
  int  errors = 0;
  longint cycle = 0;
  int  busy [4];
  longint window_start = 0;
  longint window_end = 0;
  int  window_first = -1;
  int  window_last = -1;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;

  longint reads = 0;
  longint samples = 0;
  longint held_reads = 0;
  int  latency_min = 1 << 30;
  int  latency_max = 0;
  longint in_cycle [$];

  encoded_t expected [$];
  logic      in_fire;

  // model of the formulas
  function automatic int to_q412(logic [15:0] half);
    int e;
    int m;
    longint magnitude;
    e = int'(half[14:10]);
    m = int'(half[9:0]);
    if (e == 0) begin
      magnitude = 0;
    end else if (e == 31) begin
      magnitude = 32767;
    end else if (e >= 13) begin
      magnitude = longint'(1024 + m) << (e - 13);
    end else begin
      magnitude = longint'(1024 + m) >> (13 - e);
    end
    if (magnitude > 32767) begin
      magnitude = 32767;
    end
    return half[15] ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic encoded_t encode(sample_t s);
    encoded_t e;
    int pos [3];
    e.marker = s.marker;
    e.slot = s.slot;
    e.model = s.model;
    e.tag = s.tag;
    e.pixel = s.pixel;
    e.dir_x = s.dir_x;
    e.dir_y = s.dir_y;
    e.dir_z = s.dir_z;
    e.feature = '0;
    pos[0] = int'(s.pos_x);
    pos[1] = int'(s.pos_y);
    pos[2] = int'(s.pos_z);
    for (int l = 0; l < 8; l++) begin
      int c [3];
      int fr [3];
      longint acc [2];
      for (int a = 0; a < 3; a++) begin
        c[a] = pos[a] >> (14 - l);
        fr[a] = (pos[a] >> (10 - l)) & 15;
      end
      acc[0] = 0;
      acc[1] = 0;
      for (int k = 0; k < 8; k++) begin
        int d [3];
        int h;
        int w;
        logic [31:0] entry;
        d[0] = k & 1;
        d[1] = (k >> 1) & 1;
        d[2] = (k >> 2) & 1;
        h = ((c[0] + d[0]) ^ ((c[1] + d[1]) * 433) ^ ((c[2] + d[2]) * 405)) & 1023;
        w = 1;
        for (int a = 0; a < 3; a++) begin
          w = w * (d[a] == 1 ? fr[a] : 16 - fr[a]);
        end
        entry = table_word[h & 7][(l << 5) | ((h >> 3) & 31)][32 * (h >> 8) +: 32];
        acc[0] += longint'(w) * longint'(to_q412(entry[15:0]));
        acc[1] += longint'(w) * longint'(to_q412(entry[31:16]));
      end
      for (int f = 0; f < 2; f++) begin
        longint v;
        v = acc[f] >>> 17;
        if (v > 127) v = 127;
        if (v < -128) v = -128;
        e.feature[2 * l + f] = 8'(v);
      end
    end
    return e;
  endfunction

  function automatic logic [15:0] random_half();
    logic [15:0] v;
    v = 16'($urandom);
    // half the entries in the range that neither vanishes nor saturates
    if ($urandom_range(1, 0) == 1) begin
      v[14:10] = 5'($urandom_range(17, 8));
    end
    return v;
  endfunction

  function automatic logic [15:0] random_position();
    case ($urandom_range(15, 0))
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'(16'hffff - $urandom_range(2047, 0));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic sample_t random_sample();
    sample_t s;
    s = sample_t'({$urandom, $urandom, $urandom, $urandom});
    s.marker = $urandom_range(99, 0) < marker_percent;
    if (position_set != 0) begin
      // a few fixed positions make the bank conflicts repeat sample after sample
      {s.pos_z, s.pos_y, s.pos_x} = fixed_position[$urandom_range(position_set - 1, 0)];
    end else begin
      s.pos_x = random_position();
      s.pos_y = random_position();
      s.pos_z = random_position();
    end
    return s;
  endfunction

  // handshakes, sampled at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_fire = in_valid && in_ready && !rst;
    if (in_fire) begin
      expected.push_back(encode(in_sample));
      in_cycle.push_back(cycle);
      sent++;
      if (!in_sample.marker) begin
        samples++;
      end
    end
    if (!rst && $isunknown({out_valid, in_ready, idle, dut.take})) begin
      $display("ERROR: unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (!rst) begin
      hold_cycles += longint'(dut.g_port[0].u_port.head_hold && dut.g_port[0].u_port.head_valid);
      hold_cycles += longint'(dut.g_port[1].u_port.head_hold && dut.g_port[1].u_port.head_valid);
      hold_cycles += longint'(dut.g_port[2].u_port.head_hold && dut.g_port[2].u_port.head_valid);
      hold_cycles += longint'(dut.g_port[3].u_port.head_hold && dut.g_port[3].u_port.head_valid);
      for (int p = 0; p < 4; p++) begin
        reads += longint'(|dut.take[p]);
      end
      // a table write on a bank with a waiting oldest request
      for (int p = 0; p < 4; p++) begin
        if (tbl_we && dut.window_valid[p][0] && dut.window_request[p][0][2:0] == tbl_bank) begin
          held_reads++;
        end
      end
    end
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        if (|dut.take[p] && cycle >= window_start && cycle < window_end) begin
          busy[p]++;
        end
      end
    end
    if (out_valid && out_ready && !rst) begin
      encoded_t want;
      if (expected.size() == 0) begin
        $display("ERROR: output with nothing expected");
        errors++;
      end else begin
        int latency;
        want = expected.pop_front();
        latency = int'(cycle - in_cycle.pop_front());
        if (!want.marker && latency < latency_min) latency_min = latency;
        if (!want.marker && latency > latency_max) latency_max = latency;
        if (out_item.marker !== want.marker || out_item.slot !== want.slot || out_item.model !== want.model ||
            out_item.tag !== want.tag || out_item.pixel !== want.pixel || out_item.dir_x !== want.dir_x ||
            out_item.dir_y !== want.dir_y || out_item.dir_z !== want.dir_z) begin
          $display("ERROR: item %0d fields differ: got %h want %h", received, out_item, want);
          errors++;
        end else if (!want.marker && out_item.feature !== want.feature) begin
          $display("ERROR: item %0d features differ: got %h want %h", received, out_item.feature, want.feature);
          errors++;
        end
      end
      if (cycle >= window_start && cycle < window_end) begin
        if (window_first < 0) begin
          window_first = received;
          window_first_cycle = cycle;
        end
        window_last = received;
        window_last_cycle = cycle;
      end
      received++;
    end
  end

  // stimulus, driven at the falling edge
  always @(negedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      if (in_fire || !in_valid) begin
        if (sent + (in_valid && !in_fire ? 1 : 0) < to_send && $urandom_range(99, 0) < in_percent) begin
          in_valid <= 1'b1;
          in_sample <= random_sample();
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= $urandom_range(99, 0) < ready_percent;
      // rewrites of a word with its own value exercise the write priority without changing results
      if (jam_left == 0 && $urandom_range(999, 0) < jam_percent) begin
        jam_left = $urandom_range(80, 20);
        jam_bank = 3'($urandom);
      end
      if (loading) begin
        // the table load drives the write port
      end else if (jam_left > 0) begin
        // a burst of writes on one bank starves its requests while younger ones overtake
        logic [7:0] a;
        a = 8'($urandom);
        jam_left--;
        tbl_we <= 1'b1;
        tbl_bank <= jam_bank;
        tbl_addr <= a;
        tbl_wdata <= table_word[jam_bank][a];
      end else if ($urandom_range(999, 0) < rewrite_percent) begin
        logic [2:0] b;
        logic [7:0] a;
        b = 3'($urandom);
        a = 8'($urandom);
        tbl_we <= 1'b1;
        tbl_bank <= b;
        tbl_addr <= a;
        tbl_wdata <= table_word[b][a];
      end else begin
        tbl_we <= 1'b0;
      end
    end
  end

  task automatic load_table();
    rewrite_percent = 0;
    loading = 1'b1;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        logic [127:0] word;
        for (int k = 0; k < 8; k++) begin
          word[16 * k +: 16] = random_half();
        end
        table_word[b][a] = word;
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        @(posedge clk);
        #0.25;
        tbl_we = 1'b1;
        tbl_bank = 3'(b);
        tbl_addr = 8'(a);
        tbl_wdata = table_word[b][a];
      end
    end
    @(posedge clk);
    #0.25;
    tbl_we = 1'b0;
    loading = 1'b0;
  endtask

  // reset in the middle of traffic: everything in flight is dropped
  task automatic check_reads();
    if (reads != 64 * samples) begin
      $display("ERROR: %0d table reads for %0d samples", reads, samples);
      errors++;
    end
    $display("reads %0d for %0d samples", reads, samples);
  endtask

  task automatic reset_phase(int cycles_before);
    check_reads();
    in_percent = 80;
    ready_percent = 50;
    marker_percent = 10;
    to_send = sent + 1000;
    repeat (cycles_before) @(posedge clk);
    #0.25;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.25;
    expected.delete();
    in_cycle.delete();
    reads = 0;
    samples = 0;
    to_send = 0;
    sent = received;
    rst = 1'b0;
    @(posedge clk);
    if (!idle || out_valid) begin
      $display("ERROR: state left after reset");
      errors++;
    end
    $display("phase reset        after %0d cycles", cycles_before);
  endtask

  task automatic run_phase(string name, int count, int in_p, int ready_p, int marker_p, int rewrite_p);
    longint start;
    start = cycle;
    in_percent = in_p;
    ready_percent = ready_p;
    marker_percent = marker_p;
    rewrite_percent = rewrite_p;
    to_send = sent + count;
    while (received < to_send) begin
      @(posedge clk);
      if (cycle - start > 100 * count + 1000) begin
        $display("ERROR: phase %s stalled at %0d of %0d", name, received, to_send);
        errors++;
        break;
      end
    end
    rewrite_percent = 0;
    repeat (4) @(posedge clk);
    if (!idle) begin
      $display("ERROR: not idle after phase %s", name);
      errors++;
    end
    $display("phase %-12s items %0d errors so far %0d", name, count, errors);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.25;
    rst = 1'b0;
    load_table();

    // one sample at a time for the unloaded latency
    run_phase("single", 1, 100, 100, 0, 0);
    $display("FIGURE unloaded_latency_cycles %0d", latency_min);
    run_phase("mixed", 600, 60, 70, 10, 0);
    run_phase("rewrites", 600, 80, 80, 10, 30);
    run_phase("slow-out", 300, 100, 20, 25, 0);
    run_phase("markers", 300, 100, 90, 80, 0);
    run_phase("writes", 300, 100, 80, 10, 300);
    for (int i = 0; i < 2; i++) begin
      for (int a = 0; a < 3; a++) begin
        fixed_position[i][a] = random_position();
      end
    end
    position_set = 1;
    run_phase("one-place", 200, 100, 100, 0, 0);
    position_set = 2;
    run_phase("two-places", 200, 100, 90, 5, 0);
    position_set = 0;
    jam_percent = 20;
    run_phase("write-bursts", 400, 100, 90, 5, 0);
    jam_percent = 0;

    // sustained rate: samples only, output always ready
    window_start = cycle + 200;
    window_end = cycle + 200 + 8000;
    run_phase("rate", 600, 100, 100, 0, 0);

    // resets in the middle of traffic, then a second table
    reset_phase(137);
    run_phase("after-reset", 300, 70, 60, 10, 0);
    reset_phase(1001);
    load_table();
    run_phase("table-2", 400, 70, 60, 10, 10);

    begin
      real cps;
      cps = real'(window_last_cycle - window_first_cycle) / real'(window_last - window_first);
      $display("FIGURE cycles_per_sample %0.2f", cps);
      for (int p = 0; p < 4; p++) begin
        $display("FIGURE port%0d_busy_pct %0.1f", p, 100.0 * real'(busy[p]) / real'(window_end - window_start));
      end
    end
    check_reads();
    $display("oldest requests held by a table write %0d", held_reads);
    $display("cycles with a queue head held for its accumulator set %0d", hold_cycles);
    $display("received %0d errors %0d", received, errors);
    if (errors == 0 && received == sent) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
