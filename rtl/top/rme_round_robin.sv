// Four-way round-robin arbiter: the requester after the last one granted wins
module rme_round_robin (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  // one-hot last grant; after reset requester 0 goes first
  logic [3:0] last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 4'b1000;
    end else if (grant != 4'd0) begin
      last <= grant;
    end
  end

  // requester c wins after k when nobody between k and c asks
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic after_last;
      after_last = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic clear;
        clear = 1'b1;
        for (int d = 1; d < 4; d++) begin
          if (d < ((c - k + 3) % 4) + 1) begin
            clear = clear & ~request[(k + d) % 4];
          end
        end
        after_last = after_last | (last[k] & clear);
      end
      grant[c] = request[c] & after_last;
    end
  end

endmodule
