// Model-load path: takes a 128-bit beat when its target may be written, and
// sends it to all four cores as two 64-bit transfers at {target, index, half}.
// A beat is taken only while every core holds two load credits, so the link
// carries a beat in two cycles without a stall. Beats past the target's end
// are taken and dropped here.
module rme_load_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         cfg_run,
  input  logic         cfg_live,
  input  logic [1:0]   cfg_target,
  input  logic [12:0]  cfg_load_addr,
  input  logic         cfg_update,
  input  logic         cfg_first,
  input  logic         cfg_addr_write,
  input  logic         idle,
  input  logic         drained,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   credit_return,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [15:0]  out_addr
);

  logic [12:0]     index;
  logic            index_reload;
  logic [3:0][3:0] credits;
  logic            second;
  logic [63:0]     upper_half;
  logic [1:0]      settle;

  logic in_fire;
  logic in_range;
  logic paused_idle;
  logic target_open;
  logic credits_ok;

  assign in_fire = in_valid & in_ready;

  // The index and the credits count a beat a cycle after it is taken, so that
  // load_valid reaches only a few flops; ready looks at their next values.
  logic            fire_q;
  logic [12:0]     index_next;
  logic [12:0]     index_seen;
  logic [3:0][3:0] credits_sent;
  logic [3:0][3:0] credits_kept;
  logic [3:0][3:0] credits_seen;

  assign index_next = index + 13'd1;
  assign index_seen = fire_q ? index_next : index;

  for (genvar c = 0; c < 4; c++) begin : g_credit
    assign credits_kept[c] = credits[c] + 4'(credit_return[c]);
    assign credits_sent[c] = credits[c] - 4'd2 + 4'(credit_return[c]);
    assign credits_seen[c] = second ? credits_sent[c] : credits_kept[c];
  end

  always_comb begin
    case (cfg_target)
      rme_pkg::TARGET_HASH: in_range = index_seen < 13'd2048;
      rme_pkg::TARGET_OCC: in_range = index_seen < 13'd256;
      rme_pkg::TARGET_WEIGHT: in_range = index_seen < 13'd128;
      default: in_range = 1'b0;
    endcase
  end

  // when a beat can be written without changing a pixel
  assign paused_idle = ~cfg_run & idle;

  always_comb begin
    if (!in_range) begin
      target_open = 1'b1;
    end else if (cfg_target == rme_pkg::TARGET_WEIGHT && index_seen[6] != cfg_live) begin
      target_open = drained | paused_idle;
    end else begin
      target_open = paused_idle;
    end
  end

  always_comb begin
    credits_ok = 1'b1;
    for (int c = 0; c < 4; c++) begin
      credits_ok = credits_ok & (credits_seen[c] >= 4'd2);
    end
  end

  // idle and drained trail the configuration by a cycle, so beats pause for a
  // few cycles after every update
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      settle <= '1;
      second <= 1'b0;
      fire_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fire_q <= in_fire;
      in_ready <= enable & ~in_fire & ~cfg_update & (settle == 2'd0) & credits_ok & target_open;
      if (cfg_update) begin
        settle <= '1;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      second <= in_fire & in_range;
      out_valid <= (in_fire & in_range) | second;
    end
  end

  // beat index
  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      index_reload <= 1'b1;
    end else begin
      if (cfg_addr_write || (cfg_first && index_reload)) begin
        index <= cfg_load_addr;
        index_reload <= 1'b0;
      end else if (fire_q) begin
        index <= index_next;
      end
    end
  end

  // transfers
  always_ff @(posedge clk) begin
    if (!second) begin
      upper_half <= in_data[127:64];
    end
    out_data <= second ? upper_half : in_data[63:0];
    out_addr <= second ? {out_addr[15:1], 1'b1} : {cfg_target, index, 1'b0};
  end

  // credits, two per beat
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        credits[c] <= 4'(rme_pkg::LINK_DEPTH);
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        credits[c] <= credits_seen[c];
      end
    end
  end

endmodule
