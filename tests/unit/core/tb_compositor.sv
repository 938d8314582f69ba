// Compositor unit test against the compositing arithmetic, with random rays, runs on one slot and retirement
`timescale 1ns / 1ps

module tb_compositor;
  import rme_pkg::*;

  localparam int MAX_RAYS = 6000;
  localparam int MAX_SAMPLES = 40;

  logic clk = 1'b0;
  logic rst;

  logic              in_valid;
  logic              in_ready;
  shaded_t           in_item;
  logic              pix_valid;
  logic              pix_ready;
  logic [63:0]       pix_data;
  logic [TAG_W-1:0]  pix_tag;
  logic              pix_model;
  logic              stop_valid;
  logic [SLOT_W-1:0] stop_slot;
  logic              retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic              stat_sample;
  logic              stat_drop;
  logic              idle;

  always #1 clk = ~clk;

  rme_compositor dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in          (in_item),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_tag     (pix_tag),
    .pix_model   (pix_model),
    .stop_valid  (stop_valid),
    .stop_slot   (stop_slot),
    .retire_valid(retire_valid),
    .retire_slot (retire_slot),
    .stat_sample (stat_sample),
    .stat_drop   (stat_drop),
    .idle        (idle)
  );

  // ray samples as {density, red, green, blue}
  logic [31:0] samples [MAX_RAYS][MAX_SAMPLES];
  int          sample_count [MAX_RAYS];
  int          sent [MAX_RAYS];
  int          slot_of [MAX_RAYS];
  logic        model_of [MAX_RAYS];
  logic [63:0] expect_pixel [MAX_RAYS];
  int          expect_composited [MAX_RAYS];
  int          expect_dropped [MAX_RAYS];
  bit          expect_stop [MAX_RAYS];
  bit          got_pixel [MAX_RAYS];
  bit          got_stop [MAX_RAYS];
  int          slot_ray [SLOTS];
  bit          slot_closing [SLOTS];
  int          errors = 0;
  int          composited_total = 0;
  int          dropped_total = 0;
  int          expect_composited_total = 0;
  int          expect_dropped_total = 0;
  int          rays_made = 0;
  int          pixels = 0;
  int          back_to_back = 0;
  int          retire_last = 0;
  int          retire_second_last = 0;
  int          last_slot = -1;

  function automatic void model_ray(int id);
    int t;
    int c [3];
    int w;
    bit dropped;
    t = 65535;
    c[0] = 0;
    c[1] = 0;
    c[2] = 0;
    dropped = 0;
    expect_composited[id] = 0;
    expect_dropped[id] = 0;
    expect_stop[id] = 0;
    for (int s = 0; s < sample_count[id]; s++) begin
      if (dropped) begin
        expect_dropped[id]++;
      end else begin
        w = (t * int'(samples[id][s][31:24])) >> 8;
        for (int k = 0; k < 3; k++) begin
          c[k] = c[k] + ((w * int'(samples[id][s][23 - 8 * k -: 8])) >> 8);
          if (c[k] > 65535) c[k] = 65535;
        end
        t = t - w;
        expect_composited[id]++;
        if (t < 256) begin
          dropped = 1;
          expect_stop[id] = 1;
          if (s == sample_count[id] - 1) retire_last++;
          if (s == sample_count[id] - 2) retire_second_last++;
        end
      end
    end
    expect_pixel[id] = {8'd0, 24'(id), 8'((65535 - t) >> 8), 8'(c[2] >> 8), 8'(c[1] >> 8), 8'(c[0] >> 8)};
  endfunction

  // Ray kinds are random, low density, retiring on the last or the second-to-last sample, and empty.
  function automatic void make_ray(int id);
    int kind;
    int n;
    kind = int'($urandom_range(0, 9));
    n = int'($urandom_range(1, MAX_SAMPLES - 1));
    for (int s = 0; s < MAX_SAMPLES; s++) begin
      samples[id][s] = $urandom;
    end
    case (kind)
      0, 1, 2: begin
      end
      3, 4: begin
        for (int s = 0; s < n; s++) samples[id][s][31:24] = 8'($urandom_range(0, 12));
      end
      5: begin
        for (int s = 0; s < n; s++) samples[id][s][31:24] = 8'($urandom_range(0, 3));
        samples[id][n - 1][31:24] = 8'd255;
      end
      6: begin
        n = (n < 2) ? 2 : n;
        for (int s = 0; s < n; s++) samples[id][s][31:24] = 8'($urandom_range(0, 3));
        samples[id][n - 2][31:24] = 8'd255;
      end
      7: begin
        n = 0;
      end
      default: begin
        for (int s = 0; s < n; s++) samples[id][s][31:24] = 8'($urandom_range(200, 255));
        for (int s = 0; s < n; s++) samples[id][s][23:0] = 24'hFFFFFF;
      end
    endcase
    sample_count[id] = n;
    model_of[id] = 1'($urandom_range(0, 1));
    sent[id] = 0;
    model_ray(id);
  endfunction

  task automatic cycle();
    @(negedge clk);
  endtask

  int  stall_left;
  int  chosen;
  bit  fire;
  int  free_list [$];
  int  target_rays;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ray[s] = -1;
      slot_closing[s] = 0;
    end
    rst = 1'b1;
    in_valid = 1'b0;
    in_item = '0;
    pix_ready = 1'b0;
    repeat (5) cycle();
    rst = 1'b0;
    target_rays = MAX_RAYS;
    stall_left = 0;
    fire = 0;
    chosen = -1;

    while (pixels < target_rays) begin
      cycle();
      if (fire) begin
        in_valid = 1'b0;
        fire = 0;
      end

      // open new rays in free slots
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_ray[s] < 0 && !slot_closing[s] && rays_made < target_rays && $urandom_range(0, 3) == 0) begin
          make_ray(rays_made);
          slot_of[rays_made] = s;
          slot_ray[s] = rays_made;
          rays_made++;
        end
      end

      // the next item, often from the same slot again
      if (!in_valid) begin
        chosen = -1;
        if (last_slot >= 0 && slot_ray[last_slot] >= 0 && $urandom_range(0, 1) == 1) begin
          chosen = last_slot;
        end else begin
          for (int tries = 0; tries < 8 && chosen < 0; tries++) begin
            int s;
            s = int'($urandom_range(0, SLOTS - 1));
            if (slot_ray[s] >= 0) chosen = s;
          end
        end
        if (chosen >= 0 && $urandom_range(0, 99) < 90) begin
          int id;
          id = slot_ray[chosen];
          in_item = '0;
          in_item.slot = 6'(chosen);
          in_item.model = model_of[id];
          in_item.tag = 9'(id);
          in_item.pixel = 24'(id);
          if (sent[id] < sample_count[id]) begin
            in_item.marker = 1'b0;
            {in_item.density, in_item.red, in_item.green, in_item.blue} = samples[id][sent[id]];
          end else begin
            in_item.marker = 1'b1;
          end
          in_valid = 1'b1;
        end
      end

      // pixel back-pressure in bursts
      if (stall_left > 0) begin
        stall_left--;
        pix_ready = 1'b0;
      end else if ($urandom_range(0, 99) < 2) begin
        stall_left = int'($urandom_range(5, 60));
        pix_ready = 1'b0;
      end else begin
        pix_ready = ($urandom_range(0, 99) < 85);
      end

      #0.5;
      if (in_valid && in_ready) begin
        int id;
        id = slot_ray[in_item.slot];
        fire = 1;
        if (int'(in_item.slot) == last_slot) back_to_back++;
        last_slot = int'(in_item.slot);
        if (in_item.marker) begin
          slot_ray[in_item.slot] = -1;
          slot_closing[in_item.slot] = 1;
        end else begin
          sent[id]++;
        end
      end
      if (pix_valid && pix_ready) begin
        int id;
        id = int'(pix_data[55:32]);
        pixels++;
        if (id >= rays_made || got_pixel[id]) begin
          $display("ERROR unexpected pixel %h", pix_data);
          errors++;
        end else begin
          got_pixel[id] = 1;
          if (pix_data != expect_pixel[id] || pix_tag != 9'(id) || pix_model != model_of[id]) begin
            $display("ERROR ray %0d pixel %h tag %0d model %0d, expected %h", id, pix_data, pix_tag, pix_model,
                     expect_pixel[id]);
            errors++;
          end
        end
      end
    end

    repeat (20) cycle();
    for (int i = 0; i < rays_made; i++) begin
      expect_composited_total += expect_composited[i];
      expect_dropped_total += expect_dropped[i];
      if (got_stop[i] != expect_stop[i]) begin
        $display("ERROR ray %0d: stop %0d, expected %0d", i, got_stop[i], expect_stop[i]);
        errors++;
      end
    end
    if (composited_total != expect_composited_total || dropped_total != expect_dropped_total) begin
      $display("ERROR counts: composited %0d dropped %0d, expected %0d and %0d", composited_total, dropped_total,
               expect_composited_total, expect_dropped_total);
      errors++;
    end
    if (!idle) begin
      $display("ERROR not idle at the end");
      errors++;
    end
    $display("rays %0d composited %0d dropped %0d back-to-back items %0d retired on last %0d on second-to-last %0d",
             rays_made, composited_total, dropped_total, back_to_back, retire_last, retire_second_last);
    if (errors == 0) $display("PASS tb_compositor");
    else $display("FAIL tb_compositor errors %0d", errors);
    $finish;
  end

  // pulses back to the stepper and the counters
  always @(negedge clk) begin
    if (!rst) begin
      if (stat_sample) composited_total++;
      if (stat_drop) dropped_total++;
      if (stop_valid) begin
        int id;
        id = -1;
        for (int i = 0; i < rays_made; i++) begin
          if (slot_of[i] == int'(stop_slot) && !got_pixel[i] && (slot_ray[stop_slot] == i || slot_closing[stop_slot])) begin
            if (id < 0 || i > id) id = i;
          end
        end
        if (id < 0) begin
          $display("ERROR stop for slot %0d without a ray", stop_slot);
          errors++;
        end else if (got_stop[id]) begin
          $display("ERROR second stop for ray %0d", id);
          errors++;
        end else begin
          got_stop[id] = 1;
        end
      end
      if (retire_valid) begin
        if (!slot_closing[retire_slot]) begin
          $display("ERROR retire of slot %0d that sent no marker", retire_slot);
          errors++;
        end
        slot_closing[retire_slot] = 0;
      end
    end
  end

endmodule
