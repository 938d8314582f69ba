// Load writer unit test of beat decoding for every target, weight quarter pairing and indices past the end
`timescale 1ns / 1ps

module tb_load_writer;

  logic clk = 1'b0;
  logic rst;

  logic          in_valid;
  logic [63:0]   in_data;
  logic [15:0]   in_addr;
  logic          tbl_we;
  logic [2:0]    tbl_bank;
  logic [7:0]    tbl_addr;
  logic [127:0]  tbl_wdata;
  logic          occ_we;
  logic [7:0]    occ_addr;
  logic [127:0]  occ_wdata;
  logic          wgt_we;
  logic [5:0]    wgt_addr;
  logic          wgt_sram;
  logic [255:0]  wgt_wdata;
  logic          idle;

  always #1 clk = ~clk;

  rme_load_writer dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_addr  (in_addr),
    .tbl_we   (tbl_we),
    .tbl_bank (tbl_bank),
    .tbl_addr (tbl_addr),
    .tbl_wdata(tbl_wdata),
    .occ_we   (occ_we),
    .occ_addr (occ_addr),
    .occ_wdata(occ_wdata),
    .wgt_we   (wgt_we),
    .wgt_addr (wgt_addr),
    .wgt_sram (wgt_sram),
    .wgt_wdata(wgt_wdata),
    .idle     (idle)
  );

  // expected writes as {address fields, data}
  logic [138:0] expect_tbl [$];
  logic [135:0] expect_occ [$];
  logic [262:0] expect_wgt [$];
  int           errors = 0;
  int           beats = 0;
  int           writes = 0;
  int           discarded = 0;
  bit           held_valid = 0;
  logic [5:0]   held_key;
  logic [127:0] held_data;

  task automatic cycle();
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_beat(logic [1:0] target, logic [12:0] beat, logic [127:0] data);
    logic [5:0] key;
    for (int h = 0; h < 2; h++) begin
      while ($urandom_range(0, 2) == 0) cycle();
      cycle();
      in_valid = 1'b1;
      in_addr = {target, beat, 1'(h)};
      in_data = data[64 * h +: 64];
    end
    beats++;
    key = {beat[6:2], beat[1]};
    if (target == 2'd0 && beat < 13'd2048) begin
      expect_tbl.push_back({beat[10:8], beat[7:0], data});
    end else if (target == 2'd1 && beat < 13'd256) begin
      expect_occ.push_back({beat[7:0], data});
    end else if (target == 2'd2 && beat < 13'd128) begin
      if (!beat[0]) begin
        held_valid = 1;
        held_key = key;
        held_data = data;
      end else begin
        if (held_valid && held_key == key) begin
          expect_wgt.push_back({1'b0, beat[6:2], beat[1], data, held_data});
        end else begin
          discarded++;
        end
        held_valid = 0;
      end
    end else begin
      discarded++;
    end
  endtask

  // compare every strobe with the next expected write
  always @(negedge clk) begin
    if (!rst) begin
      if (tbl_we) begin
        writes++;
        if (expect_tbl.size() == 0 || expect_tbl[0] != {tbl_bank, tbl_addr, tbl_wdata}) begin
          $display("ERROR table write bank %0d addr %0d", tbl_bank, tbl_addr);
          errors++;
        end
        if (expect_tbl.size() > 0) void'(expect_tbl.pop_front());
      end
      if (occ_we) begin
        writes++;
        if (expect_occ.size() == 0 || expect_occ[0] != {occ_addr, occ_wdata}) begin
          $display("ERROR occupancy write addr %0d", occ_addr);
          errors++;
        end
        if (expect_occ.size() > 0) void'(expect_occ.pop_front());
      end
      if (wgt_we) begin
        writes++;
        if (expect_wgt.size() == 0 || expect_wgt[0] != {wgt_addr, wgt_sram, wgt_wdata}) begin
          $display("ERROR weight write addr %0d half %0d", wgt_addr, wgt_sram);
          errors++;
        end
        if (expect_wgt.size() > 0) void'(expect_wgt.pop_front());
      end
    end
  end

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_addr = '0;
    repeat (4) cycle();
    rst = 1'b0;

    // whole targets in order, as the host loads them
    for (int b = 0; b < 2048; b++) send_beat(2'd0, 13'(b), {$urandom, $urandom, $urandom, $urandom});
    for (int b = 0; b < 256; b++) send_beat(2'd1, 13'(b), {$urandom, $urandom, $urandom, $urandom});
    for (int b = 0; b < 128; b++) send_beat(2'd2, 13'(b), {$urandom, $urandom, $urandom, $urandom});

    // random indices, past the end and the unused target included
    for (int i = 0; i < 3000; i++) begin
      logic [1:0] target;
      logic [12:0] beat;
      target = 2'($urandom_range(0, 3));
      beat = ($urandom_range(0, 3) == 0) ? 13'($urandom) : 13'($urandom_range(0, 300));
      send_beat(target, beat, {$urandom, $urandom, $urandom, $urandom});
    end

    repeat (5) cycle();
    if (expect_tbl.size() != 0 || expect_occ.size() != 0 || expect_wgt.size() != 0) begin
      $display("ERROR missing writes: %0d %0d %0d", expect_tbl.size(), expect_occ.size(), expect_wgt.size());
      errors++;
    end
    if (!idle) begin
      $display("ERROR not idle");
      errors++;
    end
    $display("beats %0d writes %0d discarded %0d", beats, writes, discarded);
    if (errors == 0) $display("PASS tb_load_writer");
    else $display("FAIL tb_load_writer errors %0d", errors);
    $finish;
  end

endmodule
