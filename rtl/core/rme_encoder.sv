// Hash encoder. Each sample takes one of four slots in arrival order. Four ports turn its
// eight levels into 64 corner reads, the arbiter sends up to four reads a cycle to the eight
// banks, and the lanes weight and sum the returned features per sample. A slot leaves in
// order once all four lanes have written their features, and an end marker leaves without
// any table read.
module rme_encoder
  import rme_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           in_valid,
  output logic           in_ready,
  input  sample_t        in,

  output logic           out_valid,
  input  logic           out_ready,
  output encoded_t       out,

  input  logic           tbl_we,
  input  logic [2:0]     tbl_bank,
  input  logic [7:0]     tbl_addr,
  input  logic [127:0]   tbl_wdata,

  output logic           idle
);

  // sample slots
  logic [2:0]             alloc_ptr;
  logic [2:0]             head_ptr;
  logic [2:0]             alloc_next;
  logic [2:0]             head_next;
  logic                   out_valid_next;
  logic                   ready_q;
  logic                   valid_q;
  logic                   accept;
  logic [3:0]             slot_gclk;
  sample_t [3:0]          slot_q;
  logic [3:0]             slot_marker;
  logic [3:0][15:0]       slot_pos_x;
  logic [3:0][15:0]       slot_pos_y;
  logic [3:0][15:0]       slot_pos_z;
  logic [3:0][3:0]        slot_done;
  logic [3:0][3:0][31:0]  slot_features;
  logic [3:0][3:0]        feature_gclk;
  logic [1:0]             head_id;
  logic                   head_complete;
  logic                   out_load;
  logic                   out_gclk;
  encoded_t               out_q;

  // ports and arbiter
  logic [3:0][3:0]        window_valid;
  logic [3:0][3:0][16:0]  window_request;
  logic [3:0][3:0]        take;
  logic [3:0][9:0]        issue_tag;
  logic [7:0]             bank_read;
  logic [7:0][7:0]        bank_addr;
  logic [7:0][1:0]        bank_entry_select;
  logic [7:0][31:0]       bank_entry;

  // table writes
  logic [127:0]           write_data_q;
  logic                   write_gclk;

  // lanes
  logic [3:0]             done_valid;
  logic [3:0][1:0]        done_id;
  logic [3:0][31:0]       done_features;

  // The registered ready and valid are masked so that nothing is taken or offered in the
  // first cycle of a reset either.
  assign in_ready = ready_q && !rst;
  assign out_valid = valid_q && !rst;
  assign accept = in_valid && in_ready;
  assign alloc_next = accept ? alloc_ptr + 3'd1 : alloc_ptr;
  assign head_next = out_load ? head_ptr + 3'd1 : head_ptr;
  assign out_valid_next = out_load || (valid_q && !out_ready);

  // ready and idle come from registers, set from the next pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 3'd0;
      head_ptr <= 3'd0;
      ready_q <= 1'b0;
      idle <= 1'b1;
    end else begin
      alloc_ptr <= alloc_next;
      head_ptr <= head_next;
      ready_q <= alloc_next - head_next != 3'd4;
      idle <= alloc_next == head_next && !out_valid_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk    (clk),
      .enable (rst || (accept && alloc_ptr[1:0] == 2'(i))),
      .scan_en(scan_en),
      .gclk   (slot_gclk[i])
    );

    sample_t slot_word;

    always_ff @(posedge slot_gclk[i]) begin
      slot_word <= in;
    end

    assign slot_q[i] = slot_word;

    assign slot_marker[i] = slot_q[i].marker;
    assign slot_pos_x[i] = slot_q[i].pos_x;
    assign slot_pos_y[i] = slot_q[i].pos_y;
    assign slot_pos_z[i] = slot_q[i].pos_z;

    // a marker is complete on arrival
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_done[i] <= 4'b0000;
      end else if (accept && alloc_ptr[1:0] == 2'(i)) begin
        slot_done[i] <= {4{in.marker}};
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (done_valid[p] && done_id[p] == 2'(i)) begin
            slot_done[i][p] <= 1'b1;
          end
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_feature
      clock_gate u_feature_gate (
        .clk    (clk),
        .enable (rst || (done_valid[p] && done_id[p] == 2'(i))),
        .scan_en(scan_en),
        .gclk   (feature_gclk[i][p])
      );

      logic [31:0] feature_word;

      always_ff @(posedge feature_gclk[i][p]) begin
        feature_word <= done_features[p];
      end

      assign slot_features[i][p] = feature_word;
    end
  end

  // request ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    rme_enc_port #(
      .PORT(p)
    ) u_port (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .alloc_ptr     (alloc_ptr),
      .slot_marker   (slot_marker),
      .slot_pos_x    (slot_pos_x),
      .slot_pos_y    (slot_pos_y),
      .slot_pos_z    (slot_pos_z),
      .window_valid  (window_valid[p]),
      .window_request(window_request[p]),
      .take          (take[p])
    );
  end

  rme_enc_arbiter u_arbiter (
    .window_valid  (window_valid),
    .window_request(window_request),
    .tbl_we        (tbl_we),
    .tbl_bank      (tbl_bank),
    .take          (take),
    .bank_read     (bank_read),
    .bank_addr     (bank_addr),
    .bank_entry    (bank_entry_select)
  );

  // write data, shared by the banks
  clock_gate u_write_gate (
    .clk    (clk),
    .enable (rst || tbl_we),
    .scan_en(scan_en),
    .gclk   (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_data_q <= tbl_wdata;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rme_enc_bank u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .read      (bank_read[b]),
      .read_addr (bank_addr[b]),
      .read_entry(bank_entry_select[b]),
      .write     (tbl_we && tbl_bank == 3'(b)),
      .write_addr(tbl_addr),
      .write_data(write_data_q),
      .entry     (bank_entry[b])
    );
  end

  // return lanes, tagged {id, set, corner, odd level, bank}
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      issue_tag[p] = '0;
      for (int s = 0; s < 4; s++) begin
        if (take[p][s]) begin
          issue_tag[p] = issue_tag[p] | {window_request[p][s][16:10], window_request[p][s][2:0]};
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane
    rme_enc_lane #(
      .PORT(p)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .issue        (|take[p]),
      .issue_tag    (issue_tag[p]),
      .slot_pos_x   (slot_pos_x),
      .slot_pos_y   (slot_pos_y),
      .slot_pos_z   (slot_pos_z),
      .bank_entry   (bank_entry),
      .done_valid   (done_valid[p]),
      .done_id      (done_id[p]),
      .done_features(done_features[p])
    );
  end

  // in-order output through a register
  assign head_id = head_ptr[1:0];
  assign head_complete = head_ptr != alloc_ptr && slot_done[head_id] == 4'b1111;
  assign out_load = head_complete && (!valid_q || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= out_valid_next;
    end
  end

  clock_gate u_out_gate (
    .clk    (clk),
    .enable (rst || out_load),
    .scan_en(scan_en),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q.marker <= slot_q[head_id].marker;
    out_q.slot <= slot_q[head_id].slot;
    out_q.model <= slot_q[head_id].model;
    out_q.tag <= slot_q[head_id].tag;
    out_q.pixel <= slot_q[head_id].pixel;
    out_q.feature <= slot_features[head_id];
    out_q.dir_x <= slot_q[head_id].dir_x;
    out_q.dir_y <= slot_q[head_id].dir_y;
    out_q.dir_z <= slot_q[head_id].dir_z;
  end

  assign out = out_q;

endmodule
