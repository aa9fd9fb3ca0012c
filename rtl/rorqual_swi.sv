// Rorqual-SWI top level

module rorqual_swi
  import swi_pkg::*;
(
  // Sensor lanes
  input  logic                   srx0_clk,
  input  logic [31:0]            srx0_data,
  input  logic [1:0]             srx0_ctl,
  input  logic                   srx1_clk,
  input  logic [31:0]            srx1_data,
  input  logic [1:0]             srx1_ctl,
  input  logic                   srx2_clk,
  input  logic [31:0]            srx2_data,
  input  logic [1:0]             srx2_ctl,
  input  logic                   srx3_clk,
  input  logic [31:0]            srx3_data,
  input  logic [1:0]             srx3_ctl,
  input  logic                   srx4_clk,
  input  logic [31:0]            srx4_data,
  input  logic [1:0]             srx4_ctl,
  input  logic                   srx5_clk,
  input  logic [31:0]            srx5_data,
  input  logic [1:0]             srx5_ctl,
  input  logic                   srx6_clk,
  input  logic [31:0]            srx6_data,
  input  logic [1:0]             srx6_ctl,
  input  logic                   srx7_clk,
  input  logic [31:0]            srx7_data,
  input  logic [1:0]             srx7_ctl,

  // AXI4-Stream to the ISP
  output logic [255:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic [15:0]            m_axis_tuser,

  // AXI4-Lite
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // Clocks, resets and test
  input  logic                   core_clk,
  output logic                   cfg_clk_out,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   srx_rst_n,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic                               core_clk_root;
  logic                               cfg_clk;
  logic                               core_rst_sync_n;
  logic                               cfg_rst_sync_n;
  logic                               ring_west_clk;
  logic                               ring_east_clk;
  logic                               gather_clk;
  logic                               ring_west_en;
  logic                               ring_east_en;
  logic                               gather_en;
  logic                               gather_busy;
  logic                               gather_gate_en;

  // Sequencer
  logic [LANES*FIFO_PTR_BITS-1:0]     rpt_rows;
  logic [LANES*FIFO_PTR_BITS-1:0]     rpt_rd;
  logic [LANES*4-1:0]                 rpt_start;
  logic [LANES*4-1:0]                 rpt_lost;
  logic [LANES-1:0]                   rpt_flush;
  logic [LANES-1:0]                   rpt_overflow;
  logic [LANES-1:0]                   rpt_length;
  logic [LANES-1:0]                   rpt_parity;
  logic [LANES-1:0]                   step_valid;
  logic [LANES-1:0]                   step_drop;
  logic [ROW_BITS-1:0]                step_row;
  logic                               step_first;
  logic                               step_out;
  logic                               ring_read;
  logic [ROW_BITS-1:0]                ring_row;
  logic [SLOT_BITS-1:0]               ring_slot;
  logic                               ring_use4;
  logic                               ring_use8;
  logic                               ring_use16;
  logic                               out_issue;
  logic [ROW_BITS-1:0]                out_row;
  logic [2:0]                         out_complete;
  logic [4:0]                         out_plane;
  logic [4:0]                         out_beats;
  logic                               out_taint;
  logic                               row_done;

  // Plane ring, west half in the low bits
  logic [2*HALF_PIXELS-1:0]           leave4;
  logic [2*HALF_PIXELS-1:0]           leave8;
  logic [2*HALF_PIXELS-1:0]           leave16;
  logic [2*HALF_PIXELS-1:0]           ring_new;

  // Lane ports, lane k in slice k
  logic [LANES-1:0]                   lane_rst_n;
  logic [LANES-1:0]                   lane_step_valid;
  logic [LANES-1:0]                   lane_step_drop;
  logic [LANES*ROW_BITS-1:0]          lane_step_row;
  logic [LANES-1:0]                   lane_step_first;
  logic [LANES-1:0]                   lane_step_out;
  logic [LANES*LANE_PIXELS-1:0]       lane_leave4;
  logic [LANES*LANE_PIXELS-1:0]       lane_leave8;
  logic [LANES*LANE_PIXELS-1:0]       lane_leave16;
  logic [LANES*LANE_PIXELS-1:0]       lane_ring_new;
  logic [LANES*FIFO_PTR_BITS-1:0]     lane_rpt_rows;
  logic [LANES*FIFO_PTR_BITS-1:0]     lane_rpt_rd;
  logic [LANES*4-1:0]                 lane_rpt_start;
  logic [LANES*4-1:0]                 lane_rpt_lost;
  logic [LANES-1:0]                   lane_rpt_flush;
  logic [LANES-1:0]                   lane_rpt_overflow;
  logic [LANES-1:0]                   lane_rpt_length;
  logic [LANES-1:0]                   lane_rpt_parity;
  logic [LANES-1:0][BEAT_BITS-1:0]    chain_data;
  logic [LANES-1:0]                   chain_valid;

  // Control registers
  logic                               ctrl_run;
  logic [LANES-1:0]                   roi_lanes;
  logic [17:0]                        err_clear;
  logic                               parity_clear;
  logic                               stall_clear;
  logic                               status_run;
  logic                               status_align;
  logic                               status_full;
  logic [LANES-1:0]                   status_roi;
  logic [17:0]                        err_status;
  logic [15:0]                        parity_count;
  logic [31:0]                        step_count;
  logic [31:0]                        row_count;
  logic [31:0]                        stall_count;

  // Clock root and reset synchronizers
  swi_clock_root u_clock_root (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_n         (core_rst_sync_n),
    .core_clk_root (core_clk_root),
    .cfg_clk       (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  swi_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  swi_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Regional clock gates
  swi_clock_gate u_gate_ring_west (
    .clk         (core_clk_root),
    .enable      (ring_west_en),
    .test_enable (scan_en),
    .gclk        (ring_west_clk)
  );

  swi_clock_gate u_gate_ring_east (
    .clk         (core_clk_root),
    .enable      (ring_east_en),
    .test_enable (scan_en),
    .gclk        (ring_east_clk)
  );

  // Open the gather clock for held rows and for beats still on their way out
  assign gather_gate_en = gather_en | gather_busy;

  swi_clock_gate u_gate_gather (
    .clk         (core_clk_root),
    .enable      (gather_gate_en),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  // Row-step sequencer
  swi_step_seq u_seq (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .rpt_rows     (rpt_rows),
    .rpt_rd       (rpt_rd),
    .rpt_start    (rpt_start),
    .rpt_lost     (rpt_lost),
    .rpt_flush    (rpt_flush),
    .rpt_overflow (rpt_overflow),
    .rpt_length   (rpt_length),
    .rpt_parity   (rpt_parity),
    .ctrl_run     (ctrl_run),
    .roi_lanes    (roi_lanes),
    .err_clear    (err_clear),
    .parity_clear (parity_clear),
    .row_done     (row_done),
    .step_valid   (step_valid),
    .step_drop    (step_drop),
    .step_row     (step_row),
    .step_first   (step_first),
    .step_out     (step_out),
    .ring_read    (ring_read),
    .ring_row     (ring_row),
    .ring_slot    (ring_slot),
    .ring_use4    (ring_use4),
    .ring_use8    (ring_use8),
    .ring_use16   (ring_use16),
    .out_issue    (out_issue),
    .out_row      (out_row),
    .out_complete (out_complete),
    .out_plane    (out_plane),
    .out_beats    (out_beats),
    .out_taint    (out_taint),
    .ring_west_en (ring_west_en),
    .ring_east_en (ring_east_en),
    .gather_en    (gather_en),
    .status_run   (status_run),
    .status_align (status_align),
    .status_full  (status_full),
    .status_roi   (status_roi),
    .err_status   (err_status),
    .parity_count (parity_count),
    .step_count   (step_count)
  );

  // Plane ring halves
  swi_ring_half #(
    .HALF (0)
  ) u_ring_west (
    .clk        (ring_west_clk),
    .rst_n      (core_rst_sync_n),
    .ring_read  (ring_read),
    .ring_row   (ring_row),
    .ring_slot  (ring_slot),
    .ring_use4  (ring_use4),
    .ring_use8  (ring_use8),
    .ring_use16 (ring_use16),
    .ring_new   (ring_new[HALF_PIXELS-1:0]),
    .leave4     (leave4[HALF_PIXELS-1:0]),
    .leave8     (leave8[HALF_PIXELS-1:0]),
    .leave16    (leave16[HALF_PIXELS-1:0])
  );

  swi_ring_half #(
    .HALF (1)
  ) u_ring_east (
    .clk        (ring_east_clk),
    .rst_n      (core_rst_sync_n),
    .ring_read  (ring_read),
    .ring_row   (ring_row),
    .ring_slot  (ring_slot),
    .ring_use4  (ring_use4),
    .ring_use8  (ring_use8),
    .ring_use16 (ring_use16),
    .ring_new   (ring_new[2*HALF_PIXELS-1:HALF_PIXELS]),
    .leave4     (leave4[2*HALF_PIXELS-1:HALF_PIXELS]),
    .leave8     (leave8[2*HALF_PIXELS-1:HALF_PIXELS]),
    .leave16    (leave16[2*HALF_PIXELS-1:HALF_PIXELS])
  );

  // Repeater flops at the lanes
  swi_lane_link u_link (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .step_valid        (step_valid),
    .step_drop         (step_drop),
    .step_row          (step_row),
    .step_first        (step_first),
    .step_out          (step_out),
    .rpt_rows          (rpt_rows),
    .rpt_rd            (rpt_rd),
    .rpt_start         (rpt_start),
    .rpt_lost          (rpt_lost),
    .rpt_flush         (rpt_flush),
    .rpt_overflow      (rpt_overflow),
    .rpt_length        (rpt_length),
    .rpt_parity        (rpt_parity),
    .leave4            (leave4),
    .leave8            (leave8),
    .leave16           (leave16),
    .ring_new          (ring_new),
    .lane_step_valid   (lane_step_valid),
    .lane_step_drop    (lane_step_drop),
    .lane_step_row     (lane_step_row),
    .lane_step_first   (lane_step_first),
    .lane_step_out     (lane_step_out),
    .lane_ring_leave4  (lane_leave4),
    .lane_ring_leave8  (lane_leave8),
    .lane_ring_leave16 (lane_leave16),
    .lane_ring_new     (lane_ring_new),
    .lane_rpt_rows     (lane_rpt_rows),
    .lane_rpt_rd       (lane_rpt_rd),
    .lane_rpt_start    (lane_rpt_start),
    .lane_rpt_lost     (lane_rpt_lost),
    .lane_rpt_flush    (lane_rpt_flush),
    .lane_rpt_overflow (lane_rpt_overflow),
    .lane_rpt_length   (lane_rpt_length),
    .lane_rpt_parity   (lane_rpt_parity),
    .lane_core_rst_n   (lane_rst_n)
  );

  // Output gather
  swi_out_gather u_gather (
    .clk           (gather_clk),
    .rst_n         (core_rst_sync_n),
    .chain_data    (chain_data[0]),
    .chain_valid   (chain_valid[0]),
    .out_issue     (out_issue),
    .out_row       (out_row),
    .out_complete  (out_complete),
    .out_plane     (out_plane),
    .out_beats     (out_beats),
    .out_taint     (out_taint),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .row_count     (row_count),
    .row_done      (row_done),
    .gather_busy   (gather_busy)
  );

  // Output stall counter
  // Clock it from the root, not the gather's gate, to count while that gate is closed
  swi_stall_count u_stall (
    .clk    (core_clk_root),
    .rst_n  (core_rst_sync_n),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .clear  (stall_clear),
    .count  (stall_count)
  );

  // Control and status registers
  swi_cfg_regs u_regs (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_run       (ctrl_run),
    .roi_lanes      (roi_lanes),
    .err_clear      (err_clear),
    .parity_clear   (parity_clear),
    .stall_clear    (stall_clear),
    .status_run     (status_run),
    .status_align   (status_align),
    .status_full    (status_full),
    .status_roi     (status_roi),
    .err_status     (err_status),
    .parity_count   (parity_count),
    .step_count     (step_count),
    .row_count      (row_count),
    .stall_count    (stall_count)
  );

  // Lane partitions, lane 0 at the west; the chain runs east to west
  swi_lane u_lane0 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[0]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx0_clk),
    .srx_data        (srx0_data),
    .srx_ctl         (srx0_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .step_valid      (lane_step_valid[0]),
    .step_drop       (lane_step_drop[0]),
    .step_row        (lane_step_row[0*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[0]),
    .step_out        (lane_step_out[0]),
    .ring_leave4     (lane_leave4[0*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[0*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[0*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[0*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[0*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[0*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[0*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[0*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[0]),
    .rpt_overflow    (lane_rpt_overflow[0]),
    .rpt_length      (lane_rpt_length[0]),
    .rpt_parity      (lane_rpt_parity[0]),
    .chain_in_data   (chain_data[1]),
    .chain_in_valid  (chain_valid[1]),
    .chain_out_data  (chain_data[0]),
    .chain_out_valid (chain_valid[0])
  );

  swi_lane u_lane1 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[1]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx1_clk),
    .srx_data        (srx1_data),
    .srx_ctl         (srx1_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .step_valid      (lane_step_valid[1]),
    .step_drop       (lane_step_drop[1]),
    .step_row        (lane_step_row[1*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[1]),
    .step_out        (lane_step_out[1]),
    .ring_leave4     (lane_leave4[1*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[1*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[1*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[1*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[1*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[1*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[1*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[1*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[1]),
    .rpt_overflow    (lane_rpt_overflow[1]),
    .rpt_length      (lane_rpt_length[1]),
    .rpt_parity      (lane_rpt_parity[1]),
    .chain_in_data   (chain_data[2]),
    .chain_in_valid  (chain_valid[2]),
    .chain_out_data  (chain_data[1]),
    .chain_out_valid (chain_valid[1])
  );

  swi_lane u_lane2 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[2]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx2_clk),
    .srx_data        (srx2_data),
    .srx_ctl         (srx2_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .step_valid      (lane_step_valid[2]),
    .step_drop       (lane_step_drop[2]),
    .step_row        (lane_step_row[2*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[2]),
    .step_out        (lane_step_out[2]),
    .ring_leave4     (lane_leave4[2*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[2*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[2*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[2*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[2*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[2*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[2*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[2*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[2]),
    .rpt_overflow    (lane_rpt_overflow[2]),
    .rpt_length      (lane_rpt_length[2]),
    .rpt_parity      (lane_rpt_parity[2]),
    .chain_in_data   (chain_data[3]),
    .chain_in_valid  (chain_valid[3]),
    .chain_out_data  (chain_data[2]),
    .chain_out_valid (chain_valid[2])
  );

  swi_lane u_lane3 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[3]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx3_clk),
    .srx_data        (srx3_data),
    .srx_ctl         (srx3_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .step_valid      (lane_step_valid[3]),
    .step_drop       (lane_step_drop[3]),
    .step_row        (lane_step_row[3*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[3]),
    .step_out        (lane_step_out[3]),
    .ring_leave4     (lane_leave4[3*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[3*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[3*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[3*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[3*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[3*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[3*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[3*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[3]),
    .rpt_overflow    (lane_rpt_overflow[3]),
    .rpt_length      (lane_rpt_length[3]),
    .rpt_parity      (lane_rpt_parity[3]),
    .chain_in_data   (chain_data[4]),
    .chain_in_valid  (chain_valid[4]),
    .chain_out_data  (chain_data[3]),
    .chain_out_valid (chain_valid[3])
  );

  swi_lane u_lane4 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[4]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx4_clk),
    .srx_data        (srx4_data),
    .srx_ctl         (srx4_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .step_valid      (lane_step_valid[4]),
    .step_drop       (lane_step_drop[4]),
    .step_row        (lane_step_row[4*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[4]),
    .step_out        (lane_step_out[4]),
    .ring_leave4     (lane_leave4[4*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[4*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[4*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[4*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[4*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[4*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[4*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[4*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[4]),
    .rpt_overflow    (lane_rpt_overflow[4]),
    .rpt_length      (lane_rpt_length[4]),
    .rpt_parity      (lane_rpt_parity[4]),
    .chain_in_data   (chain_data[5]),
    .chain_in_valid  (chain_valid[5]),
    .chain_out_data  (chain_data[4]),
    .chain_out_valid (chain_valid[4])
  );

  swi_lane u_lane5 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[5]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx5_clk),
    .srx_data        (srx5_data),
    .srx_ctl         (srx5_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .step_valid      (lane_step_valid[5]),
    .step_drop       (lane_step_drop[5]),
    .step_row        (lane_step_row[5*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[5]),
    .step_out        (lane_step_out[5]),
    .ring_leave4     (lane_leave4[5*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[5*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[5*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[5*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[5*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[5*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[5*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[5*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[5]),
    .rpt_overflow    (lane_rpt_overflow[5]),
    .rpt_length      (lane_rpt_length[5]),
    .rpt_parity      (lane_rpt_parity[5]),
    .chain_in_data   (chain_data[6]),
    .chain_in_valid  (chain_valid[6]),
    .chain_out_data  (chain_data[5]),
    .chain_out_valid (chain_valid[5])
  );

  swi_lane u_lane6 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[6]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx6_clk),
    .srx_data        (srx6_data),
    .srx_ctl         (srx6_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .step_valid      (lane_step_valid[6]),
    .step_drop       (lane_step_drop[6]),
    .step_row        (lane_step_row[6*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[6]),
    .step_out        (lane_step_out[6]),
    .ring_leave4     (lane_leave4[6*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[6*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[6*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[6*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[6*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[6*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[6*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[6*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[6]),
    .rpt_overflow    (lane_rpt_overflow[6]),
    .rpt_length      (lane_rpt_length[6]),
    .rpt_parity      (lane_rpt_parity[6]),
    .chain_in_data   (chain_data[7]),
    .chain_in_valid  (chain_valid[7]),
    .chain_out_data  (chain_data[6]),
    .chain_out_valid (chain_valid[6])
  );

  swi_lane u_lane7 (
    .core_clk        (core_clk_root),
    .core_rst_n      (lane_rst_n[7]),
    .srx_rst_n       (srx_rst_n),
    .srx_clk         (srx7_clk),
    .srx_data        (srx7_data),
    .srx_ctl         (srx7_ctl),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .step_valid      (lane_step_valid[7]),
    .step_drop       (lane_step_drop[7]),
    .step_row        (lane_step_row[7*ROW_BITS +: ROW_BITS]),
    .step_first      (lane_step_first[7]),
    .step_out        (lane_step_out[7]),
    .ring_leave4     (lane_leave4[7*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave8     (lane_leave8[7*LANE_PIXELS +: LANE_PIXELS]),
    .ring_leave16    (lane_leave16[7*LANE_PIXELS +: LANE_PIXELS]),
    .ring_new        (lane_ring_new[7*LANE_PIXELS +: LANE_PIXELS]),
    .rpt_rows        (lane_rpt_rows[7*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_rd          (lane_rpt_rd[7*FIFO_PTR_BITS +: FIFO_PTR_BITS]),
    .rpt_start       (lane_rpt_start[7*4 +: 4]),
    .rpt_lost        (lane_rpt_lost[7*4 +: 4]),
    .rpt_flush       (lane_rpt_flush[7]),
    .rpt_overflow    (lane_rpt_overflow[7]),
    .rpt_length      (lane_rpt_length[7]),
    .rpt_parity      (lane_rpt_parity[7]),
    .chain_in_data   ('0),
    .chain_in_valid  (1'b0),
    .chain_out_data  (chain_data[7]),
    .chain_out_valid (chain_valid[7])
  );

  // Top-level chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
