// Reorder buffer with the four pixel receive buffers: pixels leave in tag
// order while four cores write out of order, the bank rule holds, random
// back-pressure on the pixel port, and a reset with pix_ready low clears the
// valid bits
module tb_rme_reorder;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  logic [3:0]       core_valid = '0;
  logic [3:0][73:0] core_data = '0;
  logic [3:0]       core_credit;
  logic [3:0]       rx_valid;
  logic [3:0][73:0] rx_data;
  logic [3:0]       rx_take;
  logic [3:0][63:0] rx_pixel;
  logic [3:0][8:0]  rx_tag;
  logic [3:0]       rx_model;
  logic             return_valid;
  logic             return_model;
  logic             slot_release;
  logic             pix_valid;
  logic             pix_ready = 1'b0;
  logic [63:0]      pix_data;
  logic             pix_sent;

  for (genvar c = 0; c < 4; c++) begin : g_rx
    rme_link_pix_rx u_rx (
      .clk(clk), .rst(rst), .scan_en(scan_en), .in_valid(core_valid[c]), .in_data(core_data[c]),
      .out_valid(rx_valid[c]), .out_data(rx_data[c]), .out_take(rx_take[c]), .credit(core_credit[c])
    );
    assign {rx_model[c], rx_tag[c], rx_pixel[c]} = rx_data[c];
  end

  rme_reorder dut (
    .clk(clk), .rst(rst), .write_valid(rx_valid), .write_data(rx_pixel), .write_tag(rx_tag),
    .write_model(rx_model), .write_take(rx_take), .return_valid(return_valid), .return_model(return_model),
    .slot_release(slot_release), .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data),
    .pix_sent(pix_sent)
  );

  function automatic logic [63:0] pixel_word(int unsigned n);
    return {8'd0, n[23:0], n[7:0] ^ 8'h3c, n[15:8], n[7:0], ~n[7:0]};
  endfunction

  int unsigned errors = 0;
  int unsigned issued = 0;
  int unsigned released = 0;
  int unsigned received = 0;
  int unsigned written = 0;
  int unsigned conflicts = 0;
  int unsigned multi_writer = 0;
  int unsigned stalls = 0;
  int          ready_rate = 70;
  bit          traffic = 1'b0;
  int          finish_rate = 4;

  // cores: each holds a set of rays and finishes them in random order
  int unsigned pending[4][$];
  int          credits[4];

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        pending[c].delete();
        credits[c] = 8;
        core_valid[c] <= 1'b0;
      end
      issued = 0;
      released = 0;
      received = 0;
      written = 0;
    end else begin
      if (slot_release) begin
        released++;
      end
      // dispatch: a new ray while a slot is free
      if (traffic && issued - released < 512 && $urandom_range(3) != 0) begin
        pending[$urandom_range(3)].push_back(issued);
        issued++;
      end
      for (int c = 0; c < 4; c++) begin
        if (core_credit[c]) begin
          credits[c]++;
        end
        core_valid[c] <= 1'b0;
        if (credits[c] > 0 && pending[c].size() > 0 && $urandom_range(finish_rate) == 0) begin
          int pick;
          int unsigned ray;
          pick = $urandom_range(pending[c].size() - 1);
          ray = pending[c][pick];
          pending[c].delete(pick);
          credits[c]--;
          core_valid[c] <= 1'b1;
          core_data[c] <= {ray[0], 9'(ray), pixel_word(ray)};
        end
      end
    end
  end

  // pixel port
  always @(posedge clk) begin
    pix_ready <= $urandom_range(99) < ready_rate;
    if (!rst && pix_valid && pix_ready) begin
      if (pix_data !== pixel_word(received)) begin
        errors++;
        $display("ERROR pixel %0d: got %h expected %h", received, pix_data, pixel_word(received));
      end
      received++;
    end
  end

  // bank rule and coverage
  always @(posedge clk) begin
    if (!rst) begin
      if (return_valid) begin
        written++;
      end
      if (dut.request_valid && dut.head_ready && dut.room && dut.request_tag[0] == dut.head_tag[0]) begin
        conflicts++;
        if (dut.read_fire) begin
          errors++;
          $display("ERROR read and write in one bank in one cycle");
        end
      end
      if ($countones(rx_valid) > 1) begin
        multi_writer++;
      end
      if (|(rx_valid & ~rx_take)) begin
        stalls++;
      end
      for (int c = 0; c < 4; c++) begin
        if (core_valid[c] && dut.write_take[c] === 1'bx) begin
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    traffic = 1'b1;

    // normal traffic, then hard back-pressure, then fast cores
    repeat (20000) @(posedge clk);
    ready_rate = 10;
    repeat (20000) @(posedge clk);
    ready_rate = 100;
    finish_rate = 0;
    repeat (20000) @(posedge clk);
    $display("INFO pixels out %0d, bank meetings %0d, cycles with several writers %0d, writer stalls %0d",
             received, conflicts, multi_writer, stalls);
    if (received < 10000 || conflicts == 0) begin
      errors++;
      $display("ERROR too little traffic or no bank meeting");
    end

    // reset in mid-traffic with pix_ready held low
    ready_rate = 0;
    repeat (300) @(posedge clk);
    traffic = 1'b0;
    $display("INFO valid entries when reset starts: %0d", $countones(dut.valid));
    if (dut.valid == '0) begin
      errors++;
    end
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (dut.valid !== '0 || pix_valid !== 1'b0) begin
      errors++;
      $display("ERROR reset left valid bits or pix_valid set");
    end
    repeat (50) @(posedge clk);
    if (pix_valid !== 1'b0) begin
      errors++;
      $display("ERROR stale pixel after reset");
    end
    traffic = 1'b1;
    ready_rate = 60;
    finish_rate = 3;
    repeat (10000) @(posedge clk);
    traffic = 1'b0;
    ready_rate = 100;
    repeat (3000) @(posedge clk);
    if (received != issued || received == 0) begin
      errors++;
      $display("ERROR after reset: issued %0d received %0d", issued, received);
    end

    if (errors == 0) begin
      $display("PASS tb_rme_reorder");
    end else begin
      $display("FAIL tb_rme_reorder errors=%0d", errors);
    end
    $finish;
  end

endmodule
