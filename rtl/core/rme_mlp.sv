// INT8 MLP of the core on rme_pkg::LANES lanes (only LANES = 48 fits the weight word layout).
// A sample takes one pass of 768 / LANES steps, each step reading one weight
// word from both SRAMs. The first layer computes the sample's hidden units in
// that pass, and the second layer computes its outputs in the next pass, beside
// the first layer of the following sample. Markers skip the lanes and leave in
// order through the output queue.
module rme_mlp
  import rme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // samples and markers in
  input  logic         in_valid,
  output logic         in_ready,
  input  encoded_t     in,

  // shaded samples and markers out
  output logic         out_valid,
  input  logic         out_ready,
  output shaded_t      out,

  // weight write
  input  logic         wgt_we,
  input  logic [5:0]   wgt_addr,
  input  logic         wgt_sram,
  input  logic [255:0] wgt_wdata,

  output logic         idle
);

  localparam int STEPS = SAMPLE_CYCLES;
  localparam int STEP_W = $clog2(STEPS);
  localparam int UNITS = LAYER1_LANES / INPUTS;
  localparam int LANES2 = LAYER2_LANES;
  localparam int HEADER_W = 1 + SLOT_W + 1 + TAG_W + PIXEL_W;

  if (LANES != 48) begin : g_lanes_check
    $error("rme_mlp: the weight word layout needs LANES = 48");
  end

  typedef struct packed {
    logic              valid;
    logic [STEP_W-1:0] step;
    logic              first;
    logic              second;
    logic              bank;
  } step_tag_t;

  logic                              admit;
  logic                              accept;
  logic                              sample_room;
  logic                              marker_room;
  logic                              issue;
  logic                              issue_model;
  step_tag_t                         issue_tag;
  step_tag_t [2:0]                   tag_q;
  logic                              sequencer_busy;
  logic [UNITS-1:0][INPUTS-1:0][7:0] weight_first;
  logic [LANES2-1:0][7:0]            weight_second;
  logic                              hidden_valid;
  logic [STEP_W-1:0]                 hidden_step;
  logic                              hidden_bank;
  logic [UNITS-1:0][6:0]             hidden;
  logic [LANES2-1:0][6:0]            hidden_operand;
  logic                              result_valid;
  logic [OUTPUTS-1:0][7:0]           result;
  logic                              push;
  logic [HEADER_W-1:0]               out_header;
  logic [OUTPUTS-1:0][7:0]           out_result;
  logic                              order_empty;

  // Markers enter whenever the order queue has room, and samples when their pass takes them.
  assign in_ready = accept | (in.marker & marker_room);
  assign push = in_valid & in_ready;

  rme_mlp_sequencer #(
    .STEPS     (STEPS),
    .FLUSH_WAIT(STEPS)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_marker   (in.marker),
    .in_model    (in.model),
    .sample_room (sample_room),
    .admit       (admit),
    .accept      (accept),
    .wgt_we      (wgt_we),
    .issue       (issue),
    .issue_step  (issue_tag.step),
    .issue_model (issue_model),
    .issue_first (issue_tag.first),
    .issue_second(issue_tag.second),
    .issue_bank  (issue_tag.bank),
    .busy        (sequencer_busy)
  );

  assign issue_tag.valid = issue;

  // step tags at the macro inputs, the read data and the lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[1:0], issue_tag};
    end
  end

  rme_mlp_weights #(
    .UNITS (UNITS),
    .LANES2(LANES2)
  ) u_weights (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (issue),
    .read_addr    ({1'b0, issue_model, issue_tag.step}),
    .wgt_we       (wgt_we),
    .wgt_addr     (wgt_addr),
    .wgt_sram     (wgt_sram),
    .wgt_wdata    (wgt_wdata),
    .load_first   (tag_q[1].valid & tag_q[1].first),
    .load_second  (tag_q[1].valid & tag_q[1].second),
    .weight_first (weight_first),
    .weight_second(weight_second)
  );

  rme_mlp_layer1 #(
    .UNITS (UNITS),
    .STEP_W(STEP_W)
  ) u_layer1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (accept),
    .feature     (in.feature),
    .dir_x       (in.dir_x),
    .dir_y       (in.dir_y),
    .dir_z       (in.dir_z),
    .valid       (tag_q[2].valid & tag_q[2].first),
    .step        (tag_q[2].step),
    .bank        (tag_q[2].bank),
    .weight      (weight_first),
    .hidden_valid(hidden_valid),
    .hidden_step (hidden_step),
    .hidden_bank (hidden_bank),
    .hidden      (hidden)
  );

  // The second layer reads the bank that the previous pass filled, a cycle after
  // its weights arrive, because the last hidden pair of that pass lands only then.
  rme_mlp_hidden #(
    .UNITS (UNITS),
    .LANES2(LANES2)
  ) u_hidden (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (hidden_valid),
    .write_bank (hidden_bank),
    .write_index(hidden_step),
    .write_data (hidden),
    .read       (tag_q[2].valid & tag_q[2].second),
    .read_bank  (~tag_q[2].bank),
    .read_group (tag_q[2].step[$clog2(HIDDEN / LANES2)-1:0]),
    .operand    (hidden_operand)
  );

  rme_mlp_layer2 #(
    .LANES2(LANES2),
    .STEP_W(STEP_W)
  ) u_layer2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .valid       (tag_q[2].valid & tag_q[2].second),
    .step        (tag_q[2].step),
    .weight      (weight_second),
    .hidden      (hidden_operand),
    .result_valid(result_valid),
    .result      (result)
  );

  rme_mlp_order u_order (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (push),
    .push_header ({in.marker, in.slot, in.model, in.tag, in.pixel}),
    .admit       (admit),
    .marker_room (marker_room),
    .sample_room (sample_room),
    .result_valid(result_valid),
    .result      (result),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_header  (out_header),
    .out_result  (out_result),
    .empty       (order_empty)
  );

  assign {out.marker, out.slot, out.model, out.tag, out.pixel} = out_header;
  assign out.density = out_result[0];
  assign out.red = out_result[1];
  assign out.green = out_result[2];
  assign out.blue = out_result[3];

  assign idle = order_empty & ~sequencer_busy & ~(|{tag_q[2].valid, tag_q[1].valid, tag_q[0].valid});

endmodule
