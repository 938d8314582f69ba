// The compositor blends the shaded samples of each ray front to back and sends its pixel at the end marker.
// Transmittance and colour of every slot sit in the two-port register file. An item reads its slot, goes
// through the multiply stages and writes the slot back; a later item of the same slot waits at the input
// until the earlier one is in its write cycle and takes the written word from a bypass register.
// A ray is retired when transmittance falls below 256: the slot's drop bit is set, one stop request goes
// to the stepper, and its later samples are counted as dropped.
module rme_compositor
  import rme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  shaded_t             in,

  output logic                pix_valid,
  input  logic                pix_ready,
  output logic [63:0]         pix_data,
  output logic [TAG_W-1:0]    pix_tag,
  output logic                pix_model,

  output logic                stop_valid,
  output logic [SLOT_W-1:0]   stop_slot,
  output logic                retire_valid,
  output logic [SLOT_W-1:0]   retire_slot,

  output logic                stat_sample,
  output logic                stat_drop,
  output logic                idle
);

  localparam int PIX_DEPTH = 4;
  localparam int PIX_W = 64 + TAG_W + 1;

  // item header carried down the pipeline
  typedef struct packed {
    logic                marker;
    logic [SLOT_W-1:0]   slot;
    logic                model;
    logic [TAG_W-1:0]    tag;
    logic [PIXEL_W-1:0]  pixel;
  } header_t;

  // slot word: transmittance and the three colour sums
  typedef struct packed {
    logic [15:0] blue;
    logic [15:0] green;
    logic [15:0] red;
    logic [15:0] trans;
  } slot_word_t;

  localparam slot_word_t SLOT_START = {48'd0, 16'(T_ONE)};

  // per-slot flags
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] dropped;

  // input stage
  logic              a_valid;
  header_t           a_head;
  logic [3:0][7:0]   a_value;
  logic              a_go;
  logic              hazard;
  logic              marker_room;
  logic [2:0]        markers_in_flight;

  // read stage
  logic              b_valid;
  header_t           b_head;
  logic [3:0][7:0]   b_value;
  logic              b_bypass;
  slot_word_t        b_bypass_word;
  slot_word_t        read_word;

  // operand stage
  logic              c_valid;
  header_t           c_head;
  logic [3:0][7:0]   c_value;
  logic              c_dropped;
  slot_word_t        c_word;

  // transmittance times density
  logic              d1_valid;
  header_t           d1_head;
  logic [2:0][7:0]   d1_colour;
  logic              d1_dropped;
  slot_word_t        d1_word;
  logic [19:0]       d1_low;
  logic [19:0]       d1_high;

  logic              d2_valid;
  header_t           d2_head;
  logic [2:0][7:0]   d2_colour;
  logic              d2_dropped;
  slot_word_t        d2_word;
  logic [15:0]       d2_weight;
  logic [23:0]       d1_sum;
  logic [7:0]        unused_d1_fraction;

  // weight times colour
  logic              e1_valid;
  header_t           e1_head;
  logic              e1_dropped;
  slot_word_t        e1_word;
  logic [15:0]       e1_trans;

  logic              e2_valid;
  header_t           e2_head;
  logic              e2_dropped;
  slot_word_t        e2_word;
  logic [15:0]       e2_trans;
  logic [2:0][15:0]  e2_add;
  logic [2:0][23:0]  e1_sum;

  // accumulate
  logic              f_composite;
  logic              f_drop;
  logic              f_marker;
  logic              f_stop;
  slot_word_t        f_result;
  logic [2:0][16:0]  f_colour_sum;
  logic [63:0]       f_pixel;

  // write stage
  logic              w_write;
  logic [SLOT_W-1:0] w_slot;
  slot_word_t        w_word;

  // pixel queue
  logic [$clog2(PIX_DEPTH):0] pix_count;
  logic              pix_empty;
  logic [PIX_W-1:0]  pix_head;
  logic [PIX_W-1:0]  unused_pix_next;
  logic              unused_pix_full;

  // An item waits for an earlier item of its slot, and a marker for room in the pixel queue.
  assign hazard = (b_valid && (b_head.slot == a_head.slot))
               || (c_valid && (c_head.slot == a_head.slot))
               || (d1_valid && (d1_head.slot == a_head.slot))
               || (d2_valid && (d2_head.slot == a_head.slot))
               || (e1_valid && (e1_head.slot == a_head.slot))
               || (e2_valid && (e2_head.slot == a_head.slot));
  assign marker_room = ({1'b0, pix_count} + {1'b0, markers_in_flight}) < 4'(PIX_DEPTH);
  assign a_go = a_valid && !hazard && (!a_head.marker || marker_room);

  // Ready comes from the input register alone, so no path runs back into the MLP. An item takes two cycles.
  assign in_ready = !a_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (in_ready) begin
      a_valid <= in_valid;
    end else if (a_go) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      a_head.marker <= in.marker;
      a_head.slot <= in.slot;
      a_head.model <= in.model;
      a_head.tag <= in.tag;
      a_head.pixel <= in.pixel;
      a_value <= {in.blue, in.green, in.red, in.density};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      markers_in_flight <= '0;
    end else begin
      markers_in_flight <= markers_in_flight + {2'b00, a_go && a_head.marker} - {2'b00, f_marker};
    end
  end

  // slot words, read straight from the input register
  regfile_64x64 u_slots (
    .clk  (clk),
    .we   (w_write),
    .waddr(w_slot),
    .wdata(w_word),
    .re   (a_valid),
    .raddr(a_head.slot),
    .rdata(read_word)
  );

  // The read does not see the word written in the same cycle, so that word is kept here.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_go;
    end
  end

  always_ff @(posedge clk) begin
    b_head <= a_head;
    b_value <= a_value;
    b_bypass <= w_write && (w_slot == a_head.slot);
    b_bypass_word <= w_word;
  end

  // operand stage, next to the register file
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_head <= b_head;
    c_value <= b_value;
    c_dropped <= dropped[b_head.slot];
    if (b_bypass) begin
      c_word <= b_bypass_word;
    end else if (fresh[b_head.slot]) begin
      c_word <= SLOT_START;
    end else begin
      c_word <= read_word;
    end
  end

  // w = (T * a) >> 8, as two 16x4 products and their sum
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= c_valid;
      d2_valid <= d1_valid;
    end
  end

  assign d1_sum = {4'd0, d1_low} + {d1_high, 4'd0};
  assign unused_d1_fraction = d1_sum[7:0];

  always_ff @(posedge clk) begin
    d1_head <= c_head;
    d1_colour <= c_value[3:1];
    d1_dropped <= c_dropped;
    d1_word <= c_word;
    d1_low <= c_word.trans * c_value[0][3:0];
    d1_high <= c_word.trans * c_value[0][7:4];

    d2_head <= d1_head;
    d2_colour <= d1_colour;
    d2_dropped <= d1_dropped;
    d2_word <= d1_word;
    d2_weight <= d1_sum[23:8];
  end

  // (w * colour) >> 8 for each colour, and T - w
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= d2_valid;
      e2_valid <= e1_valid;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_colour
    logic [19:0] low;
    logic [19:0] high;
    logic [15:0] add;

    always_ff @(posedge clk) begin
      low <= d2_weight * d2_colour[c][3:0];
      high <= d2_weight * d2_colour[c][7:4];
      add <= e1_sum[c][23:8];
    end

    assign e1_sum[c] = {4'd0, low} + {high, 4'd0};
    assign e2_add[c] = add;
  end

  always_ff @(posedge clk) begin
    e1_head <= d2_head;
    e1_dropped <= d2_dropped;
    e1_word <= d2_word;
    e1_trans <= d2_word.trans - d2_weight;

    e2_head <= e1_head;
    e2_dropped <= e1_dropped;
    e2_word <= e1_word;
    e2_trans <= e1_trans;
  end

  // accumulate with saturation, and decide retirement
  always_comb begin
    f_colour_sum[0] = {1'b0, e2_word.red} + {1'b0, e2_add[0]};
    f_colour_sum[1] = {1'b0, e2_word.green} + {1'b0, e2_add[1]};
    f_colour_sum[2] = {1'b0, e2_word.blue} + {1'b0, e2_add[2]};
    f_result.trans = e2_trans;
    f_result.red = f_colour_sum[0][16] ? 16'hFFFF : f_colour_sum[0][15:0];
    f_result.green = f_colour_sum[1][16] ? 16'hFFFF : f_colour_sum[1][15:0];
    f_result.blue = f_colour_sum[2][16] ? 16'hFFFF : f_colour_sum[2][15:0];

    f_marker = e2_valid && e2_head.marker;
    f_composite = e2_valid && !e2_head.marker && !e2_dropped;
    f_drop = e2_valid && !e2_head.marker && e2_dropped;
    f_stop = f_composite && (e2_trans < 16'(T_RETIRE));

    f_pixel = {8'd0, e2_head.pixel, ~e2_word.trans[15:8], e2_word.blue[15:8], e2_word.green[15:8],
               e2_word.red[15:8]};
  end

  // write stage and pulses to the stepper
  always_ff @(posedge clk) begin
    if (rst) begin
      w_write <= 1'b0;
      stop_valid <= 1'b0;
      retire_valid <= 1'b0;
      stat_sample <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      w_write <= f_composite;
      stop_valid <= f_stop;
      retire_valid <= f_marker;
      stat_sample <= f_composite;
      stat_drop <= f_drop;
    end
  end

  always_ff @(posedge clk) begin
    w_slot <= e2_head.slot;
    w_word <= f_result;
    stop_slot <= e2_head.slot;
    retire_slot <= e2_head.slot;
  end

  // a marker clears the drop bit and makes the slot fresh for its next ray
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
      dropped <= '0;
    end else begin
      if (f_composite) begin
        fresh[e2_head.slot] <= 1'b0;
      end else if (f_marker) begin
        fresh[e2_head.slot] <= 1'b1;
      end
      if (f_stop) begin
        dropped[e2_head.slot] <= 1'b1;
      end else if (f_marker) begin
        dropped[e2_head.slot] <= 1'b0;
      end
    end
  end

  // pixel queue
  rme_link_fifo #(
    .WIDTH(PIX_W),
    .DEPTH(PIX_DEPTH)
  ) u_pixels (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (f_marker),
    .push_data({e2_head.model, e2_head.tag, f_pixel}),
    .pop      (pix_valid && pix_ready),
    .pop_pair (1'b0),
    .head     (pix_head),
    .head_next(unused_pix_next),
    .count    (pix_count),
    .empty    (pix_empty),
    .full     (unused_pix_full)
  );

  assign pix_valid = !pix_empty;
  assign pix_data = pix_head[63:0];
  assign pix_tag = pix_head[64 +: TAG_W];
  assign pix_model = pix_head[PIX_W-1];

  assign idle = !a_valid && !b_valid && !c_valid && !d1_valid && !d2_valid && !e1_valid && !e2_valid
             && !w_write && pix_empty;

endmodule
