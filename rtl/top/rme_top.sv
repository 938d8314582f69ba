// Oroblanco-RME top level: ray queue, dispatch, reorder buffer, model-load
// path, APB registers and the two clock-domain crossings around four cores.
// The north cores (2, 3) sit next to the top's logic and get one register
// stage on each side of their links; the south cores (0, 1) get two.
module rme_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // chains 16 to 19 are stitched by the flow, so their inputs are open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets
  logic       core_rst;
  logic       port_close;
  logic       core_rst_n;
  logic       cross_rst;
  logic       cores_ready;
  logic       run_ok;
  logic       papb_rst;
  logic       pcore_rst;
  logic       pcross_rst;
  logic [3:0] core_ready;
  logic       cfg_arrived;

  rme_reset_ctrl u_reset_ctrl (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_ready   (core_ready),
    .cfg_arrived  (cfg_arrived),
    .core_rst     (core_rst),
    .port_close   (port_close),
    .core_rst_n   (core_rst_n),
    .cross_rst    (cross_rst),
    .cores_ready  (cores_ready),
    .run_ok       (run_ok),
    .papb_rst     (papb_rst),
    .pcore_rst    (pcore_rst),
    .pcross_rst   (pcross_rst)
  );

  // APB registers
  logic        preg_run;
  logic [3:0]  preg_step;
  logic        preg_live;
  logic [1:0]  preg_target;
  logic [12:0] preg_load_addr;
  logic        preg_addr_write;
  logic        preg_occ_write;
  logic        preg_write;
  logic        pcfg_done;
  logic [323:0] pstatus;
  logic        pstatus_capture;

  rme_apb_regs u_apb_regs (
    .pclk          (pclk),
    .papb_rst      (papb_rst),
    .pcore_rst     (pcore_rst),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .cfg_run       (preg_run),
    .cfg_step      (preg_step),
    .cfg_live      (preg_live),
    .cfg_target    (preg_target),
    .cfg_load_addr (preg_load_addr),
    .cfg_addr_write(preg_addr_write),
    .cfg_occ_write (preg_occ_write),
    .cfg_write     (preg_write),
    .cfg_done      (pcfg_done),
    .status        (pstatus[323:320]),
    .ray_count     (pstatus[319:288]),
    .pixel_count   (pstatus[287:256]),
    .sample_count  (pstatus[255:128]),
    .drop_count    (pstatus[127:0]),
    .status_capture(pstatus_capture)
  );

  // configuration copy in the core domain
  logic        cfg_run;
  logic [3:0]  cfg_step;
  logic        cfg_live;
  logic [1:0]  cfg_target;
  logic [12:0] cfg_load_addr;
  logic        cfg_update;
  logic        cfg_first;
  logic        cfg_addr_write;
  logic        cfg_occ_clear;

  rme_cfg_cdc u_cfg_cdc (
    .pclk           (pclk),
    .prst           (pcross_rst),
    .papb_rst       (papb_rst),
    .pwrite_strobe  (preg_write),
    .pcfg_run       (preg_run),
    .pcfg_step      (preg_step),
    .pcfg_live      (preg_live),
    .pcfg_target    (preg_target),
    .pcfg_load_addr (preg_load_addr),
    .pcfg_addr_write(preg_addr_write),
    .pcfg_occ_write (preg_occ_write),
    .pdone          (pcfg_done),
    .clk            (clk),
    .rst            (cross_rst),
    .cfg_run        (cfg_run),
    .cfg_step       (cfg_step),
    .cfg_live       (cfg_live),
    .cfg_target     (cfg_target),
    .cfg_load_addr  (cfg_load_addr),
    .cfg_update     (cfg_update),
    .cfg_first      (cfg_first),
    .cfg_arrived    (cfg_arrived),
    .cfg_addr_write (cfg_addr_write),
    .cfg_occ_clear  (cfg_occ_clear)
  );

  // status and counters back to the APB side
  logic              ray_accepted;
  logic              pix_sent;
  logic [3:0]        stat_sample;
  logic [3:0]        stat_drop;
  logic [31:0]       ray_count;
  logic [31:0]       pixel_count;
  logic [3:0][31:0]  sample_count;
  logic [3:0][31:0]  drop_count;
  logic              idle;
  logic              drained;

  rme_counters u_counters (
    .clk         (clk),
    .rst         (core_rst),
    .ray_accepted(ray_accepted),
    .pix_sent    (pix_sent),
    .sample      (stat_sample),
    .drop        (stat_drop),
    .ray_count   (ray_count),
    .pixel_count (pixel_count),
    .sample_count(sample_count),
    .drop_count  (drop_count)
  );

  rme_stat_cdc #(
    .WIDTH(324)
  ) u_stat_cdc (
    .clk     (clk),
    .rst     (cross_rst),
    .core_rst(core_rst),
    .scan_en (scan_en),
    .status  ({~cfg_run, drained, idle, cores_ready, ray_count, pixel_count,
               sample_count[3], sample_count[2], sample_count[1], sample_count[0],
               drop_count[3], drop_count[2], drop_count[1], drop_count[0]}),
    .pclk    (pclk),
    .prst    (pcross_rst),
    .pcore_rst(pcore_rst),
    .pstatus (pstatus),
    .pcapture(pstatus_capture)
  );

  // ray and load ports close a cycle ahead of either reset of the core domain
  logic port_enable;

  assign port_enable = run_ok & ~port_close;

  // ray queue and dispatch
  logic         queue_valid;
  logic         queue_ready;
  logic [127:0] queue_data;
  logic [3:0]   ray_credit;
  logic         slot_release;
  logic         return_valid;
  logic         return_model;
  logic [3:0]   dispatch_valid;
  logic [63:0]  dispatch_data;
  logic         dispatch_half;
  logic [8:0]   dispatch_tag;
  logic         dispatch_model;

  rme_ray_queue u_ray_queue (
    .clk        (clk),
    .rst        (core_rst),
    .enable     (port_enable),
    .in_valid   (ray_valid),
    .in_ready   (ray_ready),
    .in_data    (ray_data),
    .in_accepted(ray_accepted),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_data   (queue_data)
  );

  rme_dispatch u_dispatch (
    .clk          (clk),
    .rst          (core_rst),
    .enable       (run_ok),
    .cfg_run      (cfg_run),
    .cfg_live     (cfg_live),
    .in_valid     (queue_valid),
    .in_ready     (queue_ready),
    .in_data      (queue_data),
    .credit_return(ray_credit),
    .slot_release (slot_release),
    .return_valid (return_valid),
    .return_model (return_model),
    .out_valid    (dispatch_valid),
    .out_data     (dispatch_data),
    .out_half     (dispatch_half),
    .out_tag      (dispatch_tag),
    .out_model    (dispatch_model),
    .idle         (idle),
    .drained      (drained)
  );

  // model load
  logic [3:0]  load_credit;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [15:0] beat_addr;

  rme_load_path u_load_path (
    .clk           (clk),
    .rst           (core_rst),
    .enable        (port_enable),
    .cfg_run       (cfg_run),
    .cfg_live      (cfg_live),
    .cfg_target    (cfg_target),
    .cfg_load_addr (cfg_load_addr),
    .cfg_update    (cfg_update),
    .cfg_first     (cfg_first),
    .cfg_addr_write(cfg_addr_write),
    .idle          (idle),
    .drained       (drained),
    .in_valid      (load_valid),
    .in_ready      (load_ready),
    .in_data       (load_data),
    .credit_return (load_credit),
    .out_valid     (beat_valid),
    .out_data      (beat_data),
    .out_addr      (beat_addr)
  );

  // reorder buffer and pixel port
  logic [3:0]       rx_valid;
  logic [3:0][63:0] rx_data;
  logic [3:0][8:0]  rx_tag;
  logic [3:0]       rx_model;
  logic [3:0]       rx_take;

  rme_reorder u_reorder (
    .clk         (clk),
    .rst         (core_rst),
    .write_valid (rx_valid),
    .write_data  (rx_data),
    .write_tag   (rx_tag),
    .write_model (rx_model),
    .write_take  (rx_take),
    .return_valid(return_valid),
    .return_model(return_model),
    .slot_release(slot_release),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sent    (pix_sent)
  );

  // configuration toward the cores. The step reaches the cores only while no
  // ray is in flight, so that the default copy after presetn alone cannot
  // change rays that are still marching.
  logic [3:0] core_step;
  logic       core_occ_clear;

  always_ff @(posedge clk) begin
    if (core_rst || idle) begin
      core_step <= cfg_step;
    end
    core_occ_clear <= cfg_occ_clear;
  end

  // links; the south row (cores 0 and 1) gets a second register stage
  logic [3:0]       core_ray_valid;
  logic [3:0][63:0] core_ray_data;
  logic [3:0]       core_ray_half;
  logic [3:0][8:0]  core_ray_tag;
  logic [3:0]       core_ray_model;
  logic [3:0]       core_ray_credit;
  logic [3:0]       core_load_valid;
  logic [3:0][63:0] core_load_data;
  logic [3:0][15:0] core_load_addr;
  logic [3:0]       core_load_credit;
  logic [3:0]       core_pix_valid;
  logic [3:0][63:0] core_pix_data;
  logic [3:0][8:0]  core_pix_tag;
  logic [3:0]       core_pix_model;
  logic [3:0]       core_pix_credit;
  logic [3:0][3:0]  core_step_shift;
  logic [3:0]       core_occ_clear_c;
  logic [3:0]       core_rst_n_c;
  logic [3:0]       core_stat_ready;
  logic [3:0]       core_stat_sample;
  logic [3:0]       core_stat_drop;

  for (genvar c = 0; c < rme_pkg::CORES; c++) begin : g_link
    rme_link_core #(
      .STAGES(c < 2 ? 2 : 1)
    ) u_link (
      .clk             (clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .ray_valid       (dispatch_valid[c]),
      .ray_data        (dispatch_data),
      .ray_half        (dispatch_half),
      .ray_tag         (dispatch_tag),
      .ray_model       (dispatch_model),
      .ray_credit      (ray_credit[c]),
      .load_valid      (beat_valid),
      .load_data       (beat_data),
      .load_addr       (beat_addr),
      .load_credit     (load_credit[c]),
      .step_shift      (core_step),
      .occ_clear       (core_occ_clear),
      .rst_n_in        (core_rst_n),
      .pix_valid       (rx_valid[c]),
      .pix_data        (rx_data[c]),
      .pix_tag         (rx_tag[c]),
      .pix_model       (rx_model[c]),
      .pix_take        (rx_take[c]),
      .stat_ready      (core_ready[c]),
      .stat_sample     (stat_sample[c]),
      .stat_drop       (stat_drop[c]),
      .core_ray_valid  (core_ray_valid[c]),
      .core_ray_data   (core_ray_data[c]),
      .core_ray_half   (core_ray_half[c]),
      .core_ray_tag    (core_ray_tag[c]),
      .core_ray_model  (core_ray_model[c]),
      .core_ray_credit (core_ray_credit[c]),
      .core_load_valid (core_load_valid[c]),
      .core_load_data  (core_load_data[c]),
      .core_load_addr  (core_load_addr[c]),
      .core_load_credit(core_load_credit[c]),
      .core_pix_valid  (core_pix_valid[c]),
      .core_pix_data   (core_pix_data[c]),
      .core_pix_tag    (core_pix_tag[c]),
      .core_pix_model  (core_pix_model[c]),
      .core_pix_credit (core_pix_credit[c]),
      .core_step_shift (core_step_shift[c]),
      .core_occ_clear  (core_occ_clear_c[c]),
      .core_rst_n      (core_rst_n_c[c]),
      .core_stat_ready (core_stat_ready[c]),
      .core_stat_sample(core_stat_sample[c]),
      .core_stat_drop  (core_stat_drop[c])
    );
  end

  // stat_idle is not used: STATUS.idle counts rays by their pixels
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] core_stat_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  rme_core u_core0 (
    .clk           (clk),
    .rst_n         (core_rst_n_c[0]),
    .ray_valid     (core_ray_valid[0]),
    .ray_data      (core_ray_data[0]),
    .ray_half      (core_ray_half[0]),
    .ray_tag       (core_ray_tag[0]),
    .ray_model     (core_ray_model[0]),
    .ray_credit    (core_ray_credit[0]),
    .load_valid    (core_load_valid[0]),
    .load_data     (core_load_data[0]),
    .load_addr     (core_load_addr[0]),
    .load_credit   (core_load_credit[0]),
    .pix_valid     (core_pix_valid[0]),
    .pix_data      (core_pix_data[0]),
    .pix_tag       (core_pix_tag[0]),
    .pix_model     (core_pix_model[0]),
    .pix_credit    (core_pix_credit[0]),
    .cfg_step_shift(core_step_shift[0]),
    .cfg_occ_clear (core_occ_clear_c[0]),
    .stat_ready    (core_stat_ready[0]),
    .stat_idle     (core_stat_idle[0]),
    .stat_sample   (core_stat_sample[0]),
    .stat_drop     (core_stat_drop[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rme_core u_core1 (
    .clk           (clk),
    .rst_n         (core_rst_n_c[1]),
    .ray_valid     (core_ray_valid[1]),
    .ray_data      (core_ray_data[1]),
    .ray_half      (core_ray_half[1]),
    .ray_tag       (core_ray_tag[1]),
    .ray_model     (core_ray_model[1]),
    .ray_credit    (core_ray_credit[1]),
    .load_valid    (core_load_valid[1]),
    .load_data     (core_load_data[1]),
    .load_addr     (core_load_addr[1]),
    .load_credit   (core_load_credit[1]),
    .pix_valid     (core_pix_valid[1]),
    .pix_data      (core_pix_data[1]),
    .pix_tag       (core_pix_tag[1]),
    .pix_model     (core_pix_model[1]),
    .pix_credit    (core_pix_credit[1]),
    .cfg_step_shift(core_step_shift[1]),
    .cfg_occ_clear (core_occ_clear_c[1]),
    .stat_ready    (core_stat_ready[1]),
    .stat_idle     (core_stat_idle[1]),
    .stat_sample   (core_stat_sample[1]),
    .stat_drop     (core_stat_drop[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rme_core u_core2 (
    .clk           (clk),
    .rst_n         (core_rst_n_c[2]),
    .ray_valid     (core_ray_valid[2]),
    .ray_data      (core_ray_data[2]),
    .ray_half      (core_ray_half[2]),
    .ray_tag       (core_ray_tag[2]),
    .ray_model     (core_ray_model[2]),
    .ray_credit    (core_ray_credit[2]),
    .load_valid    (core_load_valid[2]),
    .load_data     (core_load_data[2]),
    .load_addr     (core_load_addr[2]),
    .load_credit   (core_load_credit[2]),
    .pix_valid     (core_pix_valid[2]),
    .pix_data      (core_pix_data[2]),
    .pix_tag       (core_pix_tag[2]),
    .pix_model     (core_pix_model[2]),
    .pix_credit    (core_pix_credit[2]),
    .cfg_step_shift(core_step_shift[2]),
    .cfg_occ_clear (core_occ_clear_c[2]),
    .stat_ready    (core_stat_ready[2]),
    .stat_idle     (core_stat_idle[2]),
    .stat_sample   (core_stat_sample[2]),
    .stat_drop     (core_stat_drop[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rme_core u_core3 (
    .clk           (clk),
    .rst_n         (core_rst_n_c[3]),
    .ray_valid     (core_ray_valid[3]),
    .ray_data      (core_ray_data[3]),
    .ray_half      (core_ray_half[3]),
    .ray_tag       (core_ray_tag[3]),
    .ray_model     (core_ray_model[3]),
    .ray_credit    (core_ray_credit[3]),
    .load_valid    (core_load_valid[3]),
    .load_data     (core_load_data[3]),
    .load_addr     (core_load_addr[3]),
    .load_credit   (core_load_credit[3]),
    .pix_valid     (core_pix_valid[3]),
    .pix_data      (core_pix_data[3]),
    .pix_tag       (core_pix_tag[3]),
    .pix_model     (core_pix_model[3]),
    .pix_credit    (core_pix_credit[3]),
    .cfg_step_shift(core_step_shift[3]),
    .cfg_occ_clear (core_occ_clear_c[3]),
    .stat_ready    (core_stat_ready[3]),
    .stat_idle     (core_stat_idle[3]),
    .stat_sample   (core_stat_sample[3]),
    .stat_drop     (core_stat_drop[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

endmodule
