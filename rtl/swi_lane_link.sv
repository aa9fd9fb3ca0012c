// Repeater flops at the lanes' north edges

module swi_lane_link
  import swi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Step command from the sequencer
  input  logic [LANES-1:0]                 step_valid,
  input  logic [LANES-1:0]                 step_drop,
  input  logic [ROW_BITS-1:0]              step_row,
  input  logic                             step_first,
  input  logic                             step_out,

  // Reports to the sequencer
  output logic [LANES*FIFO_PTR_BITS-1:0]   rpt_rows,
  output logic [LANES*FIFO_PTR_BITS-1:0]   rpt_rd,
  output logic [LANES*4-1:0]               rpt_start,
  output logic [LANES*4-1:0]               rpt_lost,
  output logic [LANES-1:0]                 rpt_flush,
  output logic [LANES-1:0]                 rpt_overflow,
  output logic [LANES-1:0]                 rpt_length,
  output logic [LANES-1:0]                 rpt_parity,

  // Plane ring, west half in the low bits
  input  logic [2*HALF_PIXELS-1:0]         leave4,
  input  logic [2*HALF_PIXELS-1:0]         leave8,
  input  logic [2*HALF_PIXELS-1:0]         leave16,
  output logic [2*HALF_PIXELS-1:0]         ring_new,

  // Lane ports, lane k in slice k
  output logic [LANES-1:0]                 lane_step_valid,
  output logic [LANES-1:0]                 lane_step_drop,
  output logic [LANES*ROW_BITS-1:0]        lane_step_row,
  output logic [LANES-1:0]                 lane_step_first,
  output logic [LANES-1:0]                 lane_step_out,
  output logic [LANES*LANE_PIXELS-1:0]     lane_ring_leave4,
  output logic [LANES*LANE_PIXELS-1:0]     lane_ring_leave8,
  output logic [LANES*LANE_PIXELS-1:0]     lane_ring_leave16,
  input  logic [LANES*LANE_PIXELS-1:0]     lane_ring_new,
  input  logic [LANES*FIFO_PTR_BITS-1:0]   lane_rpt_rows,
  input  logic [LANES*FIFO_PTR_BITS-1:0]   lane_rpt_rd,
  input  logic [LANES*4-1:0]               lane_rpt_start,
  input  logic [LANES*4-1:0]               lane_rpt_lost,
  input  logic [LANES-1:0]                 lane_rpt_flush,
  input  logic [LANES-1:0]                 lane_rpt_overflow,
  input  logic [LANES-1:0]                 lane_rpt_length,
  input  logic [LANES-1:0]                 lane_rpt_parity,
  output logic [LANES-1:0]                 lane_core_rst_n
);

  localparam int PTR = FIFO_PTR_BITS;
  localparam int PIX = LANE_PIXELS;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic                valid_q;
    logic                drop_q;
    logic [ROW_BITS-1:0] row_q;
    logic                first_q;
    logic                out_q;
    logic [PTR-1:0]      rows_q;
    logic [PTR-1:0]      rd_q;
    logic [3:0]          start_q;
    logic [3:0]          lost_q;
    logic                flush_q;
    logic                overflow_q;
    logic                length_q;
    logic                parity_q;
    logic [PIX-1:0]      leave4_q;
    logic [PIX-1:0]      leave8_q;
    logic [PIX-1:0]      leave16_q;
    logic [PIX-1:0]      new_q;
    logic                core_rst_q;

    // Repeat the step command at E+1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        drop_q <= 1'b0;
        row_q <= '0;
        first_q <= 1'b0;
        out_q <= 1'b0;
      end else begin
        valid_q <= step_valid[k];
        drop_q <= step_drop[k];
        row_q <= step_row;
        first_q <= step_first;
        out_q <= step_out;
      end
    end

    // Register the reports
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_q <= '0;
        rd_q <= '0;
        start_q <= '0;
        lost_q <= '0;
        flush_q <= 1'b0;
        overflow_q <= 1'b0;
        length_q <= 1'b0;
        parity_q <= 1'b0;
      end else begin
        rows_q <= lane_rpt_rows[k*PTR +: PTR];
        rd_q <= lane_rpt_rd[k*PTR +: PTR];
        start_q <= lane_rpt_start[k*4 +: 4];
        lost_q <= lane_rpt_lost[k*4 +: 4];
        flush_q <= lane_rpt_flush[k];
        overflow_q <= lane_rpt_overflow[k];
        length_q <= lane_rpt_length[k];
        parity_q <= lane_rpt_parity[k];
      end
    end

    // Carry the leaving bits at E+4 and the new row at E+5
    always_ff @(posedge clk) begin
      leave4_q <= leave4[k*PIX +: PIX];
      leave8_q <= leave8[k*PIX +: PIX];
      leave16_q <= leave16[k*PIX +: PIX];
      new_q <= lane_ring_new[k*PIX +: PIX];
    end

    // Repeat the core reset through a flop with no reset of its own
    always_ff @(posedge clk) begin
      core_rst_q <= rst_n;
    end

    assign lane_step_valid[k] = valid_q;
    assign lane_step_drop[k] = drop_q;
    assign lane_step_row[k*ROW_BITS +: ROW_BITS] = row_q;
    assign lane_step_first[k] = first_q;
    assign lane_step_out[k] = out_q;
    assign rpt_rows[k*PTR +: PTR] = rows_q;
    assign rpt_rd[k*PTR +: PTR] = rd_q;
    assign rpt_start[k*4 +: 4] = start_q;
    assign rpt_lost[k*4 +: 4] = lost_q;
    assign rpt_flush[k] = flush_q;
    assign rpt_overflow[k] = overflow_q;
    assign rpt_length[k] = length_q;
    assign rpt_parity[k] = parity_q;
    assign lane_ring_leave4[k*PIX +: PIX] = leave4_q;
    assign lane_ring_leave8[k*PIX +: PIX] = leave8_q;
    assign lane_ring_leave16[k*PIX +: PIX] = leave16_q;
    assign ring_new[k*PIX +: PIX] = new_q;
    assign lane_core_rst_n[k] = core_rst_q;
  end

endmodule
