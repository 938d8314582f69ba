// Pixel receive buffer of one core link: eight entries, one credit back per
// pixel taken by the reorder buffer. The oldest pixel is also held in a head
// register, so the reorder arbiter sees flops; the next head is read from the
// entries ahead of the take and chosen by it.
module rme_link_pix_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [73:0] in_data,
  output logic        out_valid,
  output logic [73:0] out_data,
  input  logic        out_take,
  output logic        credit
);

  localparam int DEPTH = rme_pkg::LINK_DEPTH;

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic [DEPTH-1:0][73:0] entry;

  // pointers; count includes the pixel in the head register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (out_take) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, in_valid} - {3'd0, out_take};
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [73:0] value;

    assign entry_load = rst | (in_valid & (write_ptr == 3'(i)));

    clock_gate u_gate (
      .clk    (clk),
      .enable (entry_load),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // head register
  logic [73:0] second;
  logic        second_stored;

  assign second = entry[read_ptr + 3'd1];
  assign second_stored = count >= 4'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (count + {3'd0, in_valid} - {3'd0, out_take}) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || (out_take && !second_stored)) begin
      out_data <= in_data;
    end else if (out_take) begin
      out_data <= second;
    end
  end

  assign credit = out_take;

endmodule
