// Small first-in first-out buffer with the two oldest entries visible
module rme_link_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  input  logic                     pop_pair,
  output logic [WIDTH-1:0]         head,
  output logic [WIDTH-1:0]         head_next,
  output logic [$clog2(DEPTH):0]   count,
  output logic                     empty,
  output logic                     full
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_ptr_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [$clog2(DEPTH):0] removed;

  // storage, one gated clock an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_load = push && (write_ptr == PTR_W'(i));

    clock_gate u_gate (
      .clk    (clk),
      .enable (entry_load || rst),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // pointers and count
  always_comb begin
    removed = '0;
    if (pop_pair) begin
      removed = 2;
    end else if (pop) begin
      removed = 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      read_ptr <= read_ptr + PTR_W'(removed);
      count <= count + {{$clog2(DEPTH){1'b0}}, push} - removed;
    end
  end

  assign read_ptr_next = read_ptr + 1'b1;
  assign head = entry[read_ptr];
  assign head_next = entry[read_ptr_next];
  assign empty = (count == 0);
  assign full = (count == ($clog2(DEPTH) + 1)'(DEPTH));

endmodule
