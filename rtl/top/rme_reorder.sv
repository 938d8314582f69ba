// Pixel reorder buffer: 512 entries of 64 bits in two single-port SRAMs banked
// by the tag's low bit, with the valid bits in flops. A round-robin arbiter
// takes one finished pixel a cycle from the four receive buffers and registers
// it, and an in-order reader sends the entry at the head tag once it is valid;
// in each bank the write wins and the read waits a cycle. The reader sees the
// valid bits through a registered group of eight, so it pauses for one cycle
// when it moves on to the next group.
module rme_reorder (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       write_valid,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0][8:0]  write_tag,
  input  logic [3:0]       write_model,
  output logic [3:0]       write_take,
  output logic             return_valid,
  output logic             return_model,
  output logic             slot_release,
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [63:0]      pix_data,
  output logic             pix_sent
);

  localparam int OUT_DEPTH = 4;

  // write arbiter
  logic [3:0]  grant;
  logic        write_fire;
  logic [63:0] grant_data;
  logic [8:0]  grant_tag;
  logic        grant_model;

  rme_round_robin u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .request(write_valid),
    .grant  (grant)
  );

  always_comb begin
    grant_data = '0;
    grant_tag = '0;
    grant_model = 1'b0;
    for (int c = 0; c < 4; c++) begin
      grant_data = grant_data | (grant[c] ? write_data[c] : 64'd0);
      grant_tag = grant_tag | (grant[c] ? write_tag[c] : 9'd0);
      grant_model = grant_model | (grant[c] & write_model[c]);
    end
  end

  assign write_fire = grant != 4'd0;
  assign write_take = grant;

  // write request register; it empties every cycle, since a write always wins
  logic        request_valid;
  logic [63:0] request_data;
  logic [8:0]  request_tag;
  logic        request_model;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= grant_data;
    request_tag <= grant_tag;
    request_model <= grant_model;
  end

  // valid bits; set and clear are applied a cycle after the SRAM command
  logic [511:0] valid;
  logic         set_valid;
  logic [8:0]   set_tag;
  logic         clear_valid;
  logic [8:0]   clear_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < 512; i++) begin
        if (set_valid && set_tag == 9'(i)) begin
          valid[i] <= 1'b1;
        end else if (clear_valid && clear_tag == 9'(i)) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // in-order reader
  logic [8:0] head_tag;
  logic [7:0] group_bits;
  logic [5:0] group_index;
  logic       head_ready;
  logic [1:0] read_pipe_count;
  logic [2:0] out_count;
  logic       room;
  logic       read_conflict;
  logic       read_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_bits <= '0;
      group_index <= '0;
    end else begin
      group_bits <= valid[{head_tag[8:3], 3'd0} +: 8];
      group_index <= head_tag[8:3];
    end
  end

  assign head_ready = (group_index == head_tag[8:3]) & group_bits[head_tag[2:0]];
  assign room = 3'(read_pipe_count) + out_count < 3'(OUT_DEPTH);
  assign read_conflict = request_valid & (request_tag[0] == head_tag[0]);
  assign read_fire = head_ready & room & ~read_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_tag <= '0;
      set_valid <= 1'b0;
      clear_valid <= 1'b0;
      return_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (read_fire) begin
        head_tag <= head_tag + 9'd1;
      end
      set_valid <= request_valid;
      clear_valid <= read_fire;
      return_valid <= request_valid;
      slot_release <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    set_tag <= request_tag;
    clear_tag <= head_tag;
    return_model <= request_model;
  end

  // SRAM commands, one bank each
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [1:0][63:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_we[b] <= request_valid & (request_tag[0] == 1'(b));
        bank_ce[b] <= (request_valid & (request_tag[0] == 1'(b))) | (read_fire & (head_tag[0] == 1'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= (request_valid & (request_tag[0] == 1'(b))) ? request_tag[8:1] : head_tag[8:1];
    end
    bank_wdata <= request_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // read pipeline: command, macro read, registered beside the macro
  logic             read_issued;
  logic             read_issued_bank;
  logic             read_done;
  logic             read_done_bank;
  logic             rdata_valid;
  logic             rdata_bank;
  logic [1:0][63:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      read_issued <= read_fire;
      read_done <= read_issued;
      rdata_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= head_tag[0];
    read_done_bank <= read_issued_bank;
    rdata_bank <= read_done_bank;
  end

  for (genvar b = 0; b < 2; b++) begin : g_rdata
    always_ff @(posedge clk) begin
      if (read_done && read_done_bank == 1'(b)) begin
        rdata_q[b] <= bank_rdata[b];
      end
    end
  end

  assign read_pipe_count = 2'(read_issued) + 2'(read_done) + 2'(rdata_valid);

  // output queue and port register; pix_ready only enables the port register
  // and pops the queue
  logic [OUT_DEPTH-1:0][63:0] out_entry;
  logic [1:0]                 out_write_ptr;
  logic [1:0]                 out_read_ptr;
  logic                       port_load;
  logic                       out_pop;

  assign port_load = ~pix_valid | pix_ready;
  assign out_pop = port_load & (out_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_ptr <= '0;
      out_read_ptr <= '0;
      out_count <= '0;
      pix_valid <= 1'b0;
      pix_sent <= 1'b0;
    end else begin
      if (rdata_valid) begin
        out_write_ptr <= out_write_ptr + 2'd1;
      end
      if (out_pop) begin
        out_read_ptr <= out_read_ptr + 2'd1;
      end
      out_count <= out_count + 3'(rdata_valid) - 3'(out_pop);
      if (port_load) begin
        pix_valid <= out_count != 3'd0;
      end
      pix_sent <= pix_valid & pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      out_entry[out_write_ptr] <= rdata_q[rdata_bank];
    end
    if (out_pop) begin
      pix_data <= out_entry[out_read_ptr];
    end
  end

endmodule
