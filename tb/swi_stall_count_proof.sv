// STALL_COUNT counter proof

module swi_stall_count_proof (
  input logic clk,
  input logic rst_n,
  input logic tvalid,
  input logic tready,
  input logic clear
);

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  logic [31:0] count;

  swi_stall_count dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (tvalid),
    .tready (tready),
    .clear  (clear),
    .count  (count)
  );

  // Count trace cycles up to 2
  logic [1:0] depth = 2'd0;

  always @(posedge clk)
    if (depth != 2'd2) depth <= depth + 2'd1;

  // Stall edge at the ports
  logic stall_edge;
  assign stall_edge = tvalid && !tready;

  // The clear and the stall edge both pass one flop, so the count acts at
  // an edge on what the ports showed at the edge before it
  always @(posedge clk) begin
    if (depth == 2'd2) begin
      // Check reset and clear
      if (!$past(rst_n)) reset_zero: assert (count == 32'd0);
      if ($past(rst_n, 2) && $past(clear, 2)) clear_zero: assert (count == 32'd0);

      // Check saturation
      if ($past(rst_n) && !($past(rst_n, 2) && $past(clear, 2)) && $past(count) == FULL)
        stays_full: assert (count == FULL);
      if ($past(count) == FULL && count == 32'd0)
        no_wrap: assert (!$past(rst_n) || ($past(rst_n, 2) && $past(clear, 2)));

      // Check one count for each stall edge, also in the edge that samples a clear
      if ($past(rst_n) && !($past(rst_n, 2) && $past(clear, 2)))
        counts_edges: assert (count == ($past(count) == FULL ? FULL : $past(count) + {31'd0, $past(stall_edge, 2)}));
    end
  end

  // Cover the full count, a clear from it, and a stall edge counted beside a clear
  always @(posedge clk) begin
    full_reached: cover (count == FULL);
    if (depth == 2'd2) begin
      cleared_from_full: cover ($past(count) == FULL && count == 32'd0);
      counted_at_clear: cover ($past(clear) && $past(rst_n) && $past(rst_n, 2) && count == $past(count) + 32'd1);
    end
  end

endmodule
