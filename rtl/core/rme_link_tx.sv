// Pixel sender: spends one of its eight credits on each pixel and regains one on each credit pulse
module rme_link_tx
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [63:0]        in_data,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic               in_model,

  output logic               out_valid,
  output logic [63:0]        out_data,
  output logic [TAG_W-1:0]   out_tag,
  output logic               out_model,
  input  logic               credit,

  output logic               idle
);

  logic [3:0] credits;
  logic       send;

  assign in_ready = (credits != 4'd0);
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(LINK_DEPTH);
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
      out_model <= 1'b0;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, credit};
      out_valid <= send;
      if (send) begin
        out_data <= in_data;
        out_tag <= in_tag;
        out_model <= in_model;
      end
    end
  end

  assign idle = !out_valid;

endmodule
