// Top of the flat timing check's own test: two lanes on their own SRX clocks

module flat_pair(core_clk, srx0_clk, srx1_clk, core_rst_n, srx_rst_n, sensor0, sensor1, core_data);
  input core_clk;
  input srx0_clk;
  input srx1_clk;
  input core_rst_n;
  input srx_rst_n;
  input sensor0;
  input sensor1;
  output core_data;
  wire core_tap, srx0_tap, srx1_tap, srx_rst_tap, lane_rst_n, data0, data1, both;

  // Clock and reset taps
  BUFx4_ASAP7_75t_R core_clk_tap (.A(core_clk), .Y(core_tap));
  BUFx4_ASAP7_75t_R srx0_clk_tap (.A(srx0_clk), .Y(srx0_tap));
  BUFx4_ASAP7_75t_R srx1_clk_tap (.A(srx1_clk), .Y(srx1_tap));
  BUFx2_ASAP7_75t_R srx_rst_buffer (.A(srx_rst_n), .Y(srx_rst_tap));
  DFFHQNx1_ASAP7_75t_R \u_link.core_rst$_DFF_P_  (.CLK(core_tap), .D(core_rst_n), .QN(lane_rst_n));

  flat_pair_lane u_lane0 (.core_clk(core_tap), .srx_clk(srx0_tap), .core_rst_n(lane_rst_n),
                          .srx_rst_n(srx_rst_tap), .sensor_data(sensor0), .core_data(data0));
  flat_pair_lane u_lane1 (.core_clk(core_tap), .srx_clk(srx1_tap), .core_rst_n(lane_rst_n),
                          .srx_rst_n(srx_rst_tap), .sensor_data(sensor1), .core_data(data1));

  // Gather
  AND2x2_ASAP7_75t_R u_gather (.A(data0), .B(data1), .Y(both));
  DFFHQNx1_ASAP7_75t_R \u_gather.data$_DFF_P_  (.CLK(core_tap), .D(both), .QN(core_data));
endmodule
