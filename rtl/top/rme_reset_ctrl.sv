// Reset control: both pins are synchronized into both clock domains. The core
// domain stays in reset after rst_n ends until every core has been seen in
// reset, and the ports and dispatch open only when every core reports ready
// and the configuration has had eight cycles to reach the cores.
module rme_reset_ctrl (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic [3:0] core_ready,
  input  logic       cfg_arrived,
  // core domain
  output logic       core_rst,
  output logic       port_close,
  output logic       core_rst_n,
  output logic       cross_rst,
  output logic       cores_ready,
  output logic       run_ok,
  // APB domain
  output logic       papb_rst,
  output logic       pcore_rst,
  output logic       pcross_rst
);

  logic rst_n_clk;
  logic presetn_clk;
  logic rst_n_pclk;
  logic presetn_pclk;

  reset_sync u_rst_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_clk)
  );

  reset_sync u_presetn_clk (
    .clk      (clk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_clk)
  );

  reset_sync u_rst_pclk (
    .clk      (pclk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_pclk)
  );

  reset_sync u_presetn_pclk (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_pclk)
  );

  // While rst_n is low, seen follows the cores live; after it ends, a core
  // that has not been seen in reset yet is waited for.
  logic [3:0] seen;
  logic       hold;
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      hold <= 1'b1;
      seen <= ~core_ready;
    end else begin
      hold <= hold & (seen != 4'hf);
      seen <= hold ? (seen | ~core_ready) : 4'h0;
    end
  end

  // The ports close a cycle ahead of core_rst and of cross_rst, which clears
  // the configuration copy, so no beat is taken with the cleared target.
  assign port_close = hold | ~presetn_clk;

  always_ff @(posedge clk) begin
    core_rst <= hold;
    core_rst_n <= ~hold;
    cross_rst <= hold | ~presetn_clk;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cores_ready <= 1'b0;
      settle <= '0;
      run_ok <= 1'b0;
    end else begin
      cores_ready <= core_ready == 4'hf;
      if (!(cores_ready && cfg_arrived)) begin
        settle <= '0;
      end else if (settle != 4'd8) begin
        settle <= settle + 4'd1;
      end
      run_ok <= cores_ready & cfg_arrived & (settle == 4'd8);
    end
  end

  always_ff @(posedge pclk) begin
    papb_rst <= ~presetn_pclk;
    pcore_rst <= ~rst_n_pclk;
    pcross_rst <= ~presetn_pclk | ~rst_n_pclk;
  end

endmodule
