// Status crossing from clk to pclk: the core side takes a snapshot of the
// status bits and counters and flips a toggle; the APB side synchronizes the
// toggle, copies the snapshot and returns the toggle. The next snapshot is
// taken as soon as the acknowledge is back, so a copy is a few pclk cycles
// old at most.
module rme_stat_cdc #(
  parameter int WIDTH = 324
) (
  // core side
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  // APB side
  input  logic             pclk,
  input  logic             prst,
  input  logic             pcore_rst,
  output logic [WIDTH-1:0] pstatus,
  output logic             pcapture
);

  // core side
  logic             send_toggle;
  logic             ack_sync;
  logic             take;
  logic             snapshot_clk;
  logic [WIDTH-1:0] snapshot;
  logic             ack_toggle;

  synchronizer #(.STAGES(3)) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  assign take = send_toggle == ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_toggle <= 1'b0;
    end else if (take) begin
      send_toggle <= ~send_toggle;
    end
  end

  // The snapshot is cleared by the core-domain reset only. A reset of the
  // crossing alone must leave it still, because the other end may be sampling
  // it in that cycle.
  clock_gate u_snapshot_gate (
    .clk    (clk),
    .enable (core_rst | (take & ~rst)),
    .scan_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= status;
    end
  end

  // APB side
  logic request_sync;
  logic capture;
  logic copy_clk;

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk(pclk),
    .rst(prst),
    .d  (send_toggle),
    .q  (request_sync)
  );

  assign capture = request_sync != ack_toggle;

  always_ff @(posedge pclk) begin
    if (prst) begin
      ack_toggle <= 1'b0;
      pcapture <= 1'b0;
    end else begin
      ack_toggle <= request_sync;
      pcapture <= capture;
    end
  end

  // the copy survives presetn alone, so counters read back after it
  clock_gate u_copy_gate (
    .clk    (pclk),
    .enable (pcore_rst | (capture & ~prst)),
    .scan_en(scan_en),
    .gclk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (pcore_rst) begin
      pstatus <= '0;
    end else begin
      pstatus <= snapshot;
    end
  end

endmodule
