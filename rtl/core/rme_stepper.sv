// The stepper marches up to 64 rays through the occupancy grid and sends their samples and end markers.
// One active ray runs in a three-stage loop: generate adds the step, look-up reads the cached occupancy
// word, and decide emits a sample or the marker. After a sample, or after 16 steps without one, the ray is
// written back to the state SRAM and the prefetched ray takes over. Stop requests are held per slot and
// served when their ray is next loaded, or at once when it is the active ray.
module rme_stepper
  import rme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                ray_valid,
  output logic                ray_ready,
  input  ray_t                ray,
  input  logic [TAG_W-1:0]    ray_tag,
  input  logic                ray_model,

  input  logic [3:0]          cfg_step_shift,
  input  logic                occ_we,
  input  logic [7:0]          occ_addr,
  input  logic [127:0]        occ_wdata,
  input  logic                occ_clear,

  output logic                sample_valid,
  input  logic                sample_ready,
  output sample_t             sample,

  input  logic                stop_valid,
  input  logic [SLOT_W-1:0]   stop_slot,
  input  logic                retire_valid,
  input  logic [SLOT_W-1:0]   retire_slot,

  output logic                idle
);

  // ray state word: position, step, MLP direction, tag, model and pixel
  typedef struct packed {
    logic [PIXEL_W-1:0]  pixel;
    logic                model;
    logic [TAG_W-1:0]    tag;
    logic [2:0][7:0]     dir;
    logic [2:0][15:0]    delta;
    logic [2:0][15:0]    pos;
  } ray_state_t;

  localparam int STATE_W = $bits(ray_state_t);
  localparam int SAMPLE_W = $bits(sample_t);

  // slot bookkeeping
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] runnable;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] used_set;
  logic [SLOTS-1:0] runnable_set;
  logic [SLOTS-1:0] runnable_clear;
  logic [SLOTS-1:0] retire_mask;
  logic [SLOTS-1:0] stop_mask;

  logic              free_any;
  logic [SLOT_W-1:0] free_slot;
  logic              free_found;
  logic [SLOT_W-1:0] free_index;

  logic              pick_valid;
  logic [SLOT_W-1:0] pick_slot;
  logic [SLOT_W-1:0] pick_pointer;
  logic [SLOTS-1:0]  pick_mask;
  logic              upper_found;
  logic [SLOT_W-1:0] upper_index;
  logic              lower_found;
  logic [SLOT_W-1:0] lower_index;

  // intake
  logic              ray_take;
  logic              intake_valid;
  logic [SLOT_W-1:0] intake_slot;
  ray_state_t        intake_state;
  ray_state_t        intake_next;
  logic              intake_clk;

  // state SRAM port
  logic              writeback;
  logic              intake_write;
  logic              prefetch_read;
  logic              state_ce;
  logic              state_we;
  logic [SLOT_W-1:0] state_addr;
  logic [255:0]      state_wdata;
  logic [255:0]      state_rdata;
  logic              state_read_done;
  logic              state_wdata_clk;
  ray_state_t        writeback_state;

  // prefetched ray
  logic              prefetch_valid;
  logic              prefetch_wait;
  logic [SLOT_W-1:0] prefetch_slot;
  ray_state_t        prefetch_state;
  logic              prefetch_clk;
  logic              prefetch_stop;

  // active ray
  logic              active;
  logic [SLOT_W-1:0] active_slot;
  ray_state_t        active_state;
  logic              active_short;
  logic [2:0]        prefetch_short;
  logic              active_stop;
  logic              active_clk;
  logic              load_ray;

  // generate stage
  logic              gen_valid;
  logic [2:0][15:0]  gen_pos;
  logic [2:0][17:0]  gen_sum;
  logic [2:0]        gen_outside;
  logic              gen_last;

  // look-up stage
  logic              look_valid;
  logic [2:0][15:0]  look_pos;
  logic              look_last;
  logic              look_nosample;
  logic [7:0]        look_word;
  logic [6:0]        look_bit;
  logic              look_hit;
  logic              look_ready;
  logic              look_free;

  // decide stage
  logic              dec_valid;
  logic [2:0][15:0]  dec_pos;
  logic              dec_last;
  logic              dec_nosample;
  logic              dec_occupied;
  logic              dec_sampled;
  logic [3:0]        step_count;
  logic              switch_due;
  logic              want_sample;
  logic              sample_now;
  logic              marker_now;
  logic              step_done;
  logic              due_now;
  logic              switch_ray;
  logic              dec_free;

  // occupancy SRAM and cached word
  logic              occ_ce;
  logic              occ_write;
  logic [7:0]        occ_address;
  logic [127:0]      occ_data;
  logic [127:0]      occ_rdata;
  logic              occ_read_done;
  logic              occ_data_clk;
  logic              cache_valid;
  logic [7:0]        cache_tag;
  logic [127:0]      cache_word;
  logic              cache_clk;
  logic              fill_busy;
  logic              fill_poison;
  logic [7:0]        fill_tag;
  logic              miss_issue;

  // output queue
  sample_t           unused_queue_next;
  logic [1:0]        unused_queue_count;
  logic [255-STATE_W:0] unused_state_bits;
  logic [7:0]        unused_flags;
  logic              queue_full;
  logic              queue_empty;
  logic              queue_push;
  sample_t           queue_item;

  assign retire_mask = retire_valid ? (SLOTS'(1) << retire_slot) : '0;
  assign stop_mask = stop_valid ? (SLOTS'(1) << stop_slot) : '0;

  // free slot for the next ray
  rme_step_pick #(.WIDTH(SLOTS)) u_free_pick (
    .request(~used),
    .found  (free_found),
    .index  (free_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b0;
      free_slot <= '0;
    end else begin
      free_any <= free_found;
      free_slot <= free_index;
    end
  end

  // round-robin choice of the next ray to prefetch
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick_mask[i] = (SLOT_W'(i) >= pick_pointer);
    end
  end

  rme_step_pick #(.WIDTH(SLOTS)) u_upper_pick (
    .request(runnable & pick_mask),
    .found  (upper_found),
    .index  (upper_index)
  );

  rme_step_pick #(.WIDTH(SLOTS)) u_lower_pick (
    .request(runnable),
    .found  (lower_found),
    .index  (lower_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slot <= '0;
      pick_pointer <= '0;
    end else begin
      pick_valid <= lower_found;
      pick_slot <= upper_found ? upper_index : lower_index;
      if (prefetch_read) begin
        pick_pointer <= pick_slot + 1'b1;
      end
    end
  end

  // intake register, where the step is shifted once
  assign ray_ready = free_any && !intake_valid;
  assign ray_take = ray_valid && ray_ready;

  always_comb begin
    intake_next.pixel = ray.pixel;
    intake_next.model = ray_model;
    intake_next.tag = ray_tag;
    intake_next.dir[0] = ray.dir_x[15:8];
    intake_next.dir[1] = ray.dir_y[15:8];
    intake_next.dir[2] = ray.dir_z[15:8];
    intake_next.delta[0] = $signed(ray.dir_x) >>> cfg_step_shift;
    intake_next.delta[1] = $signed(ray.dir_y) >>> cfg_step_shift;
    intake_next.delta[2] = $signed(ray.dir_z) >>> cfg_step_shift;
    intake_next.pos[0] = ray.pos_x;
    intake_next.pos[1] = ray.pos_y;
    intake_next.pos[2] = ray.pos_z;
  end

  clock_gate u_intake_gate (
    .clk    (clk),
    .enable (ray_take || rst),
    .scan_en(scan_en),
    .gclk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_state <= intake_next;
    intake_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
    end else if (ray_take) begin
      intake_valid <= 1'b1;
    end else if (intake_write) begin
      intake_valid <= 1'b0;
    end
  end

  // A write-back goes first, then a new ray, then the prefetch read.
  assign intake_write = intake_valid && !writeback;
  assign prefetch_read = pick_valid && runnable[pick_slot] && !prefetch_valid && !prefetch_wait
                       && !writeback && !intake_write;

  always_comb begin
    writeback_state = active_state;
    writeback_state.pos = look_pos;
  end

  clock_gate u_state_wdata_gate (
    .clk    (clk),
    .enable (writeback || intake_write || rst),
    .scan_en(scan_en),
    .gclk   (state_wdata_clk)
  );

  always_ff @(posedge state_wdata_clk) begin
    state_wdata <= 256'(writeback ? writeback_state : intake_state);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_ce <= 1'b0;
      state_we <= 1'b0;
      state_addr <= '0;
      state_read_done <= 1'b0;
    end else begin
      state_ce <= writeback || intake_write || prefetch_read;
      state_we <= writeback || intake_write;
      if (writeback) begin
        state_addr <= active_slot;
      end else if (intake_write) begin
        state_addr <= intake_slot;
      end else begin
        state_addr <= pick_slot;
      end
      state_read_done <= state_ce && !state_we;
    end
  end

  sram_64x256 u_state (
    .clk  (clk),
    .ce   (state_ce),
    .we   (state_we),
    .addr (state_addr),
    .wdata(state_wdata),
    .rdata(state_rdata)
  );

  // prefetch register, next to the state SRAM
  clock_gate u_prefetch_gate (
    .clk    (clk),
    .enable (state_read_done || rst),
    .scan_en(scan_en),
    .gclk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_state <= ray_state_t'(state_rdata[STATE_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
      prefetch_wait <= 1'b0;
      prefetch_slot <= '0;
    end else begin
      if (prefetch_read) begin
        prefetch_wait <= 1'b1;
        prefetch_slot <= pick_slot;
      end else if (state_read_done) begin
        prefetch_wait <= 1'b0;
      end
      if (state_read_done) begin
        prefetch_valid <= 1'b1;
      end else if (load_ray) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  assign prefetch_stop = pending[prefetch_slot] || (stop_valid && (stop_slot == prefetch_slot));

  // slot vectors
  always_comb begin
    used_set = '0;
    runnable_set = '0;
    runnable_clear = retire_mask;
    if (ray_take) begin
      used_set[free_slot] = 1'b1;
    end
    if (intake_write) begin
      runnable_set[intake_slot] = 1'b1;
    end
    if (writeback) begin
      runnable_set[active_slot] = 1'b1;
    end
    if (prefetch_read) begin
      runnable_clear[pick_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      runnable <= '0;
      pending <= '0;
      idle <= 1'b1;
    end else begin
      used <= (used | used_set) & ~retire_mask;
      runnable <= (runnable | runnable_set) & ~runnable_clear;
      pending <= (pending | stop_mask) & ~retire_mask;
      idle <= !(|used) && !intake_valid;
    end
  end

  // active ray
  assign load_ray = prefetch_valid && (switch_ray || marker_now || !active);

  clock_gate u_active_gate (
    .clk    (clk),
    .enable (load_ray || rst),
    .scan_en(scan_en),
    .gclk   (active_clk)
  );

  // A step under 128 units on every axis ends the ray after its first position,
  // so no ray takes more than 512 positions. A small negative direction shifts
  // to -1, not 0, and would otherwise march the whole grid.
  for (genvar a = 0; a < 3; a++) begin : g_short
    logic [15:0] step;

    assign step = prefetch_state.delta[a];
    assign prefetch_short[a] = (step[15:7] == '0) || ((step[15:7] == '1) && (step[6:0] != '0));
  end

  always_ff @(posedge active_clk) begin
    active_state <= prefetch_state;
    active_slot <= prefetch_slot;
    active_short <= &prefetch_short;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_stop <= 1'b0;
    end else begin
      if (load_ray) begin
        active <= 1'b1;
      end else if (marker_now) begin
        active <= 1'b0;
      end
      if (load_ray) begin
        active_stop <= prefetch_stop;
      end else if (stop_valid && (stop_slot == active_slot)) begin
        active_stop <= 1'b1;
      end
    end
  end

  // The ray ends after this position on a short step, a stop, or a step off the grid.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [15:0] step;

    assign step = active_state.delta[a];
    assign gen_sum[a] = {2'b00, gen_pos[a]} + {{2{step[15]}}, step};
    assign gen_outside[a] = (gen_sum[a][17:16] != 2'b00);
  end

  assign gen_last = active_short || active_stop || (|gen_outside);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_valid <= 1'b0;
    end else if (load_ray) begin
      gen_valid <= 1'b1;
    end else if (gen_valid && look_free && gen_last) begin
      gen_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_ray) begin
      gen_pos <= prefetch_state.pos;
    end else if (gen_valid && look_free && !switch_ray) begin
      gen_pos <= {gen_sum[2][15:0], gen_sum[1][15:0], gen_sum[0][15:0]};
    end
  end

  // look-up in word {z, y[4:2]} at bit {y[1:0], x}
  assign look_word = {look_pos[2][15:11], look_pos[1][15:13]};
  assign look_bit = {look_pos[1][12:11], look_pos[0][15:11]};
  assign look_hit = cache_valid && (cache_tag == look_word);
  assign look_ready = look_valid && (look_nosample || look_hit);
  assign look_free = !look_valid || (look_ready && dec_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else if (switch_ray) begin
      look_valid <= 1'b0;
    end else if (look_free) begin
      look_valid <= gen_valid && !load_ray;
    end
  end

  always_ff @(posedge clk) begin
    if (look_free) begin
      look_pos <= gen_pos;
      look_last <= gen_last;
      look_nosample <= active_stop;
    end
  end

  // occupancy port, where a write wins over a miss read
  assign miss_issue = look_valid && !look_nosample && !look_hit && !fill_busy && !occ_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_ce <= 1'b0;
      occ_write <= 1'b0;
      occ_address <= '0;
      occ_read_done <= 1'b0;
    end else begin
      occ_ce <= occ_we || miss_issue;
      occ_write <= occ_we;
      occ_address <= occ_we ? occ_addr : look_word;
      occ_read_done <= occ_ce && !occ_write;
    end
  end

  clock_gate u_occ_data_gate (
    .clk    (clk),
    .enable (occ_we || rst),
    .scan_en(scan_en),
    .gclk   (occ_data_clk)
  );

  always_ff @(posedge occ_data_clk) begin
    occ_data <= occ_wdata;
  end

  sram_256x128 u_occupancy (
    .clk  (clk),
    .ce   (occ_ce),
    .we   (occ_write),
    .addr (occ_address),
    .wdata(occ_data),
    .rdata(occ_rdata)
  );

  // A write or clear while a fill is under way poisons the fill, so the stale word is never used.
  clock_gate u_cache_gate (
    .clk    (clk),
    .enable (occ_read_done || rst),
    .scan_en(scan_en),
    .gclk   (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache_word <= occ_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
      cache_tag <= '0;
      fill_busy <= 1'b0;
      fill_poison <= 1'b0;
      fill_tag <= '0;
    end else begin
      if (miss_issue) begin
        fill_busy <= 1'b1;
        fill_tag <= look_word;
      end else if (occ_read_done) begin
        fill_busy <= 1'b0;
      end

      if (miss_issue) begin
        fill_poison <= 1'b0;
      end else if (occ_we || occ_clear) begin
        fill_poison <= 1'b1;
      end

      if (occ_we || occ_clear) begin
        cache_valid <= 1'b0;
      end else if (occ_read_done) begin
        cache_valid <= !fill_poison;
        cache_tag <= fill_tag;
      end
    end
  end

  // decide
  assign want_sample = dec_valid && dec_occupied && !dec_nosample && !dec_sampled;
  assign sample_now = want_sample && !queue_full;
  assign marker_now = dec_valid && dec_last && !want_sample && !queue_full;
  assign step_done = dec_valid && !dec_last && (!want_sample || !queue_full);
  assign due_now = sample_now || switch_due || (step_count == 4'd15);
  assign switch_ray = step_done && prefetch_valid && due_now;
  assign writeback = switch_ray;
  assign dec_free = !dec_valid || step_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_sampled <= 1'b0;
    end else if (switch_ray || marker_now) begin
      dec_valid <= 1'b0;
      dec_sampled <= 1'b0;
    end else if (dec_free) begin
      dec_valid <= look_ready;
      dec_sampled <= 1'b0;
    end else if (sample_now) begin
      dec_sampled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_free) begin
      dec_pos <= look_pos;
      dec_last <= look_last;
      dec_nosample <= look_nosample;
      dec_occupied <= cache_word[look_bit];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_ray) begin
      step_count <= '0;
      switch_due <= 1'b0;
    end else if (step_done) begin
      switch_due <= due_now;
      if (step_count != 4'd15) begin
        step_count <= step_count + 1'b1;
      end
    end
  end

  // output queue
  assign queue_push = sample_now || marker_now;

  always_comb begin
    queue_item.marker = marker_now;
    queue_item.slot = active_slot;
    queue_item.model = active_state.model;
    queue_item.tag = active_state.tag;
    queue_item.pixel = active_state.pixel;
    queue_item.pos_x = dec_pos[0];
    queue_item.pos_y = dec_pos[1];
    queue_item.pos_z = dec_pos[2];
    queue_item.dir_x = active_state.dir[0];
    queue_item.dir_y = active_state.dir[1];
    queue_item.dir_z = active_state.dir[2];
  end

  rme_link_fifo #(
    .WIDTH(SAMPLE_W),
    .DEPTH(2)
  ) u_queue (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(queue_item),
    .pop      (sample_valid && sample_ready),
    .pop_pair (1'b0),
    .head     (sample),
    .head_next(unused_queue_next),
    .count    (unused_queue_count),
    .empty    (queue_empty),
    .full     (queue_full)
  );

  assign sample_valid = !queue_empty;

  assign unused_state_bits = state_rdata[255:STATE_W];
  assign unused_flags = ray.flags;

endmodule
