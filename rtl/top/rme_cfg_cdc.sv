// Configuration crossing from pclk to clk: the APB side holds a snapshot of
// its registers on a bus and flips a toggle; the core side synchronizes the
// toggle, copies the bus and returns the toggle as an acknowledge. The APB side
// sends again whenever a register was written meanwhile, and always once
// after its reset ends, so the copy follows the registers after either reset.
// A write of LOAD_ADDR, or of LOAD_TARGET to occupancy, sets a flag that goes
// out with the next snapshot and is cleared by it, so several writes merged
// into one snapshot still reload the beat index or clear the cached word.
module rme_cfg_cdc (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        papb_rst,
  input  logic        pwrite_strobe,
  input  logic        pcfg_run,
  input  logic [3:0]  pcfg_step,
  input  logic        pcfg_live,
  input  logic [1:0]  pcfg_target,
  input  logic [12:0] pcfg_load_addr,
  input  logic        pcfg_addr_write,
  input  logic        pcfg_occ_write,
  output logic        pdone,
  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_run,
  output logic [3:0]  cfg_step,
  output logic        cfg_live,
  output logic [1:0]  cfg_target,
  output logic [12:0] cfg_load_addr,
  output logic        cfg_update,
  output logic        cfg_first,
  output logic        cfg_arrived,
  output logic        cfg_addr_write,
  output logic        cfg_occ_clear
);

  localparam int BUS_W = 23;

  logic ack_toggle;

  // APB side
  logic             send_toggle;
  logic             send_pending;
  logic             ack_sync;
  logic             ack_last;
  logic             addr_flag;
  logic             occ_flag;
  logic [BUS_W-1:0] bus;
  logic             outstanding;
  logic             send;

  synchronizer #(.STAGES(2)) u_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  assign outstanding = send_toggle != ack_sync;
  assign send = send_pending & ~outstanding;

  always_ff @(posedge pclk) begin
    if (prst) begin
      send_toggle <= 1'b0;
      send_pending <= 1'b1;
      ack_last <= 1'b0;
      pdone <= 1'b0;
      addr_flag <= 1'b0;
      occ_flag <= 1'b0;
    end else begin
      if (send) begin
        send_toggle <= ~send_toggle;
      end
      send_pending <= pwrite_strobe | (send_pending & ~send);
      addr_flag <= ~send & (addr_flag | pcfg_addr_write);
      occ_flag <= ~send & (occ_flag | pcfg_occ_write);
      ack_last <= ack_sync;
      pdone <= ack_sync != ack_last;
    end
  end

  // the bus only changes together with the toggle, so it is stable whenever
  // the core side samples it
  always_ff @(posedge pclk) begin
    if (papb_rst) begin
      bus <= '0;
    end else if (send) begin
      bus <= {addr_flag | pcfg_addr_write, occ_flag | pcfg_occ_write, pcfg_load_addr, pcfg_target, pcfg_live, pcfg_step, pcfg_run};
    end
  end

  // core side
  logic             request_sync;
  logic             capture;

  synchronizer #(.STAGES(3)) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (send_toggle),
    .q  (request_sync)
  );

  assign capture = request_sync != ack_toggle;

  // the copy changes in the cycle after cfg_update rises, so users can hold
  // off in that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= 1'b0;
      {cfg_load_addr, cfg_target, cfg_live, cfg_step, cfg_run} <= '0;
      cfg_update <= 1'b0;
      cfg_first <= 1'b0;
      cfg_arrived <= 1'b0;
      cfg_addr_write <= 1'b0;
      cfg_occ_clear <= 1'b0;
    end else begin
      ack_toggle <= request_sync;
      cfg_update <= capture;
      if (cfg_update) begin
        {cfg_load_addr, cfg_target, cfg_live, cfg_step, cfg_run} <= bus[20:0];
      end
      cfg_first <= cfg_update & ~cfg_arrived;
      cfg_arrived <= cfg_arrived | cfg_update;
      cfg_addr_write <= cfg_update & bus[22];
      cfg_occ_clear <= cfg_update & bus[21];
    end
  end

endmodule
