// Output order of the MLP. Every accepted item leaves a header (marker, slot,
// model, tag, pixel) in an order queue, and the outputs of each sample arrive
// in order in a result queue. The head item moves to the output register when
// it is a marker, or when a result is there for it. A sample is admitted only
// with room in both queues, so the lanes never wait for the output.
module rme_mlp_order
  import rme_pkg::*;
#(
  parameter int ORDER_DEPTH = 8,
  parameter int RESULT_DEPTH = 4,
  localparam int HEADER_W = 1 + SLOT_W + 1 + TAG_W + PIXEL_W
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // items from the input
  input  logic                     push,
  input  logic [HEADER_W-1:0]      push_header,
  input  logic                     admit,
  output logic                     marker_room,
  output logic                     sample_room,

  // results from the second layer
  input  logic                     result_valid,
  input  logic [OUTPUTS-1:0][7:0]  result,

  // output
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [HEADER_W-1:0]      out_header,
  output logic [OUTPUTS-1:0][7:0]  out_result,
  output logic                     empty
);

  localparam int ORDER_W = $clog2(ORDER_DEPTH);
  localparam int RESULT_W = $clog2(RESULT_DEPTH);

  logic [ORDER_DEPTH-1:0][HEADER_W-1:0]     header_q;
  logic [ORDER_W:0]                         order_write_q;
  logic [ORDER_W:0]                         order_read_q;
  logic                                     reserved_q;
  logic [RESULT_DEPTH-1:0][OUTPUTS*8-1:0]   result_q;
  logic [RESULT_W-1:0]                      result_write_q;
  logic [RESULT_W-1:0]                      result_read_q;
  logic [RESULT_W:0]                        in_flight_q;
  logic [RESULT_W:0]                        result_count_q;
  logic [ORDER_W:0]                         used;
  logic [HEADER_W-1:0]                      head_header;
  logic                                     head_marker;
  logic                                     head_ready;
  logic                                     pop;
  logic                                     pop_sample;
  logic                                     out_clk;

  // order queue
  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_order
    logic                entry_clk;
    logic [HEADER_W-1:0] entry_q;

    clock_gate u_gate (
      .clk    (clk),
      .enable (rst | (push & (order_write_q[ORDER_W-1:0] == ORDER_W'(e)))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_header;
    end

    assign header_q[e] = entry_q;
  end

  assign used = order_write_q - order_read_q + (ORDER_W + 1)'(reserved_q);
  assign marker_room = (used < (ORDER_W + 1)'(ORDER_DEPTH));
  assign sample_room = marker_room & (in_flight_q < (RESULT_W + 1)'(RESULT_DEPTH));
  assign head_header = header_q[order_read_q[ORDER_W-1:0]];
  assign head_marker = head_header[HEADER_W-1];

  // result queue
  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_result
    logic                 entry_clk;
    logic [OUTPUTS*8-1:0] entry_q;

    clock_gate u_gate (
      .clk    (clk),
      .enable (rst | (result_valid & (result_write_q == RESULT_W'(e)))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= result;
    end

    assign result_q[e] = entry_q;
  end

  // output register
  assign head_ready = (order_write_q != order_read_q) & (head_marker | (result_count_q != '0));
  assign pop = head_ready & (~out_valid | out_ready);
  assign pop_sample = pop & ~head_marker;
  assign empty = (order_write_q == order_read_q) & ~reserved_q & ~out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk    (clk),
    .enable (pop | rst),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_header <= head_header;
    out_result <= head_marker ? '0 : result_q[result_read_q];
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_q <= '0;
      order_read_q <= '0;
      reserved_q <= 1'b0;
      result_write_q <= '0;
      result_read_q <= '0;
      in_flight_q <= '0;
      result_count_q <= '0;
    end else begin
      if (push) begin
        order_write_q <= order_write_q + 1'b1;
      end
      if (pop) begin
        order_read_q <= order_read_q + 1'b1;
      end
      if (admit) begin
        reserved_q <= 1'b1;
      end else if (push & ~push_header[HEADER_W-1]) begin
        reserved_q <= 1'b0;
      end
      if (result_valid) begin
        result_write_q <= result_write_q + 1'b1;
      end
      if (pop_sample) begin
        result_read_q <= result_read_q + 1'b1;
      end
      in_flight_q <= in_flight_q + (RESULT_W + 1)'(admit) - (RESULT_W + 1)'(pop_sample);
      result_count_q <= result_count_q + (RESULT_W + 1)'(result_valid) - (RESULT_W + 1)'(pop_sample);
    end
  end

`ifndef SYNTHESIS
  // Checks hold from the first reset on: a simulation that starts from random
  // state is not checked before its first reset.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // the admission rule keeps both queues from overflowing
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push & (order_write_q - order_read_q == (ORDER_W + 1)'(ORDER_DEPTH))));
      assert (!(result_valid & (result_count_q == (RESULT_W + 1)'(RESULT_DEPTH))));
      assert (!(admit & reserved_q));
    end
  end
`endif

endmodule
