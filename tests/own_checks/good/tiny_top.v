// Small top of the self-test: two cores on one chain between two registers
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
  wire clk_top_branch;
  wire clk_top_mid;
  wire clk_top;
  wire launch_q;
  wire launch_delayed;
  wire launch_late;
  wire middle;
  wire last_q;
  wire chain_a;
  wire chain_b;
  wire capture_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  // The top's registers sit behind a tree as deep as the cores', and the
  // first core's inputs behind a hold delay.
  BUFx4_ASAP7_75t_R clock_top_branch (.A(clk_root), .Y(clk_top_branch));
  BUFx4_ASAP7_75t_R clock_top_mid (.A(clk_top_branch), .Y(clk_top_mid));
  BUFx2_ASAP7_75t_R clock_top_leaf (.A(clk_top_mid), .Y(clk_top));

  SDFHx1_ASAP7_75t_R launch (.CLK(clk_top), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(launch_q));
  BUFx2_ASAP7_75t_R hold_delay0 (.A(launch_q), .Y(launch_delayed));
  BUFx2_ASAP7_75t_R hold_delay1 (.A(launch_delayed), .Y(launch_late));
  tiny_core u_core0 (.clk(clk_root), .enable(enable), .d(launch_late), .q(middle), .scan_en(scan_en),
    .test_mode(test_mode), .scan_in(launch_late), .scan_out(chain_a));
  tiny_core u_core1 (.clk(clk_root), .enable(enable), .d(middle), .q(last_q), .scan_en(scan_en),
    .test_mode(test_mode), .scan_in(chain_a), .scan_out(chain_b));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk_top), .D(last_q), .SE(scan_en), .SI(chain_b), .QN(capture_q));

  BUFx2_ASAP7_75t_R output_buffer (.A(capture_q), .Y(q));
  BUFx2_ASAP7_75t_R scan_out_driver (.A(capture_q), .Y(scan_out[0]));
endmodule
