// Core clock root and CFG_CLK divider

module swi_clock_root (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic core_clk_root,
  output logic cfg_clk
);

  logic clear_delay1;
  logic clear_delay2;
  logic div_q;

  // Select the core root
  swi_clock_mux u_core_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // Delay the divider clear by two cycles
  // These flops have no reset, so the asynchronous assertion of the core
  // reset settles here and never reaches the divider's data input.
  always_ff @(posedge core_clk_root) begin
    clear_delay1 <= rst_n;
    clear_delay2 <= clear_delay1;
  end

  // Divide by two, stopped low in reset
  always_ff @(posedge core_clk_root) begin
    if (!clear_delay2)
      div_q <= 1'b0;
    else
      div_q <= ~div_q;
  end

  // Select the CFG_CLK source
  swi_clock_mux u_cfg_mux (
    .func_clk  (div_q),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

endmodule
