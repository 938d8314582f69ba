// Port protocol assertions of rme_top
module rme_tb_protocol #(
  parameter int GRACE = 8
) (
  input logic         clk,
  input logic         pclk,
  input logic         rst_n,
  input logic         presetn,
  input logic         ray_valid,
  input logic         ray_ready,
  input logic [127:0] ray_data,
  input logic         load_valid,
  input logic         load_ready,
  input logic [127:0] load_data,
  input logic         pix_valid,
  input logic         pix_ready,
  input logic [63:0]  pix_data,
  input logic         psel,
  input logic         penable,
  input logic         pready,
  input logic         pslverr
);

  // Outputs are judged only once each reset has been seen to act, because
  // flops and memories start random in gate-level runs. Everything is
  // sampled on falling edges, where neither the bench nor the design moves.
  int unsigned core_reset_cycles = 0;
  int unsigned apb_reset_cycles = 0;
  int unsigned apb_reset_pclks = 0;
  logic core_seen = 1'b0;
  logic apb_seen = 1'b0;
  logic apb_seen_pclk = 1'b0;
  logic armed;
  logic armed_pclk;

  always @(negedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    apb_reset_cycles <= presetn ? 0 : apb_reset_cycles + 1;
    if (!rst_n && core_reset_cycles >= GRACE) begin
      core_seen <= 1'b1;
    end
    if (!presetn && apb_reset_cycles >= GRACE) begin
      apb_seen <= 1'b1;
    end
  end

  // APB outputs are judged from the end of the first presetn that lasted
  // three pclk cycles, once the synchronizer has passed the reset through.
  always @(negedge pclk) begin
    apb_reset_pclks <= presetn ? 0 : apb_reset_pclks + 1;
    if (presetn && apb_reset_pclks >= 3 && core_seen) begin
      apb_seen_pclk <= 1'b1;
    end
  end

  assign armed = core_seen && apb_seen;
  assign armed_pclk = apb_seen_pclk;

  // core reset settled, as seen at the pins
  logic core_in_reset;
  logic apb_in_reset;
  assign core_in_reset = !rst_n && core_reset_cycles >= GRACE;
  assign apb_in_reset = !presetn && apb_reset_cycles >= GRACE;

  // senders hold valid and data until the transfer
  ray_held: assert property (@(negedge clk) disable iff (!armed)
      ray_valid && !ray_ready |=> ray_valid && ray_data == $past(ray_data))
    else $error("ray_valid or ray_data changed before the transfer");

  load_held: assert property (@(negedge clk) disable iff (!armed)
      load_valid && !load_ready |=> load_valid && load_data == $past(load_data))
    else $error("load_valid or load_data changed before the transfer");

  pix_held: assert property (@(negedge clk) disable iff (!armed || !rst_n)
      pix_valid && !pix_ready |=> pix_valid && pix_data == $past(pix_data))
    else $error("pix_valid or pix_data changed before the transfer");

  // pixel word
  pix_top_zero: assert property (@(negedge clk) disable iff (!armed)
      pix_valid |-> pix_data[63:56] == 8'h00)
    else $error("pix_data[63:56] is not zero: %h", pix_data);

  // nothing is accepted or sent while the logic behind a port is in reset
  quiet_in_core_reset: assert property (@(negedge clk) disable iff (!armed)
      core_in_reset |-> !pix_valid && !ray_ready && !load_ready)
    else $error("port active during rst_n: pix_valid %b ray_ready %b load_ready %b",
                pix_valid, ray_ready, load_ready);

  quiet_in_apb_reset: assert property (@(negedge clk) disable iff (!armed)
      apb_in_reset |-> !ray_ready && !load_ready)
    else $error("ready during presetn: ray_ready %b load_ready %b", ray_ready, load_ready);

  // known control outputs
  known_core: assert property (@(negedge clk) disable iff (!armed)
      !$isunknown({pix_valid, ray_ready, load_ready}))
    else $error("unknown value on pix_valid, ray_ready or load_ready");

  known_apb: assert property (@(negedge pclk) disable iff (!armed_pclk)
      !$isunknown({pready, pslverr}))
    else $error("unknown value on pready or pslverr");

  // pready is always 1
  apb_ready: assert property (@(negedge pclk) disable iff (!armed_pclk)
      psel && penable |-> pready)
    else $error("pready low in an access phase");

endmodule
