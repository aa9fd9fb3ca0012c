// Sensor row capture

module swi_srx_capture
  import swi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SRX_DATA_BITS-1:0]   srx_data,
  input  logic [1:0]                 srx_ctl,
  input  logic                       fifo_full,
  output logic                       push,
  output logic [LANE_PIXELS+1:0]     push_word,
  output logic                       overflow_toggle,
  output logic                       length_toggle,
  output logic                       parity_toggle
);

  logic [SRX_DATA_BITS-1:0] rise_data;
  logic                     rise_valid;
  logic                     rise_start;
  logic                     dropping;
  logic [ROW_BITS:0]        row_count;
  logic                     plane_full;
  logic                     accept;
  logic                     overflow;
  logic                     length_error;
  logic                     lost;
  logic                     parity_error;

  // Capture the rising half
  always_ff @(posedge clk) begin
    rise_data <= srx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_valid <= 1'b0;
      rise_start <= 1'b0;
    end else begin
      rise_valid <= srx_ctl[0];
      rise_start <= srx_ctl[1];
    end
  end

  // Classify the row at its falling edge, which ends it. The falling half
  // comes from the pins, so the row and its events need no later edge.
  assign plane_full = row_count[ROW_BITS];
  assign accept = rise_valid & (rise_start | (!dropping & !plane_full));
  assign push = accept & !fifo_full;
  assign overflow = accept & fifo_full;
  assign length_error = rise_valid & !dropping & (rise_start ^ plane_full);
  assign lost = rise_start & (dropping | !plane_full);
  assign push_word = {lost, rise_start, srx_data, rise_data};

  // Number the rows and drop up to the next plane start after an error
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      row_count <= '0;
    end else begin
      if (overflow || (length_error && !rise_start))
        dropping <= 1'b1;
      else if (push && rise_start)
        dropping <= 1'b0;
      if (push && rise_start)
        row_count <= 1;
      else if (push)
        row_count <= row_count + 1'b1;
    end
  end

  // Even parity of each half: bit 0 of the falling half covers the rising one
  assign parity_error = ^{rise_data, srx_ctl[0]} | ^{srx_data, srx_ctl[1]};

  // Toggle once for each error event
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
      length_toggle <= 1'b0;
      parity_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ overflow;
      length_toggle <= length_toggle ^ length_error;
      parity_toggle <= parity_toggle ^ (rise_valid & parity_error);
    end
  end

endmodule
