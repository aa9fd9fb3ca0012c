// Two scan chains for the shift check's own test

module scan_pair(core_clk, test_mode, scan_en, data_in, scan_in, scan_out, data_out);
  input core_clk;
  input test_mode;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire f0_qn, f1_qn, f2_qn;
  wire g0_qn, g1_qn, h0_qn, lockup_q, k0_qn, k1_qn;
  wire gated_clk;

  // Chain 0: three rising-edge flops
  SDFHx1_ASAP7_75t_R f0 (.QN(f0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R f1 (.QN(f1_qn), .D(f0_qn), .SE(scan_en), .SI(f0_qn), .CLK(core_clk));
  SDFHx2_ASAP7_75t_R f2 (.QN(f2_qn), .D(f1_qn), .SE(scan_en), .SI(f1_qn), .CLK(core_clk));
  BUFx2_ASAP7_75t_R out0 (.A(f2_qn), .Y(scan_out[0]));

  // Chain 1: falling-edge flops first, then a lockup latch into a gated group
  SDFLx1_ASAP7_75t_R g0 (.QN(g0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
  SDFLx1_ASAP7_75t_R g1 (.QN(g1_qn), .D(g0_qn), .SE(scan_en), .SI(g0_qn), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R h0 (.QN(h0_qn), .D(g1_qn), .SE(scan_en), .SI(g1_qn), .CLK(core_clk));
  DLLx1_ASAP7_75t_R lockup (.Q(lockup_q), .D(h0_qn), .CLK(core_clk));
  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(data_in), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_L k0 (.QN(k0_qn), .D(h0_qn), .SE(scan_en), .SI(lockup_q), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R k1 (.QN(k1_qn), .D(k0_qn), .SE(scan_en), .SI(k0_qn), .CLK(gated_clk));
  BUFx2_ASAP7_75t_R out1 (.A(k1_qn), .Y(scan_out[1]));

  INVx1_ASAP7_75t_R out2 (.A(k1_qn), .Y(data_out));
endmodule
