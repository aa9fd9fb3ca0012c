// Lane step control and reports

module swi_lane_ctrl
  import swi_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     core_flush_n,
  output logic                     core_reset_n,

  input  logic                     step_valid,
  input  logic                     step_drop,
  input  logic [ROW_BITS-1:0]      step_row,
  input  logic                     step_first,
  input  logic                     step_out,

  output logic                     gate_enable,
  output logic                     pop,
  output logic                     head_load,
  output logic                     read_launch,
  output logic [ROW_BITS-1:0]      read_row,
  output logic                     read_first,
  output logic                     write_launch,
  output logic                     chain_arm,
  output logic                     chain_load,
  output logic                     chain_load_valid,

  input  logic [FIFO_PTR_BITS-1:0] write_count,
  input  logic [FIFO_PTR_BITS-1:0] read_pointer,
  input  logic [3:0]               entry_ready,
  input  logic [3:0]               entry_start,
  input  logic [3:0]               entry_lost,

  input  logic                     overflow_toggle,
  input  logic                     length_toggle,
  input  logic                     parity_toggle,

  output logic [FIFO_PTR_BITS-1:0] rpt_rows,
  output logic [FIFO_PTR_BITS-1:0] rpt_rd,
  output logic [3:0]               rpt_start,
  output logic [3:0]               rpt_lost,
  output logic                     rpt_flush,
  output logic                     rpt_overflow,
  output logic                     rpt_length,
  output logic                     rpt_parity
);

  logic       drop_taken;
  logic [4:0] valid_stage;
  logic [4:0] output_stage;
  logic [2:0] event_sync;
  logic [2:0] event_seen;
  logic       event_open;

  // Register the lane reset
  always_ff @(posedge clk) begin
    core_reset_n <= core_rst_n;
  end

  // Take the step command and delay it to the chain load
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_stage <= '0;
      output_stage <= '0;
      drop_taken <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[3:0], step_valid};
      output_stage <= {output_stage[3:0], step_out};
      drop_taken <= step_drop;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= step_row;
    read_first <= step_first;
  end

  assign pop = valid_stage[0] | drop_taken;
  assign head_load = valid_stage[0] & entry_ready[0];
  assign read_launch = valid_stage[0];
  assign write_launch = valid_stage[3];
  assign chain_arm = output_stage[3];
  assign chain_load = output_stage[4];
  assign chain_load_valid = valid_stage[4];

  // Open the step clock for edges E+3 to E+7 and during reset
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= step_valid | (|valid_stage[3:0]);
  end

  // Report the FIFO state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rpt_rows <= '0;
      rpt_rd <= '0;
      rpt_flush <= 1'b1;
    end else begin
      rpt_rows <= write_count;
      rpt_rd <= read_pointer;
      rpt_flush <= !core_flush_n;
    end
  end

  // Load each entry's flags only once it is written
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      if (!core_reset_n) begin
        rpt_start[offset] <= 1'b0;
        rpt_lost[offset] <= 1'b0;
      end else if (entry_ready[offset]) begin
        rpt_start[offset] <= entry_start[offset];
        rpt_lost[offset] <= entry_lost[offset];
      end
    end
  end

  // Turn the error toggles into pulses. Events are masked while the sensor
  // side is flushed and for one cycle after, because its toggles return to 0
  // in reset.
  swi_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk      (clk),
    .async_in ({parity_toggle, length_toggle, overflow_toggle}),
    .sync_out (event_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_seen <= '0;
      event_open <= 1'b0;
      rpt_overflow <= 1'b0;
      rpt_length <= 1'b0;
      rpt_parity <= 1'b0;
    end else begin
      event_seen <= event_sync;
      event_open <= core_flush_n;
      rpt_overflow <= event_open & core_flush_n & (event_sync[0] ^ event_seen[0]);
      rpt_length <= event_open & core_flush_n & (event_sync[1] ^ event_seen[1]);
      rpt_parity <= event_open & core_flush_n & (event_sync[2] ^ event_seen[2]);
    end
  end

endmodule
