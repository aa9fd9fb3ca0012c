// Lane partition

module swi_lane
  import swi_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     srx_rst_n,
  input  logic                     srx_clk,
  input  logic [SRX_DATA_BITS-1:0] srx_data,
  input  logic [1:0]               srx_ctl,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out,
  input  logic                     step_valid,
  input  logic                     step_drop,
  input  logic [ROW_BITS-1:0]      step_row,
  input  logic                     step_first,
  input  logic                     step_out,
  input  logic [LANE_PIXELS-1:0]   ring_leave4,
  input  logic [LANE_PIXELS-1:0]   ring_leave8,
  input  logic [LANE_PIXELS-1:0]   ring_leave16,
  output logic [LANE_PIXELS-1:0]   ring_new,
  output logic [FIFO_PTR_BITS-1:0] rpt_rows,
  output logic [FIFO_PTR_BITS-1:0] rpt_rd,
  output logic [3:0]               rpt_start,
  output logic [3:0]               rpt_lost,
  output logic                     rpt_flush,
  output logic                     rpt_overflow,
  output logic                     rpt_length,
  output logic                     rpt_parity,
  input  logic [BEAT_BITS-1:0]     chain_in_data,
  input  logic                     chain_in_valid,
  output logic [BEAT_BITS-1:0]     chain_out_data,
  output logic                     chain_out_valid
);

  localparam int MACRO_BITS = LANE_COUNT_BITS / COUNTER_MACROS;

  logic                       srx_clock;
  logic                       srx_reset_n;
  logic                       srx_flush_n;
  logic                       srx_side_rst_n;
  logic                       core_flush_n;
  logic                       core_reset_n;
  logic                       gate_enable;
  logic                       step_clk;

  logic                       push;
  logic [LANE_PIXELS+1:0]     push_word;
  logic                       fifo_full;
  logic                       overflow_toggle;
  logic                       length_toggle;
  logic                       parity_toggle;

  logic                       pop;
  logic [FIFO_PTR_BITS-1:0]   write_count;
  logic [FIFO_PTR_BITS-1:0]   read_pointer;
  logic [3:0]                 entry_ready;
  logic [3:0]                 entry_start;
  logic [3:0]                 entry_lost;
  logic [LANE_PIXELS-1:0]     head_data;

  logic                       head_load;
  logic                       read_launch;
  logic [ROW_BITS-1:0]        read_row;
  logic                       read_first;
  logic                       write_launch;
  logic                       chain_arm;
  logic                       chain_load;
  logic                       chain_load_valid;

  logic                       counter_ce;
  logic                       counter_we;
  logic [ROW_BITS-1:0]        counter_addr;
  logic [LANE_COUNT_BITS-1:0] counter_rdata;
  logic [LANE_COUNT_BITS-1:0] update_word;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Sensor clock and resets
  swi_clock_mux u_srx_mux (
    .func_clk  (srx_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (srx_clock)
  );

  swi_reset_sync u_srx_rst_sync (
    .clk       (srx_clock),
    .rst_in_n  (srx_rst_n),
    .rst_out_n (srx_reset_n)
  );

  swi_reset_sync u_srx_flush_sync (
    .clk       (srx_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (srx_flush_n)
  );

  assign srx_side_rst_n = srx_reset_n & srx_flush_n;

  // Core-side flush while the sensor side is in reset, for either reset.
  // It ends only after the sensor side has been reset at its own edges.
  swi_reset_sync u_core_flush_sync (
    .clk       (core_clk),
    .rst_in_n  (srx_side_rst_n),
    .rst_out_n (core_flush_n)
  );

  // Sensor side
  swi_srx_capture u_capture (
    .clk             (srx_clock),
    .rst_n           (srx_side_rst_n),
    .srx_data        (srx_data),
    .srx_ctl         (srx_ctl),
    .fifo_full       (fifo_full),
    .push            (push),
    .push_word       (push_word),
    .overflow_toggle (overflow_toggle),
    .length_toggle   (length_toggle),
    .parity_toggle   (parity_toggle)
  );

  swi_row_fifo u_fifo (
    .write_clk    (srx_clock),
    .write_rst_n  (srx_side_rst_n),
    .push         (push),
    .push_word    (push_word),
    .full         (fifo_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_reset_n),
    .read_flush_n (core_flush_n),
    .pop          (pop),
    .write_count  (write_count),
    .read_pointer (read_pointer),
    .entry_ready  (entry_ready),
    .entry_start  (entry_start),
    .entry_lost   (entry_lost),
    .head_data    (head_data)
  );

  // Step control and reports
  swi_lane_ctrl u_ctrl (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .core_flush_n     (core_flush_n),
    .core_reset_n     (core_reset_n),
    .step_valid       (step_valid),
    .step_drop        (step_drop),
    .step_row         (step_row),
    .step_first       (step_first),
    .step_out         (step_out),
    .gate_enable      (gate_enable),
    .pop              (pop),
    .head_load        (head_load),
    .read_launch      (read_launch),
    .read_row         (read_row),
    .read_first       (read_first),
    .write_launch     (write_launch),
    .chain_arm        (chain_arm),
    .chain_load       (chain_load),
    .chain_load_valid (chain_load_valid),
    .write_count      (write_count),
    .read_pointer     (read_pointer),
    .entry_ready      (entry_ready),
    .entry_start      (entry_start),
    .entry_lost       (entry_lost),
    .overflow_toggle  (overflow_toggle),
    .length_toggle    (length_toggle),
    .parity_toggle    (parity_toggle),
    .rpt_rows         (rpt_rows),
    .rpt_rd           (rpt_rd),
    .rpt_start        (rpt_start),
    .rpt_lost         (rpt_lost),
    .rpt_flush        (rpt_flush),
    .rpt_overflow     (rpt_overflow),
    .rpt_length       (rpt_length),
    .rpt_parity       (rpt_parity)
  );

  // Step clock
  swi_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // Counter read-modify-write
  swi_lane_step u_step (
    .clk           (step_clk),
    .rst_n         (core_reset_n),
    .read_launch   (read_launch),
    .read_row      (read_row),
    .read_first    (read_first),
    .write_launch  (write_launch),
    .head_load     (head_load),
    .head_data     (head_data),
    .ring_leave4   (ring_leave4),
    .ring_leave8   (ring_leave8),
    .ring_leave16  (ring_leave16),
    .ring_new      (ring_new),
    .counter_ce    (counter_ce),
    .counter_we    (counter_we),
    .counter_addr  (counter_addr),
    .counter_rdata (counter_rdata),
    .update_word   (update_word)
  );

  for (genvar macro = 0; macro < COUNTER_MACROS; macro++) begin : gen_ram
    swi_sram_256x128 u_ram (
      .clk   (step_clk),
      .ce    (counter_ce),
      .we    (counter_we),
      .addr  (counter_addr),
      .wdata (update_word[MACRO_BITS*macro +: MACRO_BITS]),
      .rdata (counter_rdata[MACRO_BITS*macro +: MACRO_BITS])
    );
  end

  // Output chain
  swi_out_chain u_chain (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .arm             (chain_arm),
    .load            (chain_load),
    .load_valid      (chain_load_valid),
    .load_word       (update_word),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid)
  );

endmodule
