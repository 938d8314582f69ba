// Link receive buffer of eight transfers, returning one credit pulse for every transfer removed
module rme_link_rx #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  output logic [WIDTH-1:0]   head,
  output logic [WIDTH-1:0]   head_next,
  output logic [3:0]         count,
  input  logic               pop,
  input  logic               pop_pair,

  output logic               credit,
  output logic               idle
);

  logic [3:0] owed;
  logic       unused_empty;
  logic       unused_full;
  logic [3:0] owed_next;

  rme_link_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(rme_pkg::LINK_DEPTH)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (in_valid),
    .push_data(in_data),
    .pop      (pop),
    .pop_pair (pop_pair),
    .head     (head),
    .head_next(head_next),
    .count    (count),
    .empty    (unused_empty),
    .full     (unused_full)
  );

  // a pair frees two transfers, so one credit may wait a cycle
  always_comb begin
    owed_next = owed;
    if (pop_pair) begin
      owed_next = owed_next + 4'd2;
    end else if (pop) begin
      owed_next = owed_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= (owed_next != 4'd0);
      owed <= (owed_next != 4'd0) ? owed_next - 4'd1 : owed_next;
    end
  end

  assign idle = (count == 4'd0) && (owed == 4'd0);

endmodule
