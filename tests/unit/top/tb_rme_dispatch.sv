// Ray queue and dispatch: round robin over cores with two credits, tags in
// queue order, the model bit of the moment of dispatch, the reorder-slot limit,
// and idle and drained from the per-model counts
module tb_rme_dispatch;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         enable = 1'b0;
  logic         cfg_run = 1'b0;
  logic         cfg_live = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_accepted;
  logic         queue_valid;
  logic         queue_ready;
  logic [127:0] queue_data;
  logic [3:0]   credit_return = '0;
  logic         slot_release = 1'b0;
  logic         return_valid = 1'b0;
  logic         return_model = 1'b0;
  logic [3:0]   out_valid;
  logic [63:0]  out_data;
  logic         out_half;
  logic [8:0]   out_tag;
  logic         out_model;
  logic         idle;
  logic         drained;

  always #1 clk = ~clk;

  rme_ray_queue u_queue (
    .clk(clk), .rst(rst), .enable(enable), .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .in_accepted(in_accepted), .out_valid(queue_valid), .out_ready(queue_ready), .out_data(queue_data)
  );

  rme_dispatch dut (
    .clk(clk), .rst(rst), .enable(enable), .cfg_run(cfg_run), .cfg_live(cfg_live),
    .in_valid(queue_valid), .in_ready(queue_ready), .in_data(queue_data),
    .credit_return(credit_return), .slot_release(slot_release),
    .return_valid(return_valid), .return_model(return_model),
    .out_valid(out_valid), .out_data(out_data), .out_half(out_half), .out_tag(out_tag), .out_model(out_model),
    .idle(idle), .drained(drained)
  );

  function automatic logic [127:0] ray_word(int unsigned n);
    return {n ^ 32'hc3c3_0000, n, ~n, n + 32'd5};
  endfunction

  int unsigned errors = 0;
  int unsigned sent = 0;
  int unsigned dispatched = 0;
  int unsigned released = 0;
  int          credit_delay_max = 3;
  bit          release_on = 1'b1;
  int unsigned max_outstanding = 0;
  int unsigned rr_checked = 0;

  // ray source
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      in_valid <= $urandom_range(99) < 80;
      in_data <= ray_word(sent + ((in_valid && in_ready) ? 1 : 0));
    end
    if (!rst && in_valid && in_ready) begin
      sent <= sent + 1;
    end
  end

  // core models: an 8-entry buffer, credits back after a random delay
  int          buffered[4];
  int          expect_half[4];
  logic [8:0]  ray_tag_seen[4];
  logic        ray_model_seen[4];
  int          core_order[$];
  logic        live_at_decide[$];
  int unsigned ray_of_core[4];
  logic [63:0] low_half[4];

  initial begin
    for (int c = 0; c < 4; c++) begin
      buffered[c] = 0;
      expect_half[c] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.decide) begin
      live_at_decide.push_back(cfg_live);
    end
    for (int c = 0; c < 4; c++) begin
      if (!rst && out_valid[c]) begin
        if (buffered[c] >= 8) begin
          errors++;
          $display("ERROR core %0d buffer overrun", c);
        end
        buffered[c]++;
        if (out_half != expect_half[c][0]) begin
          errors++;
          $display("ERROR core %0d half out of order", c);
        end
        if (!out_half) begin
          logic want_model;
          ray_tag_seen[c] = out_tag;
          ray_model_seen[c] = out_model;
          low_half[c] = out_data;
          if (out_tag != 9'(dispatched)) begin
            errors++;
            $display("ERROR tag %0d, expected %0d", out_tag, dispatched[8:0]);
          end
          want_model = live_at_decide.pop_front();
          if (out_model != want_model) begin
            errors++;
            $display("ERROR model bit %0d, live was %0d at dispatch", out_model, want_model);
          end
          ray_of_core[c] = dispatched;
          core_order.push_back(c);
          dispatched++;
        end else begin
          if (out_tag != ray_tag_seen[c] || out_model != ray_model_seen[c]) begin
            errors++;
            $display("ERROR second half carries another tag or model");
          end
          if ({out_data, low_half[c]} !== ray_word(ray_of_core[c])) begin
            errors++;
            $display("ERROR ray %0d data %h %h", ray_of_core[c], out_data, low_half[c]);
          end
        end
        expect_half[c] = 1 - expect_half[c];
      end
    end
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        buffered[c] = 0;
        expect_half[c] = 0;
      end
    end
  end

  // credit return: one pulse per transfer, after a delay
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      credit_return[c] <= 1'b0;
      if (!rst && buffered[c] > 0 && $urandom_range(credit_delay_max) == 0) begin
        buffered[c]--;
        credit_return[c] <= 1'b1;
      end
    end
  end

  // reorder model: slots released in order, pixels returned with their model
  logic model_of_tag[512];
  int unsigned returned = 0;
  int unsigned in_flight_ref[2] = '{0, 0};

  always @(posedge clk) begin
    slot_release <= 1'b0;
    return_valid <= 1'b0;
    if (!rst) begin
      if (dut.decide) begin
        model_of_tag[dut.next_tag] = cfg_live;
      end
      if (dut.decide_q) begin
        in_flight_ref[dut.model_q]++;
      end
      if (return_valid) begin
        in_flight_ref[return_model]--;
      end
      if (returned < dispatched && $urandom_range(3) == 0) begin
        return_valid <= 1'b1;
        return_model <= model_of_tag[9'(returned)];
        returned++;
      end
      if (release_on && released < returned && $urandom_range(1) == 0) begin
        slot_release <= 1'b1;
        released++;
      end
      if (dut.outstanding > max_outstanding) begin
        max_outstanding = dut.outstanding;
      end
      if (dut.outstanding > 512) begin
        errors++;
        $display("ERROR more than 512 rays hold a reorder slot");
      end
    end
  end

  // idle and drained trail the counts by one cycle
  logic idle_ref_q;
  logic drained_ref_q;
  int unsigned status_checked = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (status_checked > 2 && (idle != idle_ref_q || drained != drained_ref_q)) begin
        errors++;
        $display("ERROR idle %0d drained %0d, expected %0d %0d", idle, drained, idle_ref_q, drained_ref_q);
      end
      status_checked++;
    end
    idle_ref_q <= dut.in_flight[0] == 0 && dut.in_flight[1] == 0;
    drained_ref_q <= dut.in_flight[~cfg_live] == 0;
  end

  // the counts themselves against the reference
  always @(negedge clk) begin
    if (!rst && (dut.in_flight[0] != 10'(in_flight_ref[0]) || dut.in_flight[1] != 10'(in_flight_ref[1]))) begin
      errors++;
      $display("ERROR in-flight counts %0d %0d, expected %0d %0d", dut.in_flight[0], dut.in_flight[1],
               in_flight_ref[0], in_flight_ref[1]);
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    enable <= 1'b1;
    cfg_run <= 1'b1;

    // fast credits: every core always eligible, so the order must be 0,1,2,3,...
    credit_delay_max = 0;
    repeat (400) @(posedge clk);
    for (int i = 1; i < core_order.size(); i++) begin
      if (core_order[i] != (core_order[i-1] + 1) % 4) begin
        errors++;
        $display("ERROR round robin: core %0d after core %0d", core_order[i], core_order[i-1]);
      end
      rr_checked++;
    end

    // slow credits and model swaps
    credit_delay_max = 12;
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(200, 20)) @(posedge clk);
      cfg_live <= ~cfg_live;
    end

    // slot limit: stop releasing, dispatch must stop at 512
    release_on = 1'b0;
    credit_delay_max = 0;
    repeat (3000) @(posedge clk);
    $display("INFO outstanding with releases held: %0d", dut.outstanding);
    if (dut.outstanding != 512) begin
      errors++;
      $display("ERROR dispatch did not fill the 512 reorder slots");
    end
    release_on = 1'b1;

    // pause
    cfg_run <= 1'b0;
    repeat (3000) @(posedge clk);
    if (!idle || !drained) begin
      errors++;
      $display("ERROR not idle after pause: idle %0d drained %0d", idle, drained);
    end

    $display("INFO rays dispatched %0d, round-robin steps checked %0d, largest slot use %0d", dispatched,
             rr_checked, max_outstanding);
    if (errors == 0 && dispatched > 1000 && rr_checked > 50) begin
      $display("PASS tb_rme_dispatch");
    end else begin
      $display("FAIL tb_rme_dispatch errors=%0d", errors);
    end
    $finish;
  end

endmodule
