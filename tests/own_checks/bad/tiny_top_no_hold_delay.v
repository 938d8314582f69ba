// Small top whose registers run ahead of the cores' trees: hold fails
module tiny_top (clk, enable, d, q, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input enable;
  input d;
  output q;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_root;
  wire launch_q;
  wire middle;
  wire last_q;
  wire chain_a;
  wire chain_b;
  wire capture_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));

  SDFHx1_ASAP7_75t_R launch (.CLK(clk_root), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(launch_q));
  tiny_core u_core0 (.clk(clk_root), .enable(enable), .d(launch_q), .q(middle), .scan_en(scan_en),
    .test_mode(test_mode), .scan_in(launch_q), .scan_out(chain_a));
  tiny_core u_core1 (.clk(clk_root), .enable(enable), .d(middle), .q(last_q), .scan_en(scan_en),
    .test_mode(test_mode), .scan_in(chain_a), .scan_out(chain_b));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk_root), .D(last_q), .SE(scan_en), .SI(chain_b), .QN(capture_q));

  BUFx2_ASAP7_75t_R output_buffer (.A(capture_q), .Y(q));
  BUFx2_ASAP7_75t_R scan_out_driver (.A(capture_q), .Y(scan_out[0]));
endmodule
