// Lane report probe

module swi_lane_probe (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [5:0] rpt_rows,
  input logic [5:0] rpt_rd,
  input logic [3:0] rpt_start,
  input logic [3:0] rpt_lost,
  input logic       rpt_flush
);

  logic [3:0] start_last;
  logic [3:0] lost_last;
  int         low_edges = 0;
  int         high_edges = 0;
  bit         reset_seen = 0;
  logic [5:0] written;

  initial rorqual_swi_tb.lane_probes++;

  function automatic void fault(string text);
    rorqual_swi_tb.fail($sformatf("%m: %s", text));
  endfunction

  // Judge the reports that the lane registered at the edge before this one
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      high_edges++;
      low_edges = 0;
    end else begin
      high_edges = 0;
      low_edges++;
      if (low_edges >= 3) reset_seen = 1;
    end

    // Check the write count is 0 while the FIFO is flushed
    if (reset_seen && rpt_flush === 1'b1 && rpt_rows !== 6'd0)
      fault($sformatf("rpt_rows %0d while rpt_flush is 1", rpt_rows));

    // Check a flag changes only where its entry is reported as written
    written = rpt_rows - rpt_rd;
    if (reset_seen && high_edges >= 3)
      for (int j = 0; j < 4; j++)
        if (j >= written && (rpt_start[j] !== start_last[j] || rpt_lost[j] !== lost_last[j]))
          fault($sformatf("rpt_start/rpt_lost bit %0d changed from %b/%b to %b/%b with rpt_rows %0d and rpt_rd %0d",
                          j, start_last[j], lost_last[j], rpt_start[j], rpt_lost[j], rpt_rows, rpt_rd));
    start_last = rpt_start;
    lost_last = rpt_lost;
  end

endmodule

bind swi_lane swi_lane_probe u_report_probe (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .rpt_rows   (rpt_rows),
  .rpt_rd     (rpt_rd),
  .rpt_start  (rpt_start),
  .rpt_lost   (rpt_lost),
  .rpt_flush  (rpt_flush)
);
