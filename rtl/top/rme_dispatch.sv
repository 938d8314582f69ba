// Dispatch: takes the ray at the head of the queue, picks a core that holds
// two link credits (round robin), stamps the next reorder tag and the live
// model, and sends the ray as two 64-bit transfers in consecutive cycles. A
// ray goes out only while a reorder slot is free. Per-model counts of rays in
// flight give idle and drained.
module rme_dispatch (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         cfg_run,
  input  logic         cfg_live,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   credit_return,
  input  logic         slot_release,
  input  logic         return_valid,
  input  logic         return_model,
  output logic [3:0]   out_valid,
  output logic [63:0]  out_data,
  output logic         out_half,
  output logic [8:0]   out_tag,
  output logic         out_model,
  output logic         idle,
  output logic         drained
);

  logic [3:0][3:0] credits;
  logic [3:0]      eligible;
  logic [3:0]      grant;
  logic            second;
  logic            run_q;
  logic [8:0]      next_tag;
  logic [9:0]      outstanding;
  logic [1:0][9:0] in_flight;
  logic            decide;
  logic            decide_q;
  logic            model_q;

  for (genvar c = 0; c < 4; c++) begin : g_eligible
    assign eligible[c] = credits[c] >= 4'd2;
  end

  // Round robin over the cores that hold two credits. Dispatch starts a cycle
  // after run rises, so that a load beat taken while run was 0 leaves first.
  logic [3:0] request;

  assign request = eligible & {4{enable & cfg_run & run_q & in_valid & ~second & ~outstanding[9]}};

  rme_round_robin u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .request(request),
    .grant  (grant)
  );

  assign decide = request != 4'd0;

  // link transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      second <= 1'b0;
      run_q <= 1'b0;
    end else begin
      run_q <= cfg_run;
      second <= decide;
      if (decide) begin
        out_valid <= grant;
      end else if (!second) begin
        out_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= second ? in_data[127:64] : in_data[63:0];
    out_half <= second;
    if (decide) begin
      out_tag <= next_tag;
      out_model <= cfg_live;
    end
  end

  assign in_ready = second;

  // Sums from flops only, selected late by the dispatch decision. The model
  // counts take the decision a cycle later; loads wait out that lag, since
  // they pause for a few cycles after every change of the configuration.
  logic [3:0][3:0] credits_sent;
  logic [3:0][3:0] credits_kept;
  logic [9:0]      outstanding_up;
  logic [9:0]      outstanding_kept;
  logic [1:0][9:0] in_flight_up;
  logic [1:0][9:0] in_flight_kept;

  for (genvar c = 0; c < 4; c++) begin : g_credit
    assign credits_kept[c] = credits[c] + 4'(credit_return[c]);
    assign credits_sent[c] = credits[c] - 4'd2 + 4'(credit_return[c]);
  end

  assign outstanding_kept = outstanding - 10'(slot_release);
  assign outstanding_up = outstanding + 10'd1 - 10'(slot_release);

  for (genvar m = 0; m < 2; m++) begin : g_model
    assign in_flight_kept[m] = in_flight[m] - 10'(return_valid & (return_model == 1'(m)));
    assign in_flight_up[m] = in_flight[m] + 10'd1 - 10'(return_valid & (return_model == 1'(m)));
  end

  // credits, tags and rays in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        credits[c] <= 4'(rme_pkg::LINK_DEPTH);
      end
      next_tag <= '0;
      outstanding <= '0;
      in_flight <= '0;
      decide_q <= 1'b0;
      model_q <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        credits[c] <= grant[c] ? credits_sent[c] : credits_kept[c];
      end
      if (decide) begin
        next_tag <= next_tag + 9'd1;
        outstanding <= outstanding_up;
      end else begin
        outstanding <= outstanding_kept;
      end
      decide_q <= decide;
      model_q <= cfg_live;
      for (int m = 0; m < 2; m++) begin
        in_flight[m] <= (decide_q & (model_q == 1'(m))) ? in_flight_up[m] : in_flight_kept[m];
      end
    end
  end

  // status, one cycle behind the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      drained <= 1'b1;
    end else begin
      idle <= (in_flight[0] == 10'd0) & (in_flight[1] == 10'd0);
      drained <= in_flight[~cfg_live] == 10'd0;
    end
  end

endmodule
