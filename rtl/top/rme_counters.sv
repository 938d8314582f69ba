// Event counters of the core domain, cleared by its reset only. Each counter
// is two 16-bit halves with a registered carry; the outputs pair the upper
// half with the lower half of one cycle earlier, so every value read is exact.
module rme_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             ray_accepted,
  input  logic             pix_sent,
  input  logic [3:0]       sample,
  input  logic [3:0]       drop,
  output logic [31:0]      ray_count,
  output logic [31:0]      pixel_count,
  output logic [3:0][31:0] sample_count,
  output logic [3:0][31:0] drop_count
);

  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0]       event_in;
  logic [COUNTERS-1:0][15:0] low;
  logic [COUNTERS-1:0][15:0] low_q;
  logic [COUNTERS-1:0][15:0] high;
  logic [COUNTERS-1:0]       carry;

  assign event_in = {drop, sample, pix_sent, ray_accepted};

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      low_q <= '0;
      high <= '0;
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        low[i] <= low[i] + 16'(event_in[i]);
        carry[i] <= event_in[i] & (low[i] == 16'hffff);
        high[i] <= high[i] + 16'(carry[i]);
        low_q[i] <= low[i];
      end
    end
  end

  assign ray_count = {high[0], low_q[0]};
  assign pixel_count = {high[1], low_q[1]};

  for (genvar c = 0; c < 4; c++) begin : g_core
    assign sample_count[c] = {high[2 + c], low_q[2 + c]};
    assign drop_count[c] = {high[6 + c], low_q[6 + c]};
  end

endmodule
