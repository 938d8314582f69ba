// Ray queue: a 256-entry FIFO of descriptors in one single-port SRAM with a
// two-entry prefetch on its read side. Each cycle the SRAM takes either a push
// or a prefetch read; the push wins unless the prefetch side is empty, and a
// push that loses waits in a skid register while ray_ready drops for a cycle.
// Other prefetch reads use cycles in which no push can arrive, so the read
// decision never waits for ray_valid.
module rme_ray_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         in_accepted,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  // skid register for a push that lost the SRAM cycle
  logic         skid_valid;
  logic [127:0] skid_data;

  // SRAM inputs, all from flops
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;

  // read pipeline: issued, macro read, registered beside the macro
  logic         read_issued;
  logic         read_done;
  logic         rdata_valid;
  logic [127:0] rdata_q;

  // prefetch head
  logic         head_valid;
  logic [127:0] head_data;

  logic       in_fire;
  logic       write_request;
  logic [2:0] prefetch_count;
  logic       read_request;
  logic       read_first;
  logic       do_read;
  logic       do_write;
  logic       skid_next;
  logic       head_load;

  // sums from flops only, selected late by the push
  logic [7:0] write_ptr_next;
  logic [8:0] stored_up;
  logic [8:0] stored_down;

  assign write_ptr_next = write_ptr + 8'd1;
  assign stored_up = stored + 9'd1;
  assign stored_down = stored - 9'd1;

  assign in_fire = in_valid & in_ready;
  assign write_request = in_fire | skid_valid;
  assign prefetch_count = 3'(head_valid) + 3'(rdata_valid) + 3'(read_issued) + 3'(read_done);
  assign read_request = (stored != 9'd0) & (prefetch_count < 3'd2);
  assign read_first = prefetch_count == 3'd0;
  assign do_read = read_request & (read_first | (~skid_valid & ~in_ready));
  assign do_write = write_request & ~do_read;
  assign skid_next = write_request & do_read;

  // port side
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      in_accepted <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      in_ready <= enable & ~skid_next & (stored < 9'd254);
      in_accepted <= in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // SRAM command
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      sram_ce <= do_read | do_write;
      sram_we <= do_write;
      if (do_write) begin
        write_ptr <= write_ptr_next;
        stored <= stored_up;
      end
      if (do_read) begin
        read_ptr <= read_ptr + 8'd1;
        stored <= stored_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= do_read ? read_ptr : write_ptr;
    sram_wdata <= skid_valid ? skid_data : in_data;
  end

  sram_256x128 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // read data, captured only in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      read_issued <= do_read;
      read_done <= read_issued;
      rdata_valid <= read_done | (rdata_valid & head_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata_q <= sram_rdata;
    end
  end

  // head register seen by dispatch
  assign head_load = rdata_valid & (~head_valid | out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (~head_valid | out_ready) begin
      head_valid <= rdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= rdata_q;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
