// Small core whose clock gate has no test enable, so its flop stops in shift
module tiny_core (clk, enable, d, q, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input enable;
  input d;
  output q;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_root;
  wire clk_branch;
  wire clk_leaf;
  wire clk_gated;
  wire q0;
  wire q1;
  wire q2;
  wire chain_end;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R clock_branch (.A(clk_root), .Y(clk_branch));
  BUFx2_ASAP7_75t_R clock_leaf (.A(clk_branch), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_branch), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));

  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_SL flop1 (.CLK(clk_leaf), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk_gated), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));

  INVx2_ASAP7_75t_SL output_inverter (.A(q2), .Y(q));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(q2), .Y(chain_end));
  BUFx2_ASAP7_75t_R scan_out_driver (.A(chain_end), .Y(scan_out[0]));
endmodule
