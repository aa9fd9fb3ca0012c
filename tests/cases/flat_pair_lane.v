// Lane of the flat timing check's own test: a Gray pointer, a FIFO word and
// two reset synchronizers between core_clk and srx_clk

module flat_pair_lane(core_clk, srx_clk, core_rst_n, srx_rst_n, sensor_data, core_data);
  input core_clk;
  input srx_clk;
  input core_rst_n;
  input srx_rst_n;
  input sensor_data;
  output core_data;
  wire sensor_kept, write_gray_n, storage_n, stage1_n, stage2_n, word_n, core_flush_n, srx_flush_n, core_word;

  // SRX side
  AND2x2_ASAP7_75t_R u_capture (.A(sensor_data), .B(srx_flush_n), .Y(sensor_kept));
  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray$_DFF_P_  (.CLK(srx_clk), .D(sensor_kept), .QN(write_gray_n));
  DFFHQNx1_ASAP7_75t_R \u_fifo.storage$_DFF_P_  (.CLK(srx_clk), .D(write_gray_n), .QN(storage_n));
  DFFHQNx1_ASAP7_75t_R \u_srx_flush_sync.stage1$_DFF_P_  (.CLK(srx_clk), .D(core_rst_n), .QN(srx_flush_n));

  // Core side
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_write_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(write_gray_n), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_write_sync.stage2$_DFF_P_  (.CLK(core_clk), .D(stage1_n), .QN(stage2_n));
  DFFHQNx1_ASAP7_75t_R \u_read.word$_DFF_P_  (.CLK(core_clk), .D(storage_n), .QN(word_n));
  DFFHQNx1_ASAP7_75t_R \u_core_flush_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(srx_rst_n), .QN(core_flush_n));
  AND3x1_ASAP7_75t_R u_word (.A(stage2_n), .B(word_n), .C(core_flush_n), .Y(core_word));
  DFFHQNx1_ASAP7_75t_R \u_out.data$_DFF_P_  (.CLK(core_clk), .D(core_word), .QN(core_data));
endmodule
