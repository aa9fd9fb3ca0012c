// Output stall counter

module swi_stall_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        clear,
  output logic [31:0] count
);

  logic        stall_q;
  logic        clear_q;
  logic [31:0] count_q;

  // Register the stall edge
  // The counter works from this flop, not from the ports, to keep its adder
  // off the m_axis_tready input path, which is the block's worst setup path.
  always_ff @(posedge clk) begin
    stall_q <= tvalid & ~tready;
  end

  // Take the clear into the core domain
  // One flop receives the CFG_CLK pulse, as for PARITY_COUNT, so that a single
  // path crosses and takes the hold padding instead of every bit of the count.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_q <= 1'b0;
    else
      clear_q <= clear;
  end

  // Count stall edges, the clear wins
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else if (clear_q)
      count_q <= '0;
    else if (stall_q && count_q != '1)
      count_q <= count_q + 32'd1;
  end

  assign count = count_q;

endmodule
