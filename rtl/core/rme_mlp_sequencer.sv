// Pass sequencer of the MLP. A pass issues the weight reads of steps 0 to
// STEPS-1 with one model. Its first layer serves a new sample and its second
// layer the sample of the pass before, so both must use the same model. A sample
// of the other model, or a wait of FLUSH_WAIT cycles without a sample, starts a
// pass that only finishes the previous sample. A weight write holds the reads.
module rme_mlp_sequencer #(
  parameter int STEPS = 16,
  parameter int FLUSH_WAIT = 16,
  localparam int STEP_W = $clog2(STEPS)
) (
  input  logic              clk,
  input  logic              rst,

  // head of the input
  input  logic              in_valid,
  input  logic              in_marker,
  input  logic              in_model,
  input  logic              sample_room,
  output logic              admit,
  output logic              accept,

  // weight write
  input  logic              wgt_we,

  // weight reads
  output logic              issue,
  output logic [STEP_W-1:0] issue_step,
  output logic              issue_model,
  output logic              issue_first,
  output logic              issue_second,
  output logic              issue_bank,
  output logic              busy
);

  localparam int WAIT_W = $clog2(FLUSH_WAIT + 1);

  logic [STEP_W-1:0] step_q;
  logic              model_q;
  logic              first_q;
  logic              second_q;
  logic              bank_q;
  logic [WAIT_W-1:0] wait_q;
  logic [1:0]        admit_q;
  logic              boundary;
  logic              pending;
  logic              head_sample;
  logic              same_model;
  logic              take;
  logic              flush;
  logic              start;

  // pass decision at step 0
  assign boundary = (step_q == '0);
  assign pending = first_q;
  assign head_sample = in_valid & ~in_marker;
  assign same_model = ~pending | (in_model == model_q);
  assign take = boundary & ~wgt_we & head_sample & sample_room & same_model;
  assign flush = boundary & ~wgt_we & pending & ~take & ((head_sample & ~same_model) | (wait_q == WAIT_W'(FLUSH_WAIT)));
  assign start = take | flush;

  // read of this cycle
  assign issue = ~wgt_we & (~boundary | start);
  assign issue_step = step_q;
  assign issue_model = (boundary & take) ? in_model : model_q;
  assign issue_first = boundary ? take : first_q;
  assign issue_second = boundary ? pending : second_q;
  assign issue_bank = boundary ? ~bank_q : bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      model_q <= 1'b0;
      first_q <= 1'b0;
      second_q <= 1'b0;
      bank_q <= 1'b0;
      wait_q <= '0;
      admit_q <= '0;
    end else begin
      if (issue) begin
        step_q <= (step_q == STEP_W'(STEPS - 1)) ? '0 : step_q + 1'b1;
      end
      if (start) begin
        model_q <= issue_model;
        first_q <= take;
        second_q <= pending;
        bank_q <= ~bank_q;
      end
      if (boundary & pending & ~start) begin
        wait_q <= wait_q + WAIT_W'(wait_q != WAIT_W'(FLUSH_WAIT));
      end else begin
        wait_q <= '0;
      end
      admit_q <= {admit_q[0], take};
    end
  end

  // the sample is taken from the input two cycles after its pass starts
  assign admit = take;
  assign accept = admit_q[1];
  assign busy = ~boundary | pending | (|admit_q);

`ifndef SYNTHESIS
  // Checks hold from the first reset on: a simulation that starts from random
  // state is not checked before its first reset.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(accept & ~(in_valid & ~in_marker)));
    end
  end
`endif

endmodule
