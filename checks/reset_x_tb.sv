// Reset from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real SRX_PERIOD_NS = 1.953125;
  // Reset edges fall between clock edges, so that a netlist run has no race at them
  localparam real RESET_START_NS = 10.2;
  localparam real RESET_LENGTH_NS = 20.0;
  localparam int  RUN_CYCLES = 400;

  // Clocks, resets and test
  logic        core_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        srx_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;
  wire         cfg_clk_out;

  // Sensor lanes, idle
  logic        srx0_clk = 1'b0, srx1_clk = 1'b0, srx2_clk = 1'b0, srx3_clk = 1'b0;
  logic        srx4_clk = 1'b0, srx5_clk = 1'b0, srx6_clk = 1'b0, srx7_clk = 1'b0;
  logic [31:0] srx0_data = '0, srx1_data = '0, srx2_data = '0, srx3_data = '0;
  logic [31:0] srx4_data = '0, srx5_data = '0, srx6_data = '0, srx7_data = '0;
  logic [1:0]  srx0_ctl = '0, srx1_ctl = '0, srx2_ctl = '0, srx3_ctl = '0;
  logic [1:0]  srx4_ctl = '0, srx5_ctl = '0, srx6_ctl = '0, srx7_ctl = '0;

  // AXI4-Stream, sink ready
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire [15:0]  m_axis_tuser;

  // AXI4-Lite, idle
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  rorqual_swi dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // Sensor clocks in unrelated phases
  initial begin
    #0.11 forever #(SRX_PERIOD_NS / 2) {srx0_clk, srx2_clk, srx4_clk, srx6_clk} = ~{srx0_clk, srx2_clk, srx4_clk, srx6_clk};
  end
  initial begin
    #0.57 forever #(SRX_PERIOD_NS / 2) {srx1_clk, srx3_clk, srx5_clk, srx7_clk} = ~{srx1_clk, srx3_clk, srx5_clk, srx7_clk};
  end

  // Control outputs, in the order of the names below
  // scan_out is left out: in a stitched netlist each bit is the last flop of
  // a chain, a data register that the reset leaves unknown until it shifts.
  wire [11:0] control = {m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_arready,
                         s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp, cfg_clk_out};
  string names [10] = '{"m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_arready",
                        "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp", "cfg_clk_out"};
  int widths [10] = '{1, 1, 1, 1, 1, 1, 1, 2, 2, 1};

  int unknown_samples = 0;
  real first_unknown [10];
  real last_unknown [10];
  bit judging = 1'b0;

  // Keep the first and last unknown sample of each output
  always @(core_clk) begin
    if (judging && $isunknown(control)) begin
      int low;
      low = 0;
      unknown_samples++;
      for (int i = $size(names) - 1; i >= 0; i--) begin
        if ($isunknown((control >> low) & ((12'd1 << widths[i]) - 1))) begin
          if (last_unknown[i] == 0.0)
            first_unknown[i] = $realtime;
          last_unknown[i] = $realtime;
        end
        low += widths[i];
      end
    end
  end

  initial begin
    $display("reset_x: resets high from an unknown start");
    #(RESET_START_NS);
    {core_rst_n, cfg_rst_n, srx_rst_n} = '0;
    $display("reset_x: resets low at %0.3f ns for %0.1f ns", $realtime, RESET_LENGTH_NS);
    #(RESET_LENGTH_NS);
    {core_rst_n, cfg_rst_n, srx_rst_n} = '1;
    $display("reset_x: resets released at %0.3f ns", $realtime);
    judging = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    judging = 1'b0;
    $display("reset_x: %0d core cycles run with idle inputs, %0d unknown samples", RUN_CYCLES, unknown_samples);
    foreach (names[i])
      if (last_unknown[i] > 0.0)
        $display("reset_x: %s unknown from %0.3f to %0.3f ns", names[i], first_unknown[i], last_unknown[i]);
    if ($isunknown(scan_out))
      $display("reset_x: scan_out at the end is %b, bit 39 first (not judged)", scan_out);
    if (unknown_samples == 0)
      $display("RESET_X PASS");
    else
      $error("RESET_X FAIL");
    $finish;
  end

endmodule
