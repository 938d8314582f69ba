// Request port of two levels. It walks the allocated samples in order, computes the eight
// corner indices of one level a cycle into a queue of two groups, and keeps its four oldest
// requests in a compacting window from which the arbiter takes any one a cycle. A request
// is {id[1:0], set, corner[2:0], odd level, hash[9:0]}, where the set bit alternates from
// sample to sample and picks the lane's accumulators.
module rme_enc_port #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // sample slots
  input  logic [2:0]       alloc_ptr,
  input  logic [3:0]       slot_marker,
  input  logic [3:0][15:0] slot_pos_x,
  input  logic [3:0][15:0] slot_pos_y,
  input  logic [3:0][15:0] slot_pos_z,

  // window to the arbiter
  output logic [3:0]       window_valid,
  output logic [3:0][16:0] window_request,
  input  logic [3:0]       take
);

  localparam int REQUEST_W = 17;

  // generator state
  logic [2:0] sample_ptr;
  logic       level_odd;
  logic       set_bit;
  logic [1:0] sample_id;
  logic       pending;
  logic       is_marker;
  logic       start;
  logic       skip;

  // index pipeline
  logic             stage_odd;
  logic             stage_set;
  logic [1:0]       stage_id;
  logic             group_valid;
  logic [7:0][9:0]  group_hash;

  // group queue
  logic [1:0]            queue_full;
  logic [1:0][7:0][9:0]  queue_hash;
  logic [1:0]            queue_odd;
  logic [1:0]            queue_set;
  logic [1:0][1:0]       queue_id;
  logic                  queue_write_ptr;
  logic                  queue_read_ptr;
  logic [2:0]            queue_corner;
  logic [1:0]            queue_used;
  logic                  head_valid;
  logic [REQUEST_W-1:0]  head_request;
  logic                  head_pop;
  logic                  head_hold;
  logic [1:0]            queue_gclk;

  // window
  logic [2:0]                  window_count;
  logic [3:0]                  valid_q;
  logic [3:0][REQUEST_W-1:0]   window_q;
  logic [2:0]                  next_count;
  logic [2:0]                  count_kept;
  logic [2:0]                  count_grown;
  logic                        head_ready;
  logic                        taken;
  logic [3:0]                  moved;
  logic [3:0][REQUEST_W-1:0]   stay;
  logic [3:0][REQUEST_W-1:0]   shifted;

  // next sample to encode
  assign sample_id = sample_ptr[1:0];
  assign pending = sample_ptr != alloc_ptr;
  assign is_marker = slot_marker[sample_id];
  assign queue_used = 2'(queue_full[0]) + 2'(queue_full[1]) + 2'(group_valid);
  assign start = pending && !is_marker && queue_used < 2'd2;
  assign skip = pending && is_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_ptr <= 3'd0;
      level_odd <= 1'b0;
      set_bit <= 1'b0;
    end else if (skip) begin
      sample_ptr <= sample_ptr + 3'd1;
    end else if (start) begin
      level_odd <= !level_odd;
      if (level_odd) begin
        sample_ptr <= sample_ptr + 3'd1;
        set_bit <= !set_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_odd <= level_odd;
      stage_set <= set_bit;
      stage_id <= sample_id;
    end
  end

  rme_enc_index #(
    .PORT(PORT)
  ) u_index (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .level_odd  (level_odd),
    .pos_x      (slot_pos_x[sample_id]),
    .pos_y      (slot_pos_y[sample_id]),
    .pos_z      (slot_pos_z[sample_id]),
    .group_valid(group_valid),
    .group_hash (group_hash)
  );

  // group queue, gated per group
  for (genvar g = 0; g < 2; g++) begin : g_group
    clock_gate u_gate (
      .clk    (clk),
      .enable (rst || (group_valid && queue_write_ptr == 1'(g))),
      .scan_en(scan_en),
      .gclk   (queue_gclk[g])
    );

    logic [7:0][9:0] hash_word;
    logic            odd_word;
    logic            set_word;
    logic [1:0]      id_word;

    always_ff @(posedge queue_gclk[g]) begin
      hash_word <= group_hash;
      odd_word <= stage_odd;
      set_word <= stage_set;
      id_word <= stage_id;
    end

    assign queue_hash[g] = hash_word;
    assign queue_odd[g] = odd_word;
    assign queue_set[g] = set_word;
    assign queue_id[g] = id_word;
  end

  assign head_valid = queue_full[queue_read_ptr];
  assign head_request = {queue_id[queue_read_ptr], queue_set[queue_read_ptr], queue_corner,
                         queue_odd[queue_read_ptr], queue_hash[queue_read_ptr][queue_corner]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_full <= 2'b00;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      queue_corner <= 3'd0;
    end else begin
      if (group_valid) begin
        queue_full[queue_write_ptr] <= 1'b1;
        queue_write_ptr <= !queue_write_ptr;
      end
      if (head_pop) begin
        queue_corner <= queue_corner + 3'd1;
        if (queue_corner == 3'd7) begin
          queue_full[queue_read_ptr] <= 1'b0;
          queue_read_ptr <= !queue_read_ptr;
        end
      end
    end
  end

  // The head waits while the window still holds a request of the sample before the last
  // one, because both use the same accumulator set in the lane. With requests overtaking a
  // starved oldest one this could otherwise happen after sixteen issues.
  assign head_hold = window_count != 3'd0 && head_request[14] == window_q[0][14] &&
                     head_request[16:15] != window_q[0][16:15];
  assign head_ready = head_valid && !head_hold;

  // Window update. The taken request drops out, the gap closes and the queue head joins.
  // The take arrives late, so it only picks between two prepared values.
  assign taken = |take;
  assign head_pop = taken ? head_ready : head_ready && window_count != 3'd4;
  assign count_kept = head_ready ? window_count : window_count - 3'd1;
  assign count_grown = head_ready && window_count != 3'd4 ? window_count + 3'd1 : window_count;
  assign next_count = taken ? count_kept : count_grown;

  // the count is also kept as a thermometer code of valid slots for the arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 3'd0;
      valid_q <= 4'b0000;
    end else begin
      window_count <= next_count;
      for (int s = 0; s < 4; s++) begin
        valid_q[s] <= next_count > 3'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      moved[s] = |(take & 4'((1 << (s + 1)) - 1));
      if (head_ready && window_count == 3'(s)) begin
        stay[s] = head_request;
      end else begin
        stay[s] = window_q[s];
      end
      if (head_ready && window_count == 3'(s + 1)) begin
        shifted[s] = head_request;
      end else begin
        shifted[s] = window_q[s < 3 ? s + 1 : 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      window_q[s] <= moved[s] ? shifted[s] : stay[s];
    end
  end

  assign window_valid = valid_q;

  assign window_request = window_q;

endmodule
