// Ray queue: order, no loss, the push/prefetch rule and the full queue
module tb_rme_ray_queue;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         enable = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_accepted;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;

  always #1 clk = ~clk;

  rme_ray_queue dut (.*);

  int unsigned pushed = 0;
  int unsigned popped = 0;
  int unsigned errors = 0;
  int unsigned both_wanted = 0;
  int unsigned read_won = 0;
  int unsigned skid_used = 0;
  int          push_rate = 50;
  int          pop_rate = 50;

  function automatic logic [127:0] ray_word(int unsigned n);
    return {n, ~n, n ^ 32'h5a5a_1234, n + 32'd77};
  endfunction

  // checks at every edge
  logic rst_q = 1'b1;

  always @(posedge clk) begin
    rst_q <= rst;
    if (rst) begin
      pushed <= 0;
      popped <= 0;
      if (in_ready || (rst_q && out_valid)) begin
        errors <= errors + 1;
        $display("ERROR port open or output valid during reset");
      end
    end else begin
      if (in_valid && in_ready) begin
        pushed <= pushed + 1;
      end
      if (out_valid && out_ready) begin
        if (out_data !== ray_word(popped)) begin
          errors <= errors + 1;
          $display("ERROR pop %0d: got %h", popped, out_data);
        end
        popped <= popped + 1;
      end
      // the rule: with both wanted, the read wins only when the prefetch side is empty
      if (dut.write_request && dut.read_request) begin
        both_wanted <= both_wanted + 1;
        if (dut.do_read != dut.read_first) begin
          errors <= errors + 1;
          $display("ERROR push/prefetch rule broken at %0t", $time);
        end
        if (dut.do_read) begin
          read_won <= read_won + 1;
        end
      end
      if (dut.skid_valid && in_ready) begin
        errors <= errors + 1;
        $display("ERROR ray_ready high with the skid register full");
      end
      if (dut.skid_valid) begin
        skid_used <= skid_used + 1;
      end
      if (dut.stored > 9'd256) begin
        errors <= errors + 1;
        $display("ERROR queue overfilled");
      end
    end
  end

  // sender: holds valid and data until the transfer
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      if (!in_valid || in_ready) begin
        in_valid <= ($urandom_range(99) < push_rate);
        in_data <= ray_word(pushed + ((in_valid && in_ready) ? 1 : 0));
      end
    end
  end

  // receiver: like dispatch, ready comes from a flop
  always @(posedge clk) begin
    out_ready <= ($urandom_range(99) < pop_rate) && !(out_valid && out_ready);
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    enable <= 1'b1;

    // mixed traffic at several rates
    for (int phase = 0; phase < 6; phase++) begin
      push_rate = (phase % 3 == 0) ? 100 : (phase % 3 == 1) ? 60 : 30;
      pop_rate = (phase < 3) ? 100 : 40;
      repeat (3000) @(posedge clk);
    end

    // fill: no pops, count what is taken
    pop_rate = 0;
    push_rate = 100;
    repeat (800) @(posedge clk);
    $display("INFO full queue holds %0d rays (pushed %0d popped %0d)", pushed - popped, pushed, popped);
    if (pushed - popped < 256 || pushed - popped > 258) begin
      errors++;
      $display("ERROR capacity %0d", pushed - popped);
    end
    if (in_ready) begin
      errors++;
      $display("ERROR ray_ready high with the queue full");
    end

    // drain
    push_rate = 0;
    pop_rate = 100;
    repeat (2500) @(posedge clk);
    if (pushed != popped) begin
      errors++;
      $display("ERROR lost rays: pushed %0d popped %0d", pushed, popped);
    end

    // reset with rays inside, then a ray in the first cycle the port is ready
    push_rate = 100;
    pop_rate = 0;
    repeat (50) @(posedge clk);
    enable <= 1'b0;
    @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    enable <= 1'b1;
    pop_rate = 70;
    repeat (2000) @(posedge clk);
    push_rate = 0;
    pop_rate = 100;
    repeat (2500) @(posedge clk);
    if (pushed != popped || pushed == 0) begin
      errors++;
      $display("ERROR after reset: pushed %0d popped %0d", pushed, popped);
    end

    $display("INFO push/prefetch meetings %0d, read won %0d, cycles with a ray in the skid register %0d",
             both_wanted, read_won, skid_used);
    if (errors == 0) begin
      $display("PASS tb_rme_ray_queue");
    end else begin
      $display("FAIL tb_rme_ray_queue errors=%0d", errors);
    end
    $finish;
  end

endmodule
