// Rorqual-SWI top-level testbench

`timescale 1ns/1ps

module rorqual_swi_tb;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_ROI       = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_ERR       = 12'h010;
  localparam logic [11:0] REG_PARITY    = 12'h014;
  localparam logic [11:0] REG_STEPS     = 12'h018;
  localparam logic [11:0] REG_ROWS      = 12'h01C;
  localparam logic [11:0] REG_STALLS    = 12'h020;
  localparam logic [31:0] ID_VALUE      = 32'h5357_4901;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERR fields
  localparam logic [31:0] ERR_OVERFLOW = 32'h0000_00FF;
  localparam logic [31:0] ERR_LENGTH   = 32'h0000_FF00;
  localparam logic [31:0] ERR_ALIGN    = 32'h0001_0000;
  localparam logic [31:0] ERR_SKEW     = 32'h0002_0000;

  typedef logic [767:0] word_t;

  // Output order f(q)
  function automatic int out_row_phase(int q);
    return (q < 8) ? 2 * q : 31 - 2 * q;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Make one lane row's bits, full, empty, dense or sparse by plane
  function automatic logic [63:0] row_bits(int plane, int row, int lane);
    logic [63:0] seed;
    logic [63:0] a;
    logic [63:0] b;
    seed = {plane[31:0], 8'(lane), 8'(row), 16'h5a3c};
    a = mix64(seed);
    b = mix64(a ^ 64'h2545_F491_4F6C_DD1D);
    case (plane % 13)
      4:       return '1;
      9:       return '0;
      2, 11:   return a | b | mix64(b);
      6:       return a & b;
      default: return a;
    endcase
  endfunction

  function automatic logic even_parity(logic [31:0] data);
    return ^data;
  endfunction

  // Count each window over the planes since the restart
  function automatic word_t expected_word(int start, int p, int row, int lane);
    word_t word;
    logic [4:0] c16 [64];
    logic [3:0] c8 [64];
    logic [2:0] c4 [64];
    logic [63:0] bits;
    int first;
    for (int i = 0; i < 64; i++) begin
      c16[i] = 0;
      c8[i] = 0;
      c4[i] = 0;
    end
    first = (p - 15 > start) ? p - 15 : start;
    for (int j = first; j <= p; j++) begin
      bits = row_bits(j, row, lane);
      for (int i = 0; i < 64; i++)
        if (bits[i]) begin
          c16[i]++;
          if (p - j < 8) c8[i]++;
          if (p - j < 4) c4[i]++;
        end
    end
    for (int i = 0; i < 64; i++)
      word[12*i +: 12] = {c16[i], c8[i], c4[i]};
    return word;
  endfunction

  function automatic int lane_count(logic [7:0] lanes);
    int n = 0;
    for (int k = 0; k < 8; k++)
      n += lanes[k];
    return n;
  endfunction

  localparam int PEAK_PS = 1952;
  localparam int SCAN_PERIOD_PS = 10000;
  localparam int TOLERANCE_STALL_NS = 40;
  localparam int SILENT_WAIT_CYCLES = 4096;

  // Run options
  // A run takes a comma-separated list of tests (+test=regs,stall_regs) and
  // starts each one as a fresh simulation would, from test_origin on.
  string test_name = "workload";
  string test_names [$];
  int    test_index = 0;
  real   test_origin = 0.0;
  real   period_ns = 0.7407;
  int    core_half_ps;
  int    core_period_ps;
  int    seed = 1;
  int    errors = 0;
  bit    bench_live = 0;

  // Clocks and resets
  // The bench clock is core_clk, or scan_clk in test mode. The clocks that
  // test mode must ignore are then held high, so a mux left on one stops.
  logic clock = 1'b0;
  logic test_mode = 1'b0;
  wire  core_clk = test_mode ? 1'b1 : clock;
  wire  scan_clk = test_mode ? clock : 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic srx_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;
  wire  cfg_clk_out;
  longint core_cycle = 0;

  // Sensor lanes
  logic [7:0]  srx_clk = '0;
  logic [31:0] srx_data [8];
  logic [1:0]  srx_ctl [8];

  // AXI4-Stream
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  wire [15:0]  m_axis_tuser;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  rorqual_swi dut (
    .srx0_clk (srx_clk[0]), .srx0_data (srx_data[0]), .srx0_ctl (srx_ctl[0]),
    .srx1_clk (srx_clk[1]), .srx1_data (srx_data[1]), .srx1_ctl (srx_ctl[1]),
    .srx2_clk (srx_clk[2]), .srx2_data (srx_data[2]), .srx2_ctl (srx_ctl[2]),
    .srx3_clk (srx_clk[3]), .srx3_data (srx_data[3]), .srx3_ctl (srx_ctl[3]),
    .srx4_clk (srx_clk[4]), .srx4_data (srx_data[4]), .srx4_ctl (srx_ctl[4]),
    .srx5_clk (srx_clk[5]), .srx5_data (srx_data[5]), .srx5_ctl (srx_ctl[5]),
    .srx6_clk (srx_clk[6]), .srx6_data (srx_data[6]), .srx6_ctl (srx_ctl[6]),
    .srx7_clk (srx_clk[7]), .srx7_data (srx_data[7]), .srx7_ctl (srx_ctl[7]),
    .*
  );

  // Reporting

  function automatic real now();
    return $realtime;
  endfunction

  function automatic void note(string text);
    $display("[%9.1f ns] %s", now(), text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [%9.1f ns] %s", now(), text);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors in test %s, run stopped", test_name);
      $finish;
    end
  endfunction

  function automatic int cycles_for_ns(real ns);
    return $rtoi(ns * 1000.0 / core_period_ps);
  endfunction

  // Bench clock and reset edge counters

  initial begin
    #(1.0);
    forever begin
      #(core_half_ps / 1000.0) clock = ~clock;
    end
  end

  int core_rst_edges = 0;
  int core_out_cycles = 0;
  int cfg_rst_edges = 0;
  int cfg_edges_in_core_rst = 0;
  int cycles_since_cfg_edge = 0;

  always @(posedge clock) begin
    core_cycle++;
    cycles_since_cfg_edge++;
    if (!core_rst_n) begin
      core_rst_edges++;
      core_out_cycles = 0;
    end else begin
      core_rst_edges = 0;
      core_out_cycles++;
    end
  end


  // Sensor lanes
  // Data and control change a quarter period away from each clock edge.

  int  srx_period_ps [8];
  int  srx_phase_ps [8];
  int  srx_shift_ps [8];
  bit  lane_send [8];
  int  lane_plane [8];
  int  lane_row [8];
  int  lane_gap [8];
  int  lane_stop [8];
  int  gap_every = 0;
  int  row_gap = 0;
  int  gap_once [8];
  int  mute_from [8];
  int  mute_to [8];
  int  short_plane [8];
  int  short_len [8];
  int  long_plane [8];
  int  cut_plane [8];
  int  cut_len [8];
  bit  parity_every = 0;
  int  parity_from [8];
  int  parity_to [8];
  int  parity_plane [8];
  int  parity_row [8];
  int  fast_from = 1 << 30;
  int  fast_ps = PEAK_PS;
  int  parity_sent = 0;
  int  lane_pos [8];
  real srx_rise_t [8];
  bit  regrid [8];
  bit  sensors_set = 0;
  longint idle_count [8];
  bit  srx_hold = 0;
  bit  srx_paused [8];
  bit  srx_single [8];
  int  parity_in_reset [8];
  real start_time [8][64];
  int  start_id [8][64];
  int  lane_test [8];

  function automatic bit plane_muted(int k, int p);
    return p >= mute_from[k] && p < mute_to[k];
  endfunction

  // Planes of the FIFO entry sweep, from plane sweep_first on
  typedef struct {
    int rows;
    int long_lane;
    int gap;
  } plane_shape_t;

  plane_shape_t sweep [$];
  int sweep_first = 1 << 30;

  function automatic int last_row(int k, int p);
    int i = p - sweep_first;
    if (p == cut_plane[k]) return cut_len[k] - 1;
    if (p == long_plane[k]) return 256;
    if (i >= 0 && i < sweep.size()) return (sweep[i].long_lane == k) ? 256 : sweep[i].rows - 1;
    return 255;
  endfunction

  function automatic int gap_after(int k, int p);
    int i = p - sweep_first;
    return gap_every + gap_once[k] + ((i >= 0 && i < sweep.size()) ? sweep[i].gap : 0);
  endfunction

  task automatic next_row(input int k, output bit valid, output bit start,
                          output logic [63:0] bits, output logic [1:0] perr, output int plane);
    int p;
    int r;
    valid = 0;
    start = 0;
    perr = 0;
    plane = -1;
    idle_count[k]++;
    bits = mix64(idle_count[k] ^ (64'(k) << 56));
    if (!lane_send[k]) return;
    if (lane_gap[k] > 0) begin
      lane_gap[k]--;
      return;
    end
    p = lane_plane[k];
    r = lane_row[k];
    if (r == 0 && p >= lane_stop[k]) begin
      lane_send[k] = 0;
      return;
    end
    if (r == 0 && p >= fast_from && srx_period_ps[k] != fast_ps) begin
      srx_period_ps[k] = fast_ps;
      regrid[k] = 1;
    end
    plane = p;
    lane_pos[k] = p * 256 + r;

    // Send the row unless the plane is muted or cut short
    if (!plane_muted(k, p) && !(p == short_plane[k] && r >= short_len[k])) begin
      valid = 1;
      start = (r == 0);
      bits = (r < 256) ? row_bits(p, r, k) : ~row_bits(p, 255, k);
      if (p >= parity_from[k] && p < parity_to[k] && r < 256) begin
        perr[0] = parity_every || ((r + 3 * k) % 11 == 0);
        perr[1] = parity_every || ((r + 5 * k) % 13 == 4);
      end
      if (p == parity_plane[k] && r == parity_row[k]) perr[0] = 1'b1;
      if (perr != 0) parity_sent++;

      // Mark the rows that a sensor reset must drop, which are never counted
      if (parity_in_reset[k] > 0 && perr == 0) begin
        perr[0] = 1'b1;
        parity_in_reset[k]--;
      end
    end

    // Advance, taking a long plane's extra row from the gap
    if (r < last_row(k, p)) begin
      lane_row[k] = r + 1;
      lane_gap[k] = row_gap;
    end else begin
      lane_row[k] = 0;
      lane_plane[k] = p + 1;
      lane_gap[k] = row_gap + gap_after(k, p);
      if (r == 256 && lane_gap[k] > 0) lane_gap[k]--;
      gap_once[k] = 0;
    end
  endtask

  for (genvar k = 0; k < 8; k++) begin : g_lane
    initial begin
      bit valid, start;
      logic [63:0] bits;
      logic [1:0] perr;
      int plane, t, q1, q2, q3, grid;
      longint now_ps;
      lane_test[k] = -1;

      // Wait for the phases, because initial blocks start in no fixed order
      wait (sensors_set);
      forever begin
        // Start each test with the lines low, at the lane's phase from the test's origin
        if (lane_test[k] != test_index) begin
          srx_data[k] = '0;
          srx_ctl[k] = '0;
          lane_test[k] = test_index;
          wait_until(test_origin + srx_phase_ps[k] / 1000.0);
        end

        // Pause with the clock low while the bench holds the sensor, or run a single cycle
        if (srx_hold && !srx_single[k]) begin
          srx_paused[k] = 1;
          wait (!srx_hold || srx_single[k]);
          srx_paused[k] = 0;
        end
        srx_single[k] = 0;

        next_row(k, valid, start, bits, perr, plane);
        t = srx_period_ps[k];

        // Move every lane onto one quarter-period grid after a period change.
        // Fewer distinct event times keep the simulation fast. In test mode
        // the grid is that of scan_clk.
        if (regrid[k]) begin
          now_ps = longint'((now() - test_origin) * 1000.0 + 0.5);
          grid = test_mode ? srx_phase_ps[k] : (k % 4) * (t / 4);
          #(((grid - now_ps) % t + t) % t / 1000.0);
          regrid[k] = 0;
        end
        q1 = (t + 2) / 4;
        q2 = (t + 1) / 2;
        q3 = (3 * t + 2) / 4;
        srx_data[k] = bits[31:0];
        srx_ctl[k] = {valid ? start : bits[40], valid};
        #(q1 / 1000.0);
        if (!test_mode) srx_clk[k] = 1'b1;
        srx_rise_t[k] = now();
        if (valid && start) begin
          start_time[k][plane % 64] = now();
          start_id[k][plane % 64] = plane;
        end
        #((q2 - q1) / 1000.0);
        srx_data[k] = bits[63:32];
        srx_ctl[k] = {even_parity(bits[63:32]) ^ perr[1], even_parity(bits[31:0]) ^ perr[0]};
        #((q3 - q2) / 1000.0);
        if (!test_mode) srx_clk[k] = 1'b0;
        #((t - q3 + srx_shift_ps[k]) / 1000.0);
        srx_shift_ps[k] = 0;
      end
    end
  end

  function automatic bit plane_started(int k, int p);
    return p >= 0 && start_id[k][p % 64] == p;
  endfunction

  // Start time of plane p in lane k, predicted from its last plane start at the current period
  function automatic real plane_start_time(int k, int p);
    int last;
    if (plane_started(k, p)) return start_time[k][p % 64];
    last = p - 1;
    while (last > p - 60 && !plane_started(k, last)) last--;
    return start_time[k][last % 64] + (p - last) * (256 + gap_every) * srx_period_ps[k] / 1000.0;
  endfunction

  function automatic int newest_plane();
    int p = 0;
    for (int k = 0; k < 8; k++)
      if (lane_plane[k] > p) p = lane_plane[k];
    return p;
  endfunction

  // Poll a shared clock edge in every wait. The simulator keeps a trigger for
  // each distinct wait expression, and each trigger slows every time step.
  task automatic wait_pos(int plane, int row);
    while (lane_pos[0] < plane * 256 + row)
      if (test_mode) @(posedge clock);
      else @(posedge srx_clk[0]);
  endtask

  task automatic wait_cfg_edge();
    @(posedge cfg_clk_out);
  endtask

  task automatic wait_core_edge();
    @(posedge clock);
  endtask

  task automatic wait_until(real t);
    if (t > now()) #(t - now());
  endtask

  // Keep reset edges 50 ps clear of every clock edge, so that no reset and
  // clock edge share a time step in a zero-delay netlist
  function automatic bit near_edge(real t, real first_edge, real spacing);
    real offset = t - first_edge;
    offset = offset - spacing * $floor(offset / spacing);
    return offset < 0.05 || spacing - offset < 0.05;
  endfunction

  function automatic real clear_of_edges(real t);
    bit near;
    do begin
      near = near_edge(t, 1.0 + core_half_ps / 1000.0, core_period_ps / 1000.0);
      for (int k = 0; k < 8; k++)
        if (near_edge(t, srx_rise_t[k], srx_period_ps[k] / 2000.0)) near = 1;
      if (near) t += 0.011;
    end while (near);
    return t;
  endfunction

  // Hold the chosen resets low for at least the minimum length from time t.
  // With take_responses set, BREADY and RREADY rise as the resets assert.
  task automatic pulse_resets(real t, bit core, bit cfg, bit srx, bit take_responses = 0);
    wait_until(clear_of_edges(t));
    assert_resets(core, cfg, srx);
    if (take_responses) begin
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
    if (srx) begin
      flush_ok = 1;
      run_flushed = 1;
    end
    wait_until(clear_of_edges(now() + 20.0));
    release_resets();
  endtask

  // In test mode every lane takes its rows on scan_clk, so rows follow the bench clock
  task automatic sensor_defaults();
    gap_every = 0;
    fast_from = 1 << 30;
    if (test_mode) srx_clk = '1;
    for (int k = 0; k < 8; k++) begin
      srx_period_ps[k] = test_mode ? core_period_ps : PEAK_PS;
      srx_phase_ps[k] = test_mode ? 1000 + core_half_ps - (core_period_ps + 2) / 4 : 1000 + k * PEAK_PS / 8;
      srx_shift_ps[k] = 0;
      lane_send[k] = 0;
      lane_stop[k] = 1 << 30;
      gap_once[k] = 0;
      mute_from[k] = 0;
      mute_to[k] = 0;
      short_plane[k] = -1;
      long_plane[k] = -1;
      cut_plane[k] = -1;
      parity_from[k] = 0;
      parity_to[k] = 0;
      parity_plane[k] = -1;
      parity_row[k] = -1;
      lane_pos[k] = -1;
      srx_paused[k] = 0;
      srx_single[k] = 0;
      parity_in_reset[k] = 0;
      regrid[k] = test_mode;
      for (int s = 0; s < 64; s++) start_id[k][s] = -1;
    end
  endtask

  // Start every lane at plane p on its next cycle
  task automatic start_traffic(int p);
    for (int k = 0; k < 8; k++) begin
      lane_plane[k] = p;
      lane_row[k] = 0;
      lane_gap[k] = 0;
      lane_stop[k] = 1 << 30;
      lane_send[k] = 1;
    end
  endtask

  task automatic stop_traffic_at(int p);
    for (int k = 0; k < 8; k++) lane_stop[k] = p;
  endtask

  // AXI4-Lite master
  // Inputs change in the high phase of cfg_clk_out, or at the falling edge of
  // scan_clk in test mode. Each rising edge is judged on the outputs latched
  // at the falling bench clock edge before it.

  logic       pre_awready, pre_wready, pre_bvalid, pre_arready, pre_rvalid;
  logic [1:0] pre_bresp, pre_rresp;
  logic [31:0] pre_rdata;


  function automatic void latch_axi();
    if (bench_live && s_axil_bvalid === 1'b0 && s_axil_bresp !== 2'b00)
      fail("s_axil_bresp not 00 while s_axil_bvalid is low");
    if (bench_live && s_axil_rvalid === 1'b0 && s_axil_rresp !== 2'b00)
      fail("s_axil_rresp not 00 while s_axil_rvalid is low");
    pre_awready = s_axil_awready;
    pre_wready  = s_axil_wready;
    pre_bvalid  = s_axil_bvalid;
    pre_bresp   = s_axil_bresp;
    pre_arready = s_axil_arready;
    pre_rvalid  = s_axil_rvalid;
    pre_rresp   = s_axil_rresp;
    pre_rdata   = s_axil_rdata;
  endfunction

  int     cfg_edges_after_core_rst = 0;
  int     aw_count = 0;
  int     b_count = 0;
  int     ar_count = 0;
  int     r_count = 0;
  longint cfg_edge_no = 0;
  longint aw_edge = -1;
  real    aw_time = 0.0;
  longint ar_edge = -1;
  logic [1:0]  b_resp_last;
  logic [1:0]  r_resp_last;
  logic [31:0] r_data_last;
  bit w_owed = 0;
  bit r_owed = 0;
  bit b_due = 0;
  bit r_due = 0;
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0]  b_hold_resp;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;

  task automatic axi_forget();
    w_owed = 0;
    r_owed = 0;
    b_due = 0;
    r_due = 0;
    b_hold = 0;
    r_hold = 0;
    stall_axi_forget();
  endtask

  always @(posedge cfg_clk_out) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit in_reset;
    bit withheld;
    cfg_edge_no++;
    stall_cfg_rise();
    if (!cfg_rst_n) cfg_rst_edges++;
    else cfg_rst_edges = 0;
    cfg_edges_in_core_rst = core_rst_n ? 0 : cfg_edges_in_core_rst + 1;
    cfg_edges_after_core_rst = core_rst_n ? cfg_edges_after_core_rst + 1 : 0;
    if (bench_live) begin
      // A core reset gates the ports at once, while the CFG_CLK side keeps a
      // response that waits. It must come back unchanged after the reset.
      withheld = !core_rst_n || cfg_edges_after_core_rst <= 4;
      aw_fire = core_rst_n && s_axil_awvalid && pre_awready === 1'b1;
      w_fire  = core_rst_n && s_axil_wvalid && pre_wready === 1'b1;
      b_fire  = core_rst_n && s_axil_bready && pre_bvalid === 1'b1;
      ar_fire = core_rst_n && s_axil_arvalid && pre_arready === 1'b1;
      r_fire  = core_rst_n && s_axil_rready && pre_rvalid === 1'b1;
      in_reset = (!cfg_rst_n && cfg_rst_edges >= 2) || (!core_rst_n && cfg_edges_in_core_rst >= 2);

      // No transfer in reset
      if (in_reset && (pre_awready || pre_wready || pre_arready || pre_bvalid || pre_rvalid))
        fail($sformatf("AXI4-Lite ready or valid high in reset (aw %b w %b ar %b b %b r %b)",
                       pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid));

      // Write channel
      if (pre_awready !== pre_wready)
        fail($sformatf("awready %b and wready %b differ", pre_awready, pre_wready));
      if (aw_fire != w_fire)
        fail("address and data of a write accepted apart");
      if (aw_fire && pre_bvalid && !s_axil_bready)
        fail("write accepted while a write response waits");
      if (b_due && !withheld && pre_bvalid !== 1'b1)
        fail("no write response in the cycle after the write was accepted");
      if (b_hold && (withheld ? pre_bvalid === 1'b1 && pre_bresp != b_hold_resp
                              : !(pre_bvalid === 1'b1 && pre_bresp == b_hold_resp)))
        fail("write response dropped or changed before bready");
      if (pre_bvalid === 1'b1 && !w_owed && !b_due)
        fail("write response without a write");

      // Read channel
      if (ar_fire && pre_rvalid && !s_axil_rready)
        fail("read accepted while read data wait");
      if (r_due && !withheld && pre_rvalid !== 1'b1)
        fail("no read data in the cycle after the read was accepted");
      if (r_hold && (withheld ? pre_rvalid === 1'b1 && (pre_rresp != r_hold_resp || pre_rdata != r_hold_data)
                              : !(pre_rvalid === 1'b1 && pre_rresp == r_hold_resp && pre_rdata == r_hold_data)))
        fail("read data dropped or changed before rready");
      if (pre_rvalid === 1'b1 && !r_owed && !r_due)
        fail("read data without a read");

      if (b_fire) begin
        w_owed = 0;
        b_count++;
        b_resp_last = pre_bresp;
        stall_write_done(pre_bresp);
      end
      if (aw_fire && w_fire) begin
        w_owed = 1;
        aw_count++;
        aw_edge = cfg_edge_no;
        aw_time = now();
        stall_write_taken(s_axil_awaddr, s_axil_wstrb);
      end
      if (r_fire) begin
        r_owed = 0;
        r_count++;
        r_resp_last = pre_rresp;
        r_data_last = pre_rdata;
        stall_read_done(pre_rresp, pre_rdata);
      end
      if (ar_fire) begin
        r_owed = 1;
        ar_count++;
        ar_edge = cfg_edge_no;
        stall_read_taken(s_axil_araddr);
      end
      b_due = aw_fire && w_fire;
      r_due = ar_fire;
      if (!withheld || b_fire) begin
        b_hold = pre_bvalid === 1'b1 && !s_axil_bready;
        b_hold_resp = pre_bresp;
      end
      if (!withheld || r_fire) begin
        r_hold = pre_rvalid === 1'b1 && !s_axil_rready;
        r_hold_resp = pre_rresp;
        r_hold_data = pre_rdata;
      end
    end
  end

  // Ready and valid outputs stay low once CFG_CLK has stopped in a core reset
  function automatic void check_axi_in_core_reset();
    if (bench_live && !core_rst_n && core_rst_edges >= 8 &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
         s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI4-Lite ready or valid not low in core reset");
  endfunction

  task automatic drive_point();
    if (test_mode) core_falling_edge();
    else do core_falling_edge(); while (cfg_clk_out !== 1'b1);
  endtask

  task automatic core_falling_edge();
    @(negedge clock);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int aw0 = aw_count;
    int b0 = b_count;
    drive_point();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (aw_count == aw0) wait_cfg_edge();
    drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'hFFF;
    s_axil_wdata = ~data;
    while (b_count == b0) wait_cfg_edge();
    resp = b_resp_last;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ar0 = ar_count;
    int r0 = r_count;
    drive_point();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (ar_count == ar0) wait_cfg_edge();
    drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hFFF;
    while (r_count == r0) wait_cfg_edge();
    data = r_data_last;
    resp = r_resp_last;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != want)
      fail($sformatf("write of %03h gave response %b, expected %b", addr, resp, want));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != want)
      fail($sformatf("read of %03h gave response %b, expected %b", addr, resp, want));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] care = '1,
                            string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) != (want & care))
      fail($sformatf("register %03h %s reads %08h, expected %08h under mask %08h",
                     addr, what, data, want, care));
  endtask

  // AXI4-Stream sink with TREADY patterns

  int  tready_pct = 100;
  bit  tready_low = 0;
  bit  ready_at_read = 0;
  int  stall_left = 0;
  bit  stall_armed = 0;
  int  stall_idx;
  int  stall_q = -1;
  int  stall_beat;
  int  stall_len;
  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  logic [255:0] row_beats [24];
  int           row_nbeats = 0;
  logic [15:0]  row_user;
  longint       row_first_cycle;
  int           rows_seen = 0;
  longint       last_beat_cycle = 0;
  longint       last_tlast_cycle = 0;
  bit           hold_valid = 0;
  logic [255:0] hold_data;
  logic         hold_last;
  logic [15:0]  hold_user;

  always @(negedge clock) begin
    bit valid;
    bit ready;
    latch_axi();
    check_axi_in_core_reset();
    check_cfg_clock();
    valid = m_axis_tvalid === 1'b1;

    // Check the payload holds until accepted
    if (bench_live && hold_valid && core_rst_n &&
        (!valid || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last || m_axis_tuser !== hold_user))
      fail("stream beat changed or withdrawn before TREADY");

    // Check TLAST is 0 while TVALID is 0
    if (bench_live && m_axis_tvalid === 1'b0 && m_axis_tlast !== 1'b0)
      fail("m_axis_tlast not 0 while m_axis_tvalid is 0");

    // Check TVALID falls with the core reset, without a clock edge
    if (bench_live && !core_rst_n && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid not low in core reset");

    // Drive TREADY for the next edge. While it is held low, it rises for the
    // one edge before a read transfer if asked, as arready shows that edge.
    if (tready_low) begin
      ready = ready_at_read && cfg_clk_out === 1'b1 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    end else if (stall_left > 0) begin
      ready = 0;
      stall_left--;
    end else begin
      ready = tready_pct >= 100 || (next_random() % 100) < tready_pct;
    end
    m_axis_tready = ready;
    latch_stall_edge();

    hold_valid = valid && !ready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
    hold_user = m_axis_tuser;

    if (bench_live && valid && ready && core_rst_n)
      take_beat();
  end

  task automatic take_beat();
    last_beat_cycle = core_cycle;
    if (row_nbeats == 0) begin
      row_user = m_axis_tuser;
      row_first_cycle = core_cycle;
    end else if (m_axis_tuser !== row_user) begin
      fail($sformatf("TUSER changed within a row: %04h then %04h", row_user, m_axis_tuser));
    end
    if (stall_armed && row_nbeats == stall_beat && stall_due()) begin
      stall_left = stall_len;
      stall_armed = 0;
    end
    if (row_nbeats >= 24) begin
      fail("row longer than 24 beats");
      row_nbeats = 0;
      return;
    end
    row_beats[row_nbeats] = m_axis_tdata;
    row_nbeats++;
    if (m_axis_tlast === 1'b1) begin
      rows_seen++;
      last_tlast_cycle = core_cycle;
      if (stall_armed && stall_beat == 24 && stall_due()) begin
        stall_left = stall_len;
        stall_armed = 0;
      end
      process_row();
      row_nbeats = 0;
    end
  endtask

  function automatic bit stall_due();
    return run_on && exp_index == stall_idx && (stall_q < 0 || exp_n % 16 == stall_q);
  endfunction

  task automatic arm_stall(int idx, int beat, int cycles, int q = -1);
    stall_idx = idx;
    stall_beat = beat;
    stall_len = cycles;
    stall_q = q;
    stall_armed = 1;
  endtask

  // STALL_COUNT reference
  // TREADY changes only at falling edges, and TVALID at rising edges or as a
  // core reset asserts. The port values latched at a falling edge therefore
  // stand for the next rising edge, unless TVALID dropped in between.

  localparam int STALL_HISTORY = 8192;
  localparam longint STALL_MAX = 64'hFFFF_FFFF;

  typedef struct {
    bit     stall;
    longint edge_no;
    longint early;
    longint late;
    bit     zero_ok;
    bit     known;
  } read_note_t;

  longint stall_ref [STALL_HISTORY];
  longint stall_tag [STALL_HISTORY];
  bit     stall_flag [STALL_HISTORY];
  longint stall_now = 0;
  longint stall_edges = 0;
  bit     edge_valid = 0;
  bit     edge_ready = 1;
  real    edge_latch_t = 0.0;
  real    tvalid_drop_t = -1.0;
  longint cfg_rise_edge = -1;
  longint cfg_rise_prev = -1;
  longint stall_clear_edge = -1;
  longint stall_clear_at = -1;
  read_note_t read_notes [$];
  bit     stall_write_open = 0;
  int     stall_reads = 0;
  int     stall_reads_apart = 0;
  int     stall_reads_late = 0;
  logic [31:0] stall_read_data;
  longint stall_read_edge = -1;
  longint stall_read_early = 0;
  longint stall_read_late = 0;

  // Number core edges from the test's first rising edge
  function automatic longint edge_at(real t);
    return longint'($floor(((t - test_origin) * 1000.0 - (1000.0 + core_half_ps)) / core_period_ps + 0.5));
  endfunction

  function automatic bit is_stall_addr(logic [11:0] addr);
    return addr[11:2] == REG_STALLS[11:2];
  endfunction

  function automatic void latch_stall_edge();
    edge_valid = m_axis_tvalid === 1'b1;
    edge_ready = m_axis_tready === 1'b1;
    edge_latch_t = now();
  endfunction

  function automatic void stall_cfg_rise();
    cfg_rise_prev = cfg_rise_edge;
    cfg_rise_edge = edge_at(now());
  endfunction

  function automatic void stall_axi_forget();
    read_notes.delete();
    stall_write_open = 0;
  endfunction

  function automatic void stall_summary();
    note($sformatf("%0d STALL_COUNT reads compared, %0d of them with a stall edge in the undefined cycle, %0d of which counted it",
                   stall_reads, stall_reads_apart, stall_reads_late));
  endfunction

  always @(m_axis_tvalid)
    if (m_axis_tvalid !== 1'b1) tvalid_drop_t = now();

  // Count stall edges, and discard them at a clear's last edge. Edges before
  // the test's first one fall between tests and are not recorded.
  always @(posedge clock) begin
    longint k;
    bit stall;
    k = edge_at(now());
    if (k >= 0) begin
      stall = edge_valid && !edge_ready && !(tvalid_drop_t > edge_latch_t && tvalid_drop_t < now());
      if (stall) stall_edges++;
      if (stall && stall_now < STALL_MAX) stall_now++;
      if (k == stall_clear_at) stall_now = 0;
      stall_ref[k % STALL_HISTORY] = stall_now;
      stall_tag[k % STALL_HISTORY] = k;
      stall_flag[k % STALL_HISTORY] = stall;
    end
  end

  function automatic bit stall_known(longint k);
    return k >= 0 && stall_tag[k % STALL_HISTORY] == k;
  endfunction

  function automatic bit stalled(longint k);
    return stall_known(k) && stall_flag[k % STALL_HISTORY];
  endfunction

  function automatic bit stalled_through(longint first, longint last);
    for (longint k = first; k <= last; k++)
      if (!stalled(k)) return 0;
    return 1;
  endfunction

  // Count the stall edges from first to last
  function automatic int stalls_in(longint first, longint last);
    int n = 0;
    for (longint k = first; k <= last; k++)
      n += stalled(k);
    return n;
  endfunction

  // A core reset zeroes the count, and TVALID stays low through it
  function automatic void stall_core_reset();
    stall_now = 0;
  endfunction

  // Note the two values that a read may return. A read transferred at the
  // edge that ends a clear may also return 0.
  function automatic void stall_read_taken(logic [11:0] addr);
    read_note_t n;
    n.stall = is_stall_addr(addr);
    n.edge_no = cfg_rise_edge;
    n.known = stall_known(cfg_rise_prev) && stall_known(cfg_rise_prev + 1);
    n.early = n.known ? stall_ref[cfg_rise_prev % STALL_HISTORY] : 0;
    n.late = n.known ? stall_ref[(cfg_rise_prev + 1) % STALL_HISTORY] : 0;
    n.zero_ok = stall_clear_at == cfg_rise_edge;
    read_notes.push_back(n);
  endfunction

  function automatic void stall_read_done(logic [1:0] resp, logic [31:0] data);
    read_note_t n;
    string or_zero = "";
    if (read_notes.size() == 0) return;
    n = read_notes.pop_front();
    if (!n.stall) return;
    stall_reads++;
    stall_read_data = data;
    stall_read_edge = n.edge_no;
    stall_read_early = n.early;
    stall_read_late = n.late;
    if (n.zero_ok) or_zero = " or 0";
    if (n.early != n.late) begin
      stall_reads_apart++;
      if (data == n.late[31:0]) stall_reads_late++;
    end
    if (resp != RESP_OKAY)
      fail($sformatf("STALL_COUNT read taken at core edge %0d gave response %b", n.edge_no, resp));
    else if (!n.known)
      fail($sformatf("STALL_COUNT read taken at core edge %0d before the reference has two edges",
                     n.edge_no));
    else if (data != n.early[31:0] && data != n.late[31:0] && !(n.zero_ok && data == 0))
      fail($sformatf("STALL_COUNT read taken at core edge %0d reads %0d, expected %0d or %0d%s",
                     n.edge_no, data, n.early, n.late, or_zero));
  endfunction

  // The clear discards the stall edges up to the next CFG_CLK rising edge
  function automatic void stall_write_taken(logic [11:0] addr, logic [3:0] strb);
    stall_write_open = is_stall_addr(addr);
    if (stall_write_open && (strb[0] || strb[1])) begin
      stall_clear_edge = cfg_rise_edge;
      stall_clear_at = cfg_rise_edge + 2;
    end
  endfunction

  function automatic void stall_write_done(logic [1:0] resp);
    if (stall_write_open && resp != RESP_OKAY)
      fail($sformatf("STALL_COUNT write gave response %b", resp));
    stall_write_open = 0;
  endfunction

  // Reference model

  typedef struct {
    int start;
    logic [7:0] lanes;
  } candidate_t;

  typedef struct {
    int old_start;
    int old_n;
    int old_idx;
    bit old_on;
    int seq_gap;
    int new_start;
  } restart_t;

  candidate_t    run_candidates [$];
  bit       run_on = 0;
  int       run_seq0 = 0;
  int       exp_n = 0;
  int       exp_index = 0;
  bit       seq_from_zero = 1;
  bit       restart_ok = 0;
  bit       flush_ok = 0;
  bit       run_flushed = 0;
  logic [7:0] lanes_ok [$];
  restart_t restarts [$];
  int       restart_mark = 0;
  int       steps_model = 0;
  bit       steps_known = 1;
  int       parity_base = 0;
  int       plane_rows [64];
  int       plane_rows_id [64];
  int       rows_checked = 0;
  int       flushed_rows = 0;
  int       stale_rows = 0;

  // Backlog measurement points
  int       meas_plane0 = -1;
  int       meas_plane1 = -1;
  longint   meas_cycle0 = -1;
  longint   meas_cycle1 = -1;
  int       meas_step0;
  int       meas_step1;

  function automatic logic [2:0] flags_for(int n);
    return {n >= 15, n >= 7, n >= 3};
  endfunction

  // Compare the received row with one candidate run
  function automatic bit row_matches(candidate_t c, int n, int r, output string why);
    int j = 0;
    word_t want;
    why = "";
    for (int k = 0; k < 8; k++) begin
      if (c.lanes[k]) begin
        want = expected_word(c.start, c.start + n, r, k);
        for (int b = 0; b < 3; b++)
          if (row_beats[3 * j + b] !== want[256 * b +: 256]) begin
            for (int i = 0; i < 64; i++)
              if ({row_beats[3 * j + 2], row_beats[3 * j + 1], row_beats[3 * j]}[12 * i +: 12] !== want[12 * i +: 12]) begin
                why = $sformatf("lane %0d pixel %0d counts %03h, expected %03h (plane %0d, restart plane %0d)",
                                k, i, {row_beats[3 * j + 2], row_beats[3 * j + 1], row_beats[3 * j]}[12 * i +: 12],
                                want[12 * i +: 12], c.start + n, c.start);
                break;
              end
            return 0;
          end
        j++;
      end
    end
    return 1;
  endfunction

  task automatic process_row();
    int r;
    logic [2:0] flags;
    int seq_low;
    int lane_total;
    int exp_r;
    bit cont;
    bit cont_flush;
    string why;
    string why_new;
    r = row_user[7:0];
    flags = row_user[10:8];
    seq_low = row_user[15:11];
    lane_total = row_nbeats / 3;
    if (row_nbeats % 3 != 0) begin
      fail($sformatf("row %0d has %0d beats, not three per lane", r, row_nbeats));
      return;
    end

    // Continue the current run
    cont = 0;
    cont_flush = 0;
    exp_r = -1;
    if (run_on) begin
      exp_r = out_row_phase(exp_n % 16) + 16 * exp_index;
      if (r == exp_r && seq_low == (run_seq0 + exp_n) % 32 && lane_total == lane_count(run_candidates[0].lanes)) begin
        cont = flags == flags_for(exp_n);
        cont_flush = flush_ok && flags == 0 && (flags_for(exp_n) != 0 || run_flushed);
      end
    end

    if (cont && check_run(r, why)) begin
      advance_run();
      return;
    end
    if (restart_ok && r == 0 && flags == 0 && try_new_run(seq_low, lane_total, why_new)) return;

    // Take a flags-0 row after a flush as flushed. Below n = 3 its flags are
    // those of a normal row, so it is taken only when its counts differ and
    // only in the run that the flush cut.
    if (cont_flush) begin
      if (flags_for(exp_n) != 0) flushed_rows++;
      else stale_rows++;
      advance_run();
      return;
    end
    if (cont)
      fail($sformatf("row %0d of run from plane %0d, n %0d: %s", r, run_candidates[0].start, exp_n, why));
    else if (restart_ok && r == 0 && flags == 0)
      fail($sformatf("row 0 seq %0d with %0d lanes fits no restart: %s", seq_low, lane_total, why_new));
    else if (run_on)
      fail($sformatf("unexpected row %0d flags %b seq %0d lanes %0d; expected row %0d flags %b seq %0d lanes %0d",
                     r, flags, seq_low, lane_total, exp_r, flags_for(exp_n), (run_seq0 + exp_n) % 32,
                     lane_count(run_candidates[0].lanes)));
    else
      fail($sformatf("unexpected row %0d flags %b seq %0d lanes %0d with no window run",
                     r, flags, seq_low, lane_total));
  endtask

  function automatic bit check_run(int r, output string why);
    candidate_t keep [$];
    string w;
    why = "";
    foreach (run_candidates[i]) begin
      if (row_matches(run_candidates[i], exp_n, r, w)) keep.push_back(run_candidates[i]);
      else if (why == "") why = w;
    end
    if (keep.size() == 0) return 0;
    if (keep.size() < run_candidates.size()) begin
      run_candidates = keep;
      if (run_candidates.size() == 1) restarts[$].new_start = run_candidates[0].start;
    end
    return 1;
  endfunction

  function automatic void advance_run();
    int p;
    p = run_candidates[0].start + exp_n;
    rows_checked++;
    if (plane_rows_id[p % 64] != p) begin
      plane_rows_id[p % 64] = p;
      plane_rows[p % 64] = 0;
    end
    plane_rows[p % 64]++;
    if (exp_index == 0 && p == meas_plane0) begin
      meas_cycle0 = row_first_cycle;
      meas_step0 = exp_n * 256 + out_row_phase(exp_n % 16);
    end
    if (exp_index == 0 && p == meas_plane1) begin
      meas_cycle1 = row_first_cycle;
      meas_step1 = exp_n * 256 + out_row_phase(exp_n % 16);
    end
    exp_index++;
    if (exp_index == 16) begin
      exp_index = 0;
      exp_n++;
      steps_model += 256;
    end
  endfunction

  function automatic bit try_new_run(int seq_low, int lane_total, output string why);
    candidate_t found [$];
    candidate_t c;
    int lo;
    int hi;
    int seq_full;
    int seq_gap;
    string w;
    why = "no candidate plane";
    hi = newest_plane();
    lo = hi - 3;
    if (run_on && lo <= run_candidates[0].start) lo = run_candidates[0].start + 1;
    if (lo < 0) lo = 0;

    // Check the plane sequence number. It starts from zero after a core reset,
    // and otherwise follows the last plane or skips one that left no row.
    if (seq_from_zero) begin
      seq_full = 0;
      seq_gap = 0;
      if (seq_low != 0) begin
        why = $sformatf("first plane after a core reset has sequence number %0d", seq_low);
        return 0;
      end
    end else begin
      seq_full = run_seq0 + exp_n + (exp_index == 0 ? 0 : 1);
      seq_gap = (seq_low - seq_full % 32 + 32) % 32;
      if (seq_gap > (exp_index == 0 ? 1 : 0)) begin
        why = $sformatf("sequence number %0d after run at %0d", seq_low, seq_full % 32);
        return 0;
      end
      seq_full += seq_gap;
    end

    foreach (lanes_ok[i]) begin
      if (lane_count(lanes_ok[i]) != lane_total) continue;
      for (int p = lo; p <= hi; p++) begin
        bit sent = 1;
        for (int k = 0; k < 8; k++)
          if (lanes_ok[i][k] && !plane_started(k, p)) sent = 0;
        if (!sent) continue;
        c.start = p;
        c.lanes = lanes_ok[i];
        if (row_matches(c, 0, 0, w)) found.push_back(c);
        else why = w;
      end
    end
    if (found.size() == 0) return 0;

    restarts.push_back('{old_start: run_on ? run_candidates[0].start : -1, old_n: exp_n,
                         old_idx: exp_index, old_on: run_on, seq_gap: seq_gap,
                         new_start: found.size() == 1 ? found[0].start : -1});
    if (run_on && (exp_index != 0 || seq_gap != 0)) steps_known = 0;
    run_candidates = found;
    run_on = 1;
    run_flushed = 0;
    run_seq0 = seq_full;
    seq_from_zero = 0;
    exp_n = 0;
    exp_index = 0;
    advance_run();
    return 1;
  endfunction

  function automatic void steps_uncertain();
    steps_known = 0;
  endfunction

  int rows_cut = 0;

  task automatic model_core_reset();
    if (row_nbeats > 0) rows_cut++;
    run_on = 0;
    run_candidates.delete();
    seq_from_zero = 1;
    rows_seen = 0;
    row_nbeats = 0;
    steps_model = 0;
    steps_known = 1;
    parity_base = parity_sent;
  endtask

  // Restart windows
  // A restart is accepted only while a window is open, and judged when it closes.
  task automatic open_restarts(logic [7:0] lanes, logic [7:0] lanes_alt = 8'h00);
    lanes_ok.delete();
    lanes_ok.push_back(lanes);
    if (lanes_alt != 0) lanes_ok.push_back(lanes_alt);
    restart_mark = restarts.size();
    restart_ok = 1;
  endtask

  task automatic close_restarts();
    restart_ok = 0;
    flush_ok = 0;
  endtask

  // Judge the restarts of the last window
  localparam int END_ANY = 0;
  localparam int END_WHOLE = 1;
  localparam int END_BOUNDARY = 2;

  task automatic expect_restarts(string what, int lo, int hi, int count_min = 1, int count_max = 1,
                                 int end_mode = END_ANY);
    int n;
    restart_t x;
    n = restarts.size() - restart_mark;
    if (n < count_min || n > count_max) begin
      fail($sformatf("%s: %0d window restarts, expected %0d to %0d", what, n, count_min, count_max));
      return;
    end
    if (n == 0) return;
    x = restarts[$];
    if (run_candidates.size() != 1)
      fail($sformatf("%s: restart plane not resolved (%0d candidates)", what, run_candidates.size()));
    else judge_restart(what, x, lo, hi, end_mode);
    note($sformatf("%s: windows restarted at plane %0d", what, x.new_start));
  endtask

  function automatic void judge_restart(string what, restart_t x, int lo, int hi, int end_mode);
    if (x.new_start < lo || x.new_start > hi)
      fail($sformatf("%s: windows restarted at plane %0d, expected %0d to %0d", what, x.new_start, lo, hi));
    if (end_mode != END_ANY && !(x.old_on && x.old_idx == 0 && x.seq_gap == 0))
      fail($sformatf("%s: run from plane %0d ended at plane %0d row index %0d, sequence gap %0d",
                     what, x.old_start, x.old_start + x.old_n, x.old_idx, x.seq_gap));
    else if (end_mode == END_BOUNDARY && x.old_start + x.old_n != x.new_start)
      fail($sformatf("%s: run from plane %0d ended before plane %0d, not before plane %0d",
                     what, x.old_start, x.old_start + x.old_n, x.new_start));
  endfunction

  function automatic int run_start();
    return run_on ? run_candidates[0].start : -1;
  endfunction

  // Every plane sent up to last_plane has left whole
  task automatic expect_drained(string what, int last_plane);
    if (!run_on || exp_index != 0 || run_candidates[0].start + exp_n != last_plane + 1)
      fail($sformatf("%s: output ended at plane %0d row index %0d, expected plane %0d whole",
                     what, run_on ? run_candidates[0].start + exp_n : -1, exp_index, last_plane));
  endtask

  // CFG_CLK checks
  // The divider clear follows the core reset synchronizer through two more
  // flops, so CFG_CLK toggles on the first two core edges of a core reset and
  // rises again on the fifth core edge after the reset ends. In test mode
  // CFG_CLK is scan_clk itself, in reset or not.
  real cfg_edge_t = 0.0;
  int  cfg_toggles_in_reset = 0;
  bit  cfg_running_at_reset = 0;
  bit  cfg_restart_due = 0;

  always @(cfg_clk_out) begin
    real phase;
    if (bench_live && test_mode && (cfg_clk_out === 1'b0 || cfg_clk_out === 1'b1)) begin
      phase = now() - cfg_edge_t;
      if (cfg_clk_out !== clock || phase < 0.99 * core_half_ps / 1000.0)
        fail($sformatf("cfg_clk_out does not follow scan_clk (%s phase of %0.3f ns)",
                       cfg_clk_out ? "low" : "high", phase));
    end else if (bench_live && (cfg_clk_out === 1'b0 || cfg_clk_out === 1'b1)) begin
      phase = now() - cfg_edge_t;
      if (phase < 0.99 * core_period_ps / 1000.0)
        fail($sformatf("cfg_clk_out %s phase of %0.3f ns", cfg_clk_out ? "low" : "high", phase));
      if (!core_rst_n) begin
        if (core_rst_edges <= 2) cfg_toggles_in_reset++;
        else if (cfg_clk_out === 1'b1) fail("cfg_clk_out rose late in core reset");
      end else if (cfg_restart_due && cfg_clk_out === 1'b1) begin
        if (core_out_cycles != 5)
          fail($sformatf("cfg_clk_out rose on core edge %0d after the core reset, expected 5", core_out_cycles));
        cfg_restart_due = 0;
      end
    end
    cfg_edge_t = now();
    cycles_since_cfg_edge = 0;
  end

  function automatic void check_cfg_clock();
    if (!bench_live) return;
    if (test_mode) begin
      if (cycles_since_cfg_edge > 2) fail("cfg_clk_out stopped in test mode");
      return;
    end
    if (!core_rst_n && core_rst_edges >= 3 && cfg_clk_out !== 1'b0)
      fail("cfg_clk_out not stopped low in core reset");
    if (!core_rst_n && core_rst_edges == 3 && cfg_running_at_reset && cfg_toggles_in_reset != 2)
      fail($sformatf("cfg_clk_out toggled %0d times on the first two core edges of a core reset",
                     cfg_toggles_in_reset));
    if (core_rst_n && cfg_restart_due && core_out_cycles >= 6) begin
      fail("cfg_clk_out not running again five core edges after the core reset");
      cfg_restart_due = 0;
    end
    if (core_rst_n && core_out_cycles > 16 && cycles_since_cfg_edge > 2)
      fail("cfg_clk_out stopped outside core reset");
  endfunction

  // Resets

  task automatic assert_resets(bit core, bit cfg, bit srx);
    if (core) begin
      cfg_running_at_reset = core_rst_n && core_out_cycles > 16;
      cfg_toggles_in_reset = 0;
      core_rst_n = 1'b0;
      model_core_reset();
      stall_core_reset();
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      axi_forget();
    end
    if (srx) srx_rst_n = 1'b0;
  endtask

  task automatic release_resets();
    cfg_restart_due = !core_rst_n;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    srx_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    assert_resets(1, 1, 1);
    wait_until(clear_of_edges(test_origin + (test_mode ? 30 * core_period_ps / 1000.0 : 31.3)));
    srx_rst_n = 1'b1;
    wait_until(clear_of_edges(now() + 1.1));
    cfg_rst_n = 1'b1;
    wait_until(clear_of_edges(now() + 1.2));
    cfg_restart_due = 1;
    core_rst_n = 1'b1;
    bench_live = 1;
    repeat (20) wait_core_edge();
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
  endtask

  // Register checks against the model

  task automatic expect_err(logic [31:0] want, logic [31:0] care, string what);
    expect_reg(REG_ERR, want, care, {"ERR ", what});
  endtask

  task automatic clear_err();
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    expect_reg(REG_ERR, 32'h0, '1, "ERR after clear");
  endtask

  // ROW_COUNT at any time lies between the rows seen before and after the read
  task automatic expect_row_count(string what);
    logic [31:0] data;
    int lo;
    lo = rows_seen;
    if (core_cycle - last_tlast_cycle < 12 && lo > 0) lo--;
    reg_read(REG_ROWS, data);
    if (int'(data) < lo || int'(data) > rows_seen)
      fail($sformatf("ROW_COUNT %s reads %0d, rows seen %0d to %0d", what, data, lo, rows_seen));
  endtask

  // Check the counters at a quiet point
  task automatic expect_counts(string what);
    logic [31:0] data;
    expect_reg(REG_ROWS, rows_seen, '1, {"ROW_COUNT ", what});
    reg_read(REG_STEPS, data);
    if (steps_known && int'(data) != steps_model)
      fail($sformatf("STEP_COUNT %s reads %0d, expected %0d", what, data, steps_model));
    steps_model = data;
    steps_known = 1;
  endtask

  task automatic expect_parity(string what);
    expect_reg(REG_PARITY, parity_sent - parity_base, '1, {"PARITY_COUNT ", what});
  endtask

  task automatic clear_parity(logic [31:0] value);
    reg_write(REG_PARITY, value);
    parity_base = parity_sent;
    expect_parity("after a clear");
  endtask

  function automatic void parity_errors(logic [7:0] lanes, int first, int last);
    for (int k = 0; k < 8; k++)
      if (lanes[k]) begin
        parity_from[k] = first;
        parity_to[k] = last;
      end
  endfunction

  task automatic expect_status(bit run, bit aligning, bit full, logic [7:0] lanes, string what);
    expect_reg(REG_STATUS, {16'h0, lanes, 5'h0, full, aligning, run}, '1, {"STATUS ", what});
  endtask

  task automatic wait_quiet(int cycles = 300);
    while (core_cycle - last_beat_cycle < cycles || m_axis_tvalid === 1'b1) wait_core_edge();
  endtask

  // Start the sensor with RUN set, so the windows restart at plane p
  task automatic begin_traffic(int p, logic [7:0] lanes = 8'hFF);
    if (lanes != 8'hFF) reg_write(REG_ROI, lanes);
    reg_write(REG_CTRL, 32'h1);
    open_restarts(lanes);
    start_traffic(p);
    wait_pos(p + 1, 60);
    close_restarts();
    expect_restarts("first run", p, p);
  endtask

  task automatic end_traffic(int last_plane);
    stop_traffic_at(last_plane + 1);
    while (lane_send[0] || lane_send[1] || lane_send[2] || lane_send[3] ||
           lane_send[4] || lane_send[5] || lane_send[6] || lane_send[7]) wait_core_edge();
    wait_quiet();
  endtask

  task automatic finish_traffic(int last_plane, string what);
    end_traffic(last_plane);
    expect_drained(what, last_plane);
  endtask

  // Tests

  // Workload run

  task automatic test_workload();
    int peak_planes;
    int backlog_planes;
    int p0;
    int pb;
    int steady;
    int last;
    int lost;
    int steps;
    int x100;
    real steady_from;
    real steady_to;
    peak_planes = 24;
    backlog_planes = 19;
    p0 = 0;
    pb = p0 + peak_planes;
    steady = p0 + 17;
    last = pb + backlog_planes - 1;
    bring_up();

    note("peak rate, TREADY high");
    begin_traffic(p0);
    wait_pos(p0 + 4, 0);
    expect_status(1, 0, 0, 8'hFF, "before the windows are full");
    expect_err(32'h0, '1, "at the peak rate");

    note("peak rate, TREADY random");
    tready_pct = 90;
    fast_ps = 2 * core_period_ps - 4;
    fast_from = pb;
    meas_plane0 = pb + 1;
    meas_plane1 = pb + 18;
    wait_pos(p0 + 15, 128);
    tready_pct = 100;

    // Keep whole planes of steady traffic for the power figures. The peak
    // phase must also outlast the backlog, because the clock's usual period
    // over the whole run is the one that power is judged at.
    note("peak rate, windows full, TREADY high");
    wait_pos(pb, 0);
    steady_from = plane_start_time(0, steady);
    steady_to = plane_start_time(0, pb - 1);

    note($sformatf("backlog, one row every %0d ps", fast_ps));
    finish_traffic(last, "workload");

    // Report the figures
    lost = 0;
    for (int p = p0; p < pb; p++)
      if (plane_rows_id[p % 64] != p || plane_rows[p % 64] != 16) lost += 256;
    $display("FIGURE peak_rows_lost %0d", lost);
    $display("FIGURE steady_from_ns %0.3f", steady_from);
    $display("FIGURE steady_to_ns %0.3f", steady_to);
    if (lost != 0) fail($sformatf("%0d rows lost or miscounted at the peak rate", lost));
    if (meas_cycle0 < 0 || meas_cycle1 < 0) begin
      fail("backlog measurement missing");
    end else begin
      steps = meas_step1 - meas_step0;
      x100 = int'((100 * (meas_cycle1 - meas_cycle0) + steps / 2) / steps);
      note($sformatf("backlog: %0d steps in %0d core cycles", steps, meas_cycle1 - meas_cycle0));
      $display("FIGURE row_step_cycles_x100 %0d", x100);
      if (x100 > 200) fail($sformatf("row step every %0d.%02d cycles under backlog", x100 / 100, x100 % 100));
    end
    expect_counts("after workload");
    expect_status(1, 0, 1, 8'hFF, "after workload");
    expect_err(32'h0, '1, "after workload");
    expect_parity("after workload");
  endtask

  // Register map, AXI4-Lite protocol and the colliding requests

  task automatic present_write(logic [11:0] addr, logic [31:0] data, bit aw, bit w);
    drive_point();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = aw;
    s_axil_wvalid = w;
  endtask

  task automatic withdraw();
    drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic expect_no_accept(int aw0, int ar0, string what);
    repeat (8) wait_cfg_edge();
    if (aw_count != aw0 || ar_count != ar0)
      fail($sformatf("%s accepted", what));
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                              logic [11:0] check_addr, logic [31:0] want, string what);
    reg_write(addr, data, strb);
    expect_reg(check_addr, want, '1, what);
  endtask

  // One channel of a CTRL write waits alone, then the other joins
  task automatic split_write(logic [31:0] data, bit address_first);
    int aw0 = aw_count;
    present_write(REG_CTRL, data, address_first, !address_first);
    expect_no_accept(aw0, ar_count, address_first ? "write address without data" : "write data without address");
    drive_point();
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (aw_count == aw0) wait_cfg_edge();
    withdraw();
    while (b_count != aw_count) wait_cfg_edge();
    expect_reg(REG_CTRL, data, '1, "CTRL after a split write");
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int aw0, ar0, b0, r0;
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'h820, 12'hFFC};
    logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_STEPS, REG_ROWS, 12'h024, 12'h804, 12'hFFC};
    bring_up();

    note("reset values");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL");
    expect_reg(REG_ROI, 32'hFF, '1, "ROI_LANES");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS");
    expect_reg(REG_ERR, 32'h0, '1, "ERR");
    expect_reg(REG_PARITY, 32'h0, '1, "PARITY_COUNT");
    expect_reg(REG_STEPS, 32'h0, '1, "STEP_COUNT");
    expect_reg(REG_ROWS, 32'h0, '1, "ROW_COUNT");
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT");

    note("unmapped reads and low address bits");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, RESP_SLVERR);
      if (data != 0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[i], data));
    end
    expect_reg(12'h003, ID_VALUE, '1, "ID at 003");
    expect_reg(12'h00A, 32'hFF, '1, "ROI_LANES at 00A");
    expect_reg(12'h023, 32'h0, '1, "STALL_COUNT at 023");

    note("writes and byte enables");
    write_expect(REG_CTRL, 32'hFFFF_FFFE, 4'hF, REG_CTRL, 32'h0, "CTRL after an even value");
    write_expect(REG_CTRL, 32'h1, 4'h0, REG_CTRL, 32'h0, "CTRL after an empty strobe");
    write_expect(REG_CTRL, 32'h1, 4'hE, REG_CTRL, 32'h0, "CTRL after the upper bytes");
    write_expect(REG_CTRL, 32'hFFFF_FFFF, 4'h1, REG_CTRL, 32'h1, "CTRL after byte 0");
    write_expect(12'h006, 32'h0, 4'hF, REG_CTRL, 32'h0, "CTRL written at 006");
    write_expect(REG_ROI, 32'h0, 4'hE, REG_ROI, 32'hFF, "ROI_LANES after the upper bytes");
    write_expect(REG_ROI, 32'hFFFF_FF5A, 4'h1, REG_ROI, 32'h5A, "ROI_LANES after byte 0");
    write_expect(12'h00B, 32'h0000_00A5, 4'hF, REG_ROI, 32'hA5, "ROI_LANES written at 00B");
    write_expect(REG_ROI, 32'hFFFF_FFFF, 4'hF, REG_ROI, 32'hFF, "ROI_LANES all ones");

    note("writes to read-only and unmapped addresses");
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after write");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after write");
    expect_reg(REG_STEPS, 32'h0, '1, "STEP_COUNT after write");
    expect_reg(REG_ROWS, 32'h0, '1, "ROW_COUNT after write");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after stray writes");
    expect_reg(REG_ROI, 32'hFF, '1, "ROI_LANES after stray writes");
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    reg_write(REG_PARITY, 32'h1234_5678);
    reg_write(REG_STALLS, 32'hFFFF_FFFF);
    reg_write(REG_STALLS, 32'hFFFF_FFFF, 4'h0);
    reg_write(12'h022, 32'h0, 4'h2);
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after writes");

    note("address without data, then data without address");
    split_write(32'h1, 1);
    split_write(32'h0, 0);

    note("write and read of one register in one cycle");
    aw0 = aw_count;
    ar0 = ar_count;
    r0 = r_count;
    present_write(REG_ROI, 32'h3C, 1, 1);
    s_axil_araddr = REG_ROI;
    s_axil_arvalid = 1'b1;
    while (aw_count == aw0 || ar_count == ar0) wait_cfg_edge();
    withdraw();
    if (aw_edge != ar_edge) fail("write and read not accepted in the same cycle");
    while (r_count == r0 || b_count != aw_count) wait_cfg_edge();
    if (r_data_last != 32'hFF) fail($sformatf("read beside a write returned %08h, expected the old FF", r_data_last));
    expect_reg(REG_ROI, 32'h3C, '1, "ROI_LANES after the write");
    reg_write(REG_ROI, 32'hFF);

    note("one write and one read outstanding");
    drive_point();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    b0 = b_count;
    aw0 = aw_count;
    present_write(REG_CTRL, 32'h1, 1, 1);
    while (aw_count == aw0) wait_cfg_edge();
    withdraw();
    aw0 = aw_count;
    ar0 = ar_count;
    present_write(REG_ROI, 32'h0F, 1, 1);
    expect_no_accept(aw0, ar0, "second write while a response waits");
    drive_point();
    s_axil_araddr = REG_CTRL;
    s_axil_arvalid = 1'b1;
    repeat (8) begin
      wait_cfg_edge();
      if (ar_count != ar0) break;
    end
    if (ar_count == ar0) fail("read not accepted while a write response waits");
    drive_point();
    s_axil_arvalid = 1'b0;
    ar0 = ar_count;
    r0 = r_count;
    drive_point();
    s_axil_araddr = REG_ROI;
    s_axil_arvalid = 1'b1;
    expect_no_accept(aw0, ar0, "second read while read data wait");
    drive_point();
    s_axil_rready = 1'b1;
    while (r_count == r0) wait_cfg_edge();
    if (r_data_last != 32'h1) fail($sformatf("CTRL read %08h while the write response waited", r_data_last));
    while (ar_count == ar0) wait_cfg_edge();
    drive_point();
    s_axil_arvalid = 1'b0;
    while (r_count != r0 + 2) wait_cfg_edge();
    if (r_data_last != 32'hFF) fail($sformatf("ROI_LANES read %08h before the second write", r_data_last));
    drive_point();
    s_axil_bready = 1'b1;
    while (aw_count == aw0) wait_cfg_edge();
    withdraw();
    while (b_count != b0 + 2) wait_cfg_edge();
    expect_reg(REG_ROI, 32'h0F, '1, "ROI_LANES after the held write");
    reg_write(REG_ROI, 32'hFF);
    reg_write(REG_CTRL, 32'h0);

    note("traffic with RUN clear");
    parity_errors(8'hFF, 0, 2);
    start_traffic(0);
    wait_pos(2, 128);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS with RUN clear");
    expect_parity("with RUN clear");
    expect_counts("with RUN clear");

    note("RUN set mid-plane");
    wait_pos(3, 100);
    open_restarts(8'hFF);
    reg_write(REG_CTRL, 32'h1);
    wait_pos(5, 60);
    close_restarts();
    expect_restarts("RUN set", 4, 4);
    expect_status(1, 0, 0, 8'hFF, "in RUN");

    note("error bits and byte enables");
    short_plane[2] = 6;
    short_len[2] = 250;
    long_plane[5] = 8;
    open_restarts(8'hFF);
    wait_pos(9, 100);
    close_restarts();
    expect_restarts("short and long planes", 9, 9, 2, 2, END_BOUNDARY);
    steps_model -= 256 - short_len[2];
    expect_err(ERR_ALIGN | 32'h2400, '1, "after short and long planes");
    reg_write(REG_ERR, 32'hFFFF_FFFF, 4'b0100);
    expect_err(32'h2400, '1, "after clearing byte 2");
    reg_write(REG_ERR, 32'h0000_0400);
    expect_err(32'h2000, '1, "after clearing LENGTH 2");
    reg_write(REG_ERR, 32'h0000_2000, 4'b0001);
    expect_err(32'h2000, '1, "after a write of the wrong byte");
    reg_write(REG_ERR, 32'h0000_2000, 4'b0010);
    expect_err(32'h0, '1, "after clearing LENGTH 5");

    note("PARITY_COUNT clear and count");
    clear_parity(32'h0);
    parity_errors(8'h18, 10, 11);
    wait_pos(11, 128);
    expect_parity("after errors in lanes 3 and 4");
    reg_write(REG_PARITY, 32'hFFFF_FFFF, 4'b1100);
    expect_parity("after a write of bytes 2 and 3");
    reg_write(REG_PARITY, 32'hFFFF_FFFF, 4'b0000);
    expect_parity("after a write with no byte enabled");
    reg_write(REG_PARITY, 32'hFFFF_FFFF, 4'b0010);
    parity_base = parity_sent;
    expect_parity("after a write of byte 1");
    clear_parity(32'hFFFF_FFFF);

    finish_traffic(11, "regs");
    expect_counts("after traffic");
    expect_status(1, 0, 0, 8'hFF, "after traffic");
    expect_err(32'h0, '1, "after traffic");

    note("PARITY_COUNT saturates: every row of every lane in error for 33 planes");
    reg_write(REG_CTRL, 32'h0);
    parity_every = 1;
    parity_errors(8'hFF, 12, 45);
    start_traffic(12);
    end_traffic(44);
    if (parity_sent - parity_base <= 32'hFFFF) fail("too few parity errors sent to saturate");
    expect_reg(REG_PARITY, 32'h0000_FFFF, '1, "PARITY_COUNT saturated");
    clear_parity(32'h0);
  endtask

  // ROI_LANES and RUN changes

  task automatic roi_change(logic [7:0] lanes, int at_plane, int lo, int hi, int end_mode, string what);
    note(what);
    wait_pos(at_plane, 128);
    open_restarts(lanes);
    reg_write(REG_ROI, lanes);
    wait_pos(hi + 1, 60);
    close_restarts();
    expect_restarts(what, lo, hi, 1, 1, end_mode);
    expect_row_count(what);
  endtask

  // Write ROI_LANES at a series of offsets from the arrival of a plane start
  // in the last lane. A change written up to TAKE_NOW_NS after the start's
  // rising edge is taken at that plane, one written TAKE_NEXT_NS or more after
  // it at the next plane, and one in between at either.
  localparam real TAKE_NOW_NS = 3.0;
  localparam real TAKE_NEXT_NS = 9.0;

  int  sweep_writes = 8;
  real sweep_from = -8.0;
  real sweep_step = 3.0;

  task automatic roi_write_sweep(inout int p);
    real arrival;
    real offset;
    string what;
    roi_change(8'hFF, p, p + 1, p + 2, END_ANY, "every lane active for the write sweep");
    p = p + 4;
    for (int i = 0; i < sweep_writes; i++) begin
      arrival = last_start(8'hFF, p);
      open_restarts(8'h7F);
      wait_until(arrival + sweep_from + sweep_step * i - 4.0);
      reg_write(REG_ROI, 32'h7F);
      offset = aw_time - arrival;
      what = $sformatf("lane 7 dropped %0.2f ns after the last start of plane %0d", offset, p);
      wait_pos(p + 1, 60);
      close_restarts();
      expect_restarts(what, offset >= TAKE_NEXT_NS ? p + 1 : p, offset <= TAKE_NOW_NS ? p : p + 1,
                      1, 1, END_BOUNDARY);
      open_restarts(8'hFF);
      wait_pos(p + 1, 128);
      reg_write(REG_ROI, 32'hFF);
      wait_pos(p + 3, 200);
      close_restarts();
      expect_restarts("lane 7 added back", p + 2, p + 3);

      // Lanes 0 to 6 may overflow while they wait a plane for lane 7
      expect_err(32'h0, ~(ERR_OVERFLOW | ERR_LENGTH), "after lane 7 added back");
      reg_write(REG_ERR, 32'hFFFF_FFFF);
      p = p + 4;
    end
  endtask

  task automatic test_roi();
    int x;
    void'($value$plusargs("sweep_from=%f", sweep_from));
    void'($value$plusargs("sweep_step=%f", sweep_step));
    void'($value$plusargs("sweep_writes=%d", sweep_writes));
    bring_up();
    begin_traffic(0);
    gap_once[3] = 4;

    // Drop lane 3 in the plane with q = 8, so rows 255 and 0 of two runs fall on neighbouring steps
    roi_change(8'hF7, 8, 9, 9, END_BOUNDARY, "lane 3 dropped in the plane with q = 8");
    expect_err(32'h0, '1, "after lane 3 dropped");
    expect_status(1, 0, 0, 8'hF7, "with lane 3 dropped");

    roi_change(8'hFF, 10, 11, 11, END_BOUNDARY, "lane 3 added back four rows behind the others");
    expect_err(32'h0, '1, "after lane 3 added back");
    roi_change(8'h81, 12, 13, 13, END_BOUNDARY, "lanes 1 to 6 dropped");
    expect_err(32'h0, '1, "after lanes 1 to 6 dropped");
    roi_change(8'h7E, 14, 15, 16, END_ANY, "lanes 1 to 6 added back, lanes 0 and 7 dropped");
    expect_err(32'h0, ERR_LENGTH, "after lanes 1 to 6 added back");
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    roi_change(8'hFF, 17, 18, 19, END_ANY, "lanes 0 and 7 added back ahead of the others");
    expect_err(32'h0, ERR_LENGTH, "after lanes 0 and 7 added back");
    reg_write(REG_ERR, 32'hFFFF_FFFF);

    note("RUN cleared mid-plane");
    wait_pos(20, 128);
    reg_write(REG_CTRL, 32'h0);
    wait_pos(21, 200);
    expect_drained("RUN cleared", 20);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS with RUN cleared");

    note("RUN set mid-plane");
    wait_pos(22, 100);
    open_restarts(8'hFF);
    reg_write(REG_CTRL, 32'h1);
    wait_pos(24, 60);
    close_restarts();
    expect_restarts("RUN set", 23, 23, 1, 1, END_WHOLE);

    note("ROI_LANES cleared mid-plane");
    wait_pos(24, 128);
    reg_write(REG_ROI, 32'h0);
    wait_pos(25, 200);
    expect_drained("ROI_LANES cleared", 24);
    expect_status(1, 0, 0, 8'h00, "with no lane");

    roi_change(8'h5A, 26, 27, 27, END_WHOLE, "ROI_LANES set from zero");

    note("ROI_LANES and RUN written and written back within a plane");
    wait_pos(28, 40);
    open_restarts(8'h5A);
    reg_write(REG_ROI, 32'h0F);
    reg_write(REG_ROI, 32'h5A);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_pos(30, 60);
    close_restarts();
    expect_restarts("values written back", 0, 0, 0, 0);

    x = 30;
    roi_write_sweep(x);
    finish_traffic(x - 1, "roi");
    expect_counts("after ROI changes");
    expect_status(1, 0, 0, 8'hFF, "after ROI changes");
    expect_err(32'h0, '1, "after ROI changes");
  endtask

  // Silent lanes

  function automatic real last_start(logic [7:0] lanes, int p);
    real t = 0.0;
    for (int k = 0; k < 8; k++)
      if (lanes[k] && plane_start_time(k, p) > t) t = plane_start_time(k, p);
    return t;
  endfunction

  function automatic int first_plane_after(int k, real t);
    int p = lane_plane[k] - 40;
    if (p < 0) p = 0;
    while (plane_start_time(k, p) < t) p++;
    return p;
  endfunction

  task automatic test_silent();
    real t_silent;
    real t_take;
    int q;
    int lo;
    int hi;
    bring_up();
    begin_traffic(0);

    note("lanes 4 to 7 fall silent, ROI_LANES set to lanes 0 to 3");
    for (int k = 4; k < 8; k++) begin
      mute_from[k] = 2;
      mute_to[k] = 1 << 30;
    end
    wait_pos(2, 100);
    t_silent = last_start(8'hF0, 2);
    open_restarts(8'h0F);
    reg_write(REG_ROI, 32'h0F);
    t_take = t_silent + SILENT_WAIT_CYCLES * core_period_ps / 1000.0;
    wait_until(t_take + 1200.0);
    close_restarts();
    lo = first_plane_after(0, t_take);
    hi = first_plane_after(0, t_take + 150.0);
    expect_restarts("ROI_LANES taken after the silent wait", lo, hi);
    expect_err(32'h0002_000F, ERR_OVERFLOW | ERR_LENGTH | ERR_SKEW, "after silent lanes");
    clear_err();
    expect_status(1, 0, 0, 8'h0F, "with lanes 0 to 3");

    note("lanes 4 to 7 back and active");
    q = lane_plane[0] + 1;
    for (int k = 4; k < 8; k++) mute_to[k] = q;
    roi_change(8'hFF, q, q + 1, q + 2, END_ANY, "ROI_LANES set to every lane");
    reg_write(REG_ERR, 32'hFFFF_FFFF);

    note("lanes 4 to 7 fall silent, RUN cleared");
    q = lane_plane[0] + 1;
    for (int k = 4; k < 8; k++) begin
      mute_from[k] = q;
      mute_to[k] = 1 << 30;
    end
    wait_pos(q, 100);
    t_silent = last_start(8'hF0, q);
    reg_write(REG_CTRL, 32'h0);
    wait_until(t_silent + (SILENT_WAIT_CYCLES - 400) * core_period_ps / 1000.0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "RUN before the silent wait ends");
    wait_until(t_silent + SILENT_WAIT_CYCLES * core_period_ps / 1000.0 + 300.0);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after the silent wait");
    expect_drained("RUN cleared while lanes are silent", q - 1);
    expect_err(32'h0002_000F, ERR_OVERFLOW | ERR_LENGTH | ERR_SKEW, "after silent lanes");
    clear_err();

    note("RUN set while lanes 4 to 7 are silent: aligning");
    reg_write(REG_CTRL, 32'h1);
    q = lane_plane[0] + 1;
    wait_pos(q, 128);
    expect_status(1, 1, 0, 8'hFF, "while aligning");
    roi_change(8'h0F, q, q + 1, q + 1, END_WHOLE, "ROI_LANES set to lanes 0 to 3 while aligning");
    expect_err(32'h0000_000F, ERR_OVERFLOW | ERR_LENGTH, "after aligning with silent lanes");
    clear_err();

    note("ROI_LANES cleared, then set to lanes 0 and 1");
    wait_pos(q + 2, 128);
    reg_write(REG_ROI, 32'h0);
    wait_pos(q + 3, 100);
    expect_drained("ROI_LANES cleared", q + 2);
    expect_status(1, 0, 0, 8'h00, "with no lane");
    roi_change(8'h03, q + 3, q + 4, q + 4, END_WHOLE, "ROI_LANES set from zero");
    finish_traffic(q + 5, "silent");
    expect_counts("after silent lanes");
    expect_err(32'h0, '1, "after silent lanes");
  endtask

  // TREADY stalls

  // Stall TREADY from a row of plane x and check the restart
  task automatic long_stall(int x, int row, real ns, int restart_plane, string what);
    note($sformatf("TREADY low for %0.0f ns from plane %0d row %0d", ns, x, row));
    wait_pos(x, row);
    stall_left = cycles_for_ns(ns);
    open_restarts(8'hFF);
    wait_pos(restart_plane + 1, 60);
    close_restarts();
    expect_restarts(what, restart_plane, restart_plane);
    steps_uncertain();
    expect_err(ERR_OVERFLOW, ERR_OVERFLOW | ERR_LENGTH, what);
    clear_err();
  endtask

  task automatic test_stall();
    int x;
    int tolerance_cycles;
    logic [31:0] err;
    for (int k = 0; k < 8; k++) srx_shift_ps[k] = (7 - k) * PEAK_PS / 8;
    bring_up();
    begin_traffic(0);

    tolerance_cycles = cycles_for_ns(TOLERANCE_STALL_NS);
    note($sformatf("TREADY low for %0d cycles at 16 points of the output order", tolerance_cycles));
    for (int i = 0; i < 16; i++) begin
      int q = (i + 2) % 16;

      // Stall the plane with q = 15 after row 209, so both row buffers are full at the next plane start
      arm_stall(i, q == 15 ? 24 : (i * 7) % 25, tolerance_cycles, q);
      while (stall_armed || stall_left != 0) wait_core_edge();
    end
    expect_err(32'h0, '1, "after stalls at the tolerance");

    // Move every lane's plane starts to FIFO entry 8
    x = lane_plane[0] + 1;
    wait_pos(x - 1, 128);
    for (int k = 0; k < 8; k++) begin
      cut_plane[k] = x;
      cut_len[k] = 232;
    end
    open_restarts(8'hFF);
    wait_pos(x + 1, 200);
    close_restarts();
    expect_restarts("planes of 232 rows", x + 1, x + 1);
    steps_uncertain();
    expect_err(ERR_LENGTH, '1, "after planes of 232 rows");
    clear_err();

    // Drain a backlog through a lost plane start, one lane at a time. Steps
    // then issue back to back, so the sequencer takes the lost flag from the
    // far end of the reported four entries.
    x = x + 2;
    for (int k = 0; k < 8; k++) begin
      string what = $sformatf("plane of 257 rows in lane %0d, TREADY low up to its end", k);
      note(what);
      long_plane[k] = x;
      wait_pos(x, 222 + 3 * k);
      stall_left = tolerance_cycles;
      open_restarts(8'hFF);
      wait_pos(x + 2, 60);
      close_restarts();
      expect_restarts(what, x + 1, x + 1, 1, 1, END_BOUNDARY);
      expect_err(32'h0000_0100 << k, '1, what);
      expect_row_count(what);
      clear_err();
      x = x + 2;
    end

    x = lane_plane[0] + 1;
    long_stall(x, 10, 280.0, x + 1, "rows lost early in a plane");
    long_stall(x + 2, 150, 330.0, x + 4, "plane start lost to a full FIFO");
    long_stall(x + 5, 236, 240.0, x + 7, "rows lost after a plane start");

    note("TREADY low for 46 ns at three points: a loss is always flagged");
    x = x + 8;
    for (int i = 0; i < 3; i++) begin
      int mark;
      wait_pos(x, 20);
      mark = restarts.size();
      open_restarts(8'hFF);
      arm_stall(5 * i + 2, (i * 9) % 25, cycles_for_ns(46.0));
      wait_pos(x + 2, 60);
      close_restarts();
      reg_read(REG_ERR, err);
      if ((restarts.size() != mark) != ((err & ERR_OVERFLOW) != 0))
        fail($sformatf("stall of 46 ns: %0d restarts with ERR %08h", restarts.size() - mark, err));
      if ((err & ~ERR_OVERFLOW & ~ERR_ALIGN & ~ERR_SKEW) != 0)
        fail($sformatf("stall of 46 ns: ERR %08h", err));
      if (err != 0) clear_err();
      steps_uncertain();
      x = x + 2;
    end

    note("TREADY low with the TLAST beat of a row presented");
    wait_pos(x, 200);
    stop_traffic_at(x + 1);
    arm_stall(15, 22, 400);
    while (stall_armed) wait_core_edge();
    repeat (4) wait_core_edge();
    reg_read(REG_ROWS, err);
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1)
      fail("TLAST beat not held through the stall");
    if (int'(err) != rows_seen)
      fail($sformatf("ROW_COUNT reads %0d with a TLAST beat held, expected %0d", err, rows_seen));
    while (stall_left != 0) wait_core_edge();
    finish_traffic(x, "stall");
    expect_counts("after stalls");
  endtask

  // Lane skew

  task automatic lead_lanes(logic [7:0] leaders, int rows, int before_plane);
    wait_pos(before_plane - 1, 128);
    for (int k = 0; k < 8; k++)
      if (!leaders[k]) gap_once[k] += rows;
  endtask

  task automatic shift_lanes(logic [7:0] lanes, int ps);
    for (int k = 0; k < 8; k++)
      if (lanes[k]) srx_shift_ps[k] += ps;
  endtask

  task automatic test_skew();
    int x;
    real t4;
    for (int k = 0; k < 8; k++) srx_shift_ps[k] = (7 - k) * PEAK_PS / 8;
    bring_up();
    begin_traffic(0);
    x = 2;

    for (int i = 0; i < 3; i++) begin
      int l = (i == 0) ? 2 : (i == 1) ? 6 : 0;
      note($sformatf("lane %0d leads by 16 rows", l));
      lead_lanes(8'(1 << l), 16, x);
      shift_lanes(8'(1 << l), PEAK_PS / 8);
      lead_lanes(~8'(1 << l), 16, x + 2);
      shift_lanes(~8'(1 << l), PEAK_PS / 8);
      expect_err(32'h0, '1, $sformatf("with lane %0d ahead", l));
      x = x + 2;
    end
    for (int i = 0; i < 2; i++) begin
      int l = (i == 0) ? 5 : 7;
      note($sformatf("lane %0d lags by 16 rows", l));
      shift_lanes(~8'(1 << l), PEAK_PS / 8);
      lead_lanes(~8'(1 << l), 16, x);
      lead_lanes(8'(1 << l), 16, x + 2);
      shift_lanes(8'(1 << l), PEAK_PS / 8);
      expect_err(32'h0, '1, $sformatf("with lane %0d behind", l));
      x = x + 2;
    end
    wait_pos(x, 60);
    expect_err(32'h0, '1, "after skew at the tolerance");

    note("lane 3 leads by 40 rows");
    open_restarts(8'hFF);
    lead_lanes(8'h08, 40, x);
    lead_lanes(8'hF7, 40, x + 2);
    wait_pos(x + 4, 60);
    close_restarts();
    expect_restarts("lanes realigned after skew", x + 2, x + 3, 1, 6);
    steps_uncertain();
    expect_err(ERR_SKEW | 32'h08, ERR_SKEW | 32'h08 | ERR_LENGTH, "after skew beyond the tolerance");
    clear_err();
    x = x + 4;

    note("lane 4 leads by 10 rows, sensor reset ends between its plane start and the others'");
    lead_lanes(8'h10, 10, x);
    wait_pos(x, 100);
    t4 = plane_start_time(4, x + 1) + 4 * PEAK_PS / 1000.0;
    open_restarts(8'hFF);
    flush_ok = 1;
    run_flushed = 1;
    pulse_resets(t4 - 20.0, 0, 0, 1);
    expect_reg(REG_ROI, 32'hFF, '1, "ROI_LANES after sensor reset");
    wait_pos(x + 3, 60);
    close_restarts();
    expect_restarts("realigned on a common plane", x + 2, x + 2);
    steps_uncertain();
    expect_err(32'h0, ERR_LENGTH, "after realignment");
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    lead_lanes(8'hEF, 10, x + 4);
    wait_pos(x + 5, 60);
    expect_err(32'h0, '1, "after lanes aligned again");
    finish_traffic(x + 5, "skew");
    expect_counts("after skew");
  endtask

  // Short and long planes, and parity errors

  task automatic length_fault(logic [7:0] shorts, logic [7:0] longs, int len, int at_plane, string what);
    logic [31:0] want;
    note(what);
    wait_pos(at_plane - 1, 128);
    for (int k = 0; k < 8; k++) begin
      if (shorts[k]) begin
        short_plane[k] = at_plane;
        short_len[k] = len;
      end
      if (longs[k]) long_plane[k] = at_plane;
    end
    open_restarts(8'hFF);
    wait_pos(at_plane + 2, 60);
    close_restarts();
    expect_restarts(what, at_plane + 1, at_plane + 1, 1, 1, shorts != 0 ? END_ANY : END_BOUNDARY);
    if (shorts != 0) steps_model -= 256 - len;
    want = {16'h0, shorts | longs, 8'h0};
    if (shorts != 0) want |= ERR_ALIGN;
    expect_err(want, '1, what);
    expect_row_count(what);
    clear_err();
  endtask

  task automatic test_length();
    bring_up();
    gap_every = 2;
    begin_traffic(0);
    // Restart through the lost flag right after the plane with q = 8
    length_fault(8'h00, 8'h40, 0, 8, "plane of 257 rows in lane 6 with q = 8");
    length_fault(8'h02, 8'h00, 248, 11, "plane of 248 rows in lane 1");
    length_fault(8'h10, 8'h08, 244, 14, "short plane in lane 4, long plane in lane 3");
    length_fault(8'h81, 8'h00, 255, 17, "planes of 255 rows in lanes 0 and 7");
    length_fault(8'h00, 8'h24, 0, 20, "planes of 257 rows in lanes 2 and 5");

    note("planes of three rows in every lane: row 0 stepped again within four steps");
    wait_pos(22, 128);
    for (int k = 0; k < 8; k++) begin
      cut_plane[k] = 23;
      cut_len[k] = 3;
    end
    open_restarts(8'hFF);
    wait_pos(24, 200);
    close_restarts();
    expect_restarts("planes of three rows", 24, 24);
    steps_uncertain();
    expect_err(ERR_LENGTH, '1, "after planes of three rows");
    clear_err();

    note("parity errors in every lane");
    parity_errors(8'h55, 26, 28);
    parity_errors(8'hAA, 27, 28);
    wait_pos(28, 128);
    expect_parity("after errors in every lane");
    clear_parity(32'h0000_0001);
    parity_errors(8'h42, 29, 30);
    finish_traffic(30, "length");
    expect_parity("after errors in lanes 1 and 6");
    expect_counts("after length faults");
    expect_err(32'h0, '1, "after parity errors");
    entry_sweep(32);
  endtask

  // Plane starts at every FIFO entry

  localparam int SWEEP_ROWS = 15;
  localparam int SWEEP_VISITS = 96;

  // Plan the visits from plane first on. A visit is a full plane, a plane
  // with a 257th row in one lane, taken in turn, and a plane of SWEEP_ROWS
  // rows in every lane, which moves the next plane start on by SWEEP_ROWS
  // FIFO entries. The gap before a start (0, 1 or 3 cycles) sets how many
  // steps are still in flight when the sequencer judges it, mostly 2, 1 and
  // 0, so over 96 visits every lane meets a start at nearly every entry with
  // each of these, and a lost start alone at 12 entries.
  function automatic int sweep_gap(int m);
    return (m % 3 == 2) ? 3 : m % 3;
  endfunction

  task automatic plan_sweep(int first);
    sweep.delete();
    sweep_first = first;
    for (int m = 0; m < SWEEP_VISITS; m++) begin
      sweep.push_back('{rows: 256, long_lane: -1, gap: sweep_gap(m)});
      sweep.push_back('{rows: 256, long_lane: m % 8, gap: sweep_gap(m + 2)});
      sweep.push_back('{rows: SWEEP_ROWS, long_lane: -1, gap: sweep_gap(m + 1)});
    end
  endtask

  task automatic entry_sweep(int first);
    int shift [8] = '{0, 5, 10, 15, 3, 8, 13, 18};
    int p;
    int n;
    int short_at;

    note("sensor reset, then lanes 1 to 7 short by 5 to 18 rows");
    pulse_resets(now(), 0, 0, 1);
    close_restarts();
    repeat (20) wait_core_edge();
    gap_every = 0;
    open_restarts(8'hFF);
    start_traffic(first);
    for (int k = 1; k < 8; k++) begin
      short_plane[k] = first + 1;
      short_len[k] = 256 - shift[k];
    end
    plan_sweep(first + 3);
    wait_pos(first + 1, 60);
    close_restarts();
    expect_restarts("after a sensor reset", first, first);
    open_restarts(8'hFF);
    wait_pos(first + 3, 60);
    close_restarts();
    expect_restarts("lanes set apart", first + 2, first + 2);
    steps_uncertain();
    expect_err(ERR_ALIGN | 32'h0000_FE00, '1, "after lanes set apart");
    clear_err();

    // Expect a restart at every start after a short or long plane, and no other
    p = sweep_first;
    for (int m = 0; m < SWEEP_VISITS; m++) begin
      short_at = p + 2;
      if (m % 16 == 0)
        note($sformatf("FIFO entry sweep: visit %0d of %0d from plane %0d", m, SWEEP_VISITS, p));
      wait_pos(p + 1, 128);
      open_restarts(8'hFF);
      wait_pos(short_at + 1, 60);
      close_restarts();
      n = restarts.size() - restart_mark;
      if (n != 2) begin
        fail($sformatf("FIFO entry sweep: %0d window restarts at planes %0d to %0d, expected 2",
                       n, short_at, short_at + 1));
      end else begin
        judge_restart("lost flag in one lane", restarts[$ - 1], short_at, short_at, END_BOUNDARY);
        judge_restart("lost flag in every lane", restarts[$], short_at + 1, short_at + 1, END_ANY);
      end
      p = short_at + 1;
    end
    steps_uncertain();
    finish_traffic(p, "FIFO entry sweep");
    expect_counts("after the FIFO entry sweep");
    expect_err(ERR_LENGTH, '1, "after the FIFO entry sweep");
  endtask

  // Lost start queued behind an unstepped plane start

  // Lane 0 leads by 12 rows from plane 2 on, and every lane cuts plane 2 to
  // 7 rows. Lane 0 then holds the start of plane 2 in FIFO entry 0 and the
  // lost start of plane 3 in entry 7 while the sequencer waits for the other
  // lanes' start of plane 2, with no step in flight. Only the flags of entry 0
  // may decide that step, so the run goes on through plane 2.
  localparam int LOOKAHEAD_CUT = 7;

  task automatic test_lost_lookahead();
    bring_up();
    begin_traffic(0);

    note($sformatf("lane 0 leads by 12 rows, plane 2 of %0d rows in every lane", LOOKAHEAD_CUT));
    lead_lanes(8'h01, 12, 2);
    for (int k = 0; k < 8; k++) begin
      cut_plane[k] = 2;
      cut_len[k] = LOOKAHEAD_CUT;
    end
    open_restarts(8'hFF);
    wait_pos(3, 60);
    close_restarts();
    expect_restarts("lost start behind the lead", 3, 3);
    if (restarts[$].old_start != 0)
      fail($sformatf("lost start behind the lead: run before plane 3 began at plane %0d, expected 0",
                     restarts[$].old_start));
    steps_uncertain();
    expect_err(ERR_LENGTH, '1, "after a plane cut behind the lead");
    expect_row_count("after a plane cut behind the lead");
    clear_err();

    note("lanes aligned again");
    lead_lanes(8'hFE, 12, 5);
    wait_pos(6, 60);
    expect_err(32'h0, '1, "after lanes aligned again");
    finish_traffic(6, "lost lookahead");
    expect_counts("after the lost lookahead");
  endtask

  // Resets in mid-traffic

  // Arrival of row r of plane p in the last of the given lanes
  function automatic real row_arrival(logic [7:0] lanes, int p, int r);
    real t = 0.0;
    for (int k = 0; k < 8; k++)
      if (lanes[k] && plane_start_time(k, p) + r * srx_period_ps[k] / 1000.0 > t)
        t = plane_start_time(k, p) + r * srx_period_ps[k] / 1000.0;
    return t;
  endfunction

  // Leave a write response and read data waiting, BREADY and RREADY low,
  // just before a core reset at time t
  int held_b;
  int held_r;

  task automatic hold_responses(real t, logic [11:0] addr = REG_ERR, logic [31:0] value = 32'h0);
    int aw0 = aw_count;
    int ar0 = ar_count;
    wait_until(t - 20.0);
    drive_point();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    present_write(addr, value, 1, 1);
    s_axil_araddr = REG_CTRL;
    s_axil_arvalid = 1'b1;
    while (aw_count == aw0 || ar_count == ar0) wait_cfg_edge();
    withdraw();
    while (pre_bvalid !== 1'b1 || pre_rvalid !== 1'b1) wait_cfg_edge();
    if (now() > t - 1.0) fail("responses not waiting before the core reset");
    held_b = b_count;
    held_r = r_count;
  endtask

  // The waiting responses are taken once the reset ends
  task automatic take_held_responses();
    for (int i = 0; i < 20 && (b_count == held_b || r_count == held_r); i++) wait_cfg_edge();
    if (b_count == held_b || r_count == held_r)
      fail("response waiting at a core reset lost");
    else if (b_resp_last != RESP_OKAY || r_resp_last != RESP_OKAY || r_data_last != 32'h1)
      fail($sformatf("responses kept over a core reset: write %b, read %b with %08h, expected CTRL 00000001",
                     b_resp_last, r_resp_last, r_data_last));
  endtask

  // Spread core resets over the sensor side's write pointer. Even positions
  // fall in the first 32 rows of a plane, where FIFO entry 0 still holds the
  // plane's own start, so a sensor side left unflushed restarts on it.
  function automatic int core_reset_row(int n);
    return (n % 2 == 0) ? (n * 9) % 32 : 32 + (n * 53) % 160;
  endfunction

  // Release the sensor reset so that plane p starts on the given rising edge
  // after the release in lane 0, and on no earlier edge in any other lane.
  // The synchronizer holds the sensor side in reset up to the second edge,
  // so a start on that edge is dropped and one on the third is taken.
  task automatic release_before_start(int p, int edges, logic [7:0] lanes);
    string what;
    real period;
    real first;
    real last;
    real lo;
    real hi;
    real t;
    int restart_plane;
    what = $sformatf("sensor reset released %0d edges before the start of plane %0d", edges, p);
    note(what);
    period = PEAK_PS / 1000.0;
    first = plane_start_time(0, p);
    last = first;
    for (int k = 1; k < 8; k++) begin
      if (plane_start_time(k, p) < first) fail($sformatf("%s: lane %0d starts before lane 0", what, k));
      if (plane_start_time(k, p) > last) last = plane_start_time(k, p);
    end

    // Find a release time clear of every clock edge
    lo = first - edges * period;
    hi = first - (edges - 1) * period;
    if (edges <= 2 && last - 2 * period > lo) lo = last - 2 * period;
    t = clear_of_edges(lo + 0.05);
    if (t > hi - 0.05 || t - 21.0 < now()) begin
      fail($sformatf("%s: no release point between %0.3f and %0.3f ns", what, lo, hi));
      return;
    end

    // Hold the reset for 21 ns up to that time
    open_restarts(lanes);
    wait_until(clear_of_edges(t - 21.0));
    assert_resets(0, 0, 1);
    flush_ok = 1;
    run_flushed = 1;
    wait_until(t);
    release_resets();
    restart_plane = (edges <= 2) ? p + 1 : p;
    wait_pos(restart_plane + 1, 60);
    close_restarts();
    expect_restarts(what, restart_plane, restart_plane);
    steps_uncertain();
    expect_err(32'h0, '1, what);
    expect_row_count(what);
  endtask

  function automatic bit sensor_paused();
    for (int k = 0; k < 8; k++)
      if (!srx_paused[k]) return 0;
    return 1;
  endfunction

  int reset_edges = 1;
  real resume_ns = 20.0;

  // Stop every sensor clock mid-plane and hold the sensor reset with a single
  // clock cycle in it. The clocks start again well after the release, so a
  // lane whose sensor side missed that edge would report its old rows to the
  // core side meanwhile. Every row in reset carries a parity error, which
  // must never be counted.
  task automatic reset_clock_stopped(int p, int row, logic [7:0] lanes);
    string what = $sformatf("sensor reset with the sensor clocks stopped, row %0d of plane %0d", row, p);
    note(what);
    wait_pos(p, row);
    srx_hold = 1;
    while (!sensor_paused()) wait_core_edge();
    open_restarts(lanes);
    wait_until(clear_of_edges(now() + 1.0));
    assert_resets(0, 0, 1);
    flush_ok = 1;
    run_flushed = 1;
    wait_until(now() + 8.0);
    for (int k = 0; k < 8; k++) parity_in_reset[k] = reset_edges + 2;
    repeat (reset_edges) begin
      for (int k = 0; k < 8; k++) srx_single[k] = 1;
      while (!sensor_paused() || srx_single[0]) wait_core_edge();
    end
    wait_until(clear_of_edges(now() + 12.0));
    release_resets();
    wait_until(now() + resume_ns);
    srx_hold = 0;
    wait_pos(p + 2, 60);
    close_restarts();
    expect_restarts(what, p + 1, p + 1);
    steps_uncertain();
    expect_err(32'h0, '1, what);
    expect_parity(what);
    expect_row_count(what);
    for (int k = 0; k < 8; k++)
      if (parity_in_reset[k] != 0) fail($sformatf("%s: lane %0d sent no row after its clock started", what, k));
  endtask

  task automatic test_reset(bit core, bit cfg, bit srx);
    bit cfg_only;
    bit srx_only;
    int x;
    int row;
    int positions;
    logic [7:0] lanes;
    real t0;
    cfg_only = cfg && !core;
    srx_only = srx && !core;
    bring_up();
    lanes = 8'hFF;
    begin_traffic(0);
    x = 2;
    row = 0;

    // Set core-domain state that a cfg reset must keep
    if (cfg_only) begin
      parity_errors(8'hFF, 1, 2);
      long_plane[7] = 1;
      open_restarts(8'hFF);
      wait_pos(3, 60);
      close_restarts();
      expect_restarts("plane of 257 rows in lane 7", 2, 2, 1, 1, END_BOUNDARY);
      x = 3;
      row = 128;
    end
    positions = cfg_only ? 5 : (core && !cfg) ? 20 : 8;

    // Sensor resets meet output row 134 of the plane with q = 3, so the rows in flight carry completion flags
    if (srx_only) x = 3;

    for (int i = 0; i < positions; i++) begin
      // Use a non-default ROI_LANES for the last positions
      if (i == positions - 2 && !cfg_only) begin
        lanes = 8'hE7;
        roi_change(lanes, x, x + 1, x + 1, END_BOUNDARY, "ROI_LANES set to E7");
        x = srx_only ? x + 4 : x + 2;
        row = 128;
      end
      if (srx_only) begin
        t0 = row_arrival(lanes, x, 134) + i * 4 * core_period_ps / 1000.0 + i * 0.093;
        note($sformatf("sensor reset %0.3f ns after row 134 of plane %0d arrived", t0 - row_arrival(lanes, x, 134), x));
      end else begin
        t0 = plane_start_time(0, x) + row * PEAK_PS / 1000.0 - 4.0 + i * 0.8 + 0.0037;
        note($sformatf("reset at plane %0d row %0d, %0.3f ns from the row", x, row, t0 - plane_start_time(0, x) - row * PEAK_PS / 1000.0));
      end
      if (t0 < now()) fail("reset point already passed");
      if (core && !cfg) hold_responses(t0);

      // Leave a PARITY_COUNT clear and a read waiting at the last cfg reset
      if (cfg_only && i == positions - 1) begin
        expect_parity("kept over cfg resets");
        hold_responses(t0, REG_PARITY, 32'h0);
        parity_base = parity_sent;
      end
      if (!cfg_only) open_restarts(core && cfg ? 8'hFF : lanes);
      pulse_resets(t0, core, cfg, srx, (core && !cfg) || (cfg_only && i == positions - 1));
      if (core && !cfg) take_held_responses();
      if (cfg_only && i == positions - 1) begin
        repeat (20) wait_cfg_edge();
        if (b_count != held_b || r_count != held_r)
          fail("response waiting at a cfg reset delivered after it");
        expect_parity("after a clear whose response a cfg reset dropped");
      end

      // Make the first access after the reset ends
      if (core && cfg) begin
        reg_write(REG_CTRL, 32'h1);
        lanes = 8'hFF;
      end else if (core) begin
        expect_reg(REG_CTRL, 32'h1, '1, "CTRL kept over a core reset");
      end else if (cfg) begin
        expect_reg(REG_CTRL, 32'h0, '1, "CTRL after a cfg reset");
      end else if (i % 2 == 0) begin
        expect_reg(REG_ROI, lanes, '1, "ROI_LANES after a sensor reset");
      end else begin
        reg_write(REG_ERR, 32'h0);
      end
      expect_reg(REG_ROI, (cfg ? 32'hFF : lanes), '1, "ROI_LANES after the reset");

      if (cfg_only) begin
        wait_pos(x + 1, 20);
        expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after a cfg reset");
        expect_drained("RUN cleared by a cfg reset", x);
        expect_err(32'h0000_8000, '1, "kept over a cfg reset");
        expect_row_count("over a cfg reset");
        lanes = (i % 2 == 0) ? 8'h7E : 8'hFF;
        reg_write(REG_ROI, lanes);
        open_restarts(lanes);
        reg_write(REG_CTRL, 32'h1);
        wait_pos(x + 2, 60);
        close_restarts();
        expect_restarts("RUN set after a cfg reset", x + 2, x + 2, 1, 1, END_WHOLE);
        x = x + 2;
      end else begin
        wait_pos(x + 1, 80);
        close_restarts();
        expect_restarts("after the reset", x + 1, x + 1);
        if (srx) steps_uncertain();
        expect_err(32'h0, '1, "after the reset");
        expect_row_count("after the reset");
        if (srx_only) begin
          x = x + 4;
        end else if (core && !cfg) begin
          x = x + 2;
          row = core_reset_row(i + 1);
        end else if (row == 0) begin
          x = x + 1;
          row = 128;
        end else begin
          x = x + 2;
          row = 0;
        end
      end
    end
    if (core && !cfg) begin
      note($sformatf("%0d rows cut short by a core reset", rows_cut));
      if (rows_cut == 0) fail("no core reset met a row on the stream");
    end
    if (srx_only) begin
      note($sformatf("%0d rows in flight at a sensor reset left with their completion flags cleared", flushed_rows));
      if (flushed_rows == 0) fail("no row in flight at a sensor reset left with its completion flags cleared");
      release_before_start(x, 2, lanes);
      release_before_start(x + 3, 3, lanes);
      x = x + 5;
      for (int i = 0; i < 4; i++) begin
        reset_clock_stopped(x, 100 + 16 * i, lanes);
        x = x + 2;
      end
      note($sformatf("%0d rows in flight at a sensor reset below n = 3 left with stale counts", stale_rows));
    end
    finish_traffic(x, "reset");
    expect_counts("after resets");
    expect_status(1, 0, 0, lanes, "after resets");
  endtask

  // Sensor clocks stopped

  task automatic lanes_in_phase();
    for (int k = 0; k < 8; k++) srx_shift_ps[k] = (7 - k) * PEAK_PS / 8;
  endtask

  // Stop every sensor clock low after the given row of plane p and idle cycles
  task automatic stop_sensor(int p, int row, int idle);
    wait_pos(p, row);
    repeat (idle) @(posedge srx_clk[0]);
    srx_hold = 1;
    while (!sensor_paused()) wait_core_edge();
  endtask

  // Run one sensor clock cycle in every lane while the clocks are stopped
  task automatic sensor_single_cycle();
    for (int k = 0; k < 8; k++) srx_single[k] = 1;
    while (!sensor_paused() || srx_single[0]) wait_core_edge();
  endtask

  task automatic expect_steps(int want, string what);
    logic [31:0] data;
    reg_read(REG_STEPS, data);
    if (int'(data) != want) fail($sformatf("%s: STEP_COUNT reads %0d, expected %0d", what, data, want));
  endtask

  task automatic expect_rows(int want, string what);
    logic [31:0] data;
    reg_read(REG_ROWS, data);
    if (int'(data) != want) fail($sformatf("%s: ROW_COUNT reads %0d, expected %0d", what, data, want));
  endtask

  // Stop the sensor clocks right after the falling edge of the last row of
  // plane 8, with the windows restarted at plane 0. That row is the last
  // output row of the plane (f(8) = 15), and it must leave with count4 and
  // count8 complete while the clocks stay stopped.
  task automatic test_stop_row(bit sensor_reset);
    string what;
    real t_stop;
    lanes_in_phase();
    bring_up();
    begin_traffic(0);
    stop_traffic_at(9);

    stop_sensor(8, 255, 0);
    t_stop = now();
    note("sensor clocks stopped low after row 255 of plane 8");
    what = "row 255 of plane 8 with the sensor clocks stopped";

    // Pulse the sensor reset with the one clock cycle that it needs
    if (sensor_reset) begin
      wait_until(t_stop + 200.0);
      expect_drained("row 255 of plane 8 before the sensor reset", 8);
      note("sensor reset with one sensor clock cycle in it");
      wait_until(clear_of_edges(now() + 1.0));
      assert_resets(0, 0, 1);
      wait_until(now() + 8.0);
      sensor_single_cycle();
      wait_until(clear_of_edges(now() + 12.0));
      release_resets();
      what = "row 255 of plane 8 after a sensor reset with the sensor clocks stopped";
    end

    // Check the stream and the counters with the clocks still stopped
    wait_until(t_stop + 3000.0);
    note("counters 3 us after the sensor clocks stopped");
    expect_steps(9 * 256, what);
    expect_drained(what, 8);
    expect_rows(9 * 16, what);
    expect_status(1, sensor_reset, 0, 8'hFF, what);
    expect_err(32'h0, '1, what);
    expect_parity(what);

    note("sensor clocks running again with no row");
    srx_hold = 0;
    repeat (100) @(posedge srx_clk[0]);
    end_traffic(8);
    what = "after the sensor clocks started again";
    expect_steps(9 * 256, what);
    expect_drained(what, 8);
    expect_rows(9 * 16, what);
    expect_err(32'h0, '1, what);
  endtask

  // Pulse the sensor reset with every sensor clock stopped and no edge in
  // it, with one lane active at a time. The reset must flush that lane's core
  // side at once, and STATUS shows aligning before the clocks start again.
  // The next lane is written while the sequencer aligns. It is taken at once
  // there, and each lane costs one plane.
  task automatic test_reset_no_edge();
    string what;
    logic [7:0] lanes;
    logic [7:0] next_lanes;
    int p;
    int row;
    bring_up();
    lanes = 8'h01;
    begin_traffic(0, lanes);
    p = 1;
    for (int k = 0; k < 8; k++) begin
      row = 64 + 21 * k;
      next_lanes = (k < 7) ? lanes << 1 : lanes;
      what = $sformatf("sensor reset with no sensor clock edge, lane %0d active", k);
      note(what);

      // Send one parity error in every lane
      for (int j = 0; j < 8; j++) begin
        parity_plane[j] = p;
        parity_row[j] = 20 + j;
      end

      // Stop the clocks after the row, clear of the last events
      stop_sensor(p, row, 0);
      note($sformatf("sensor clocks stopped low after row %0d of plane %0d", row, p));
      wait_until(now() + 10.0);
      expect_status(1, 0, 0, lanes, {what, ", before the reset"});

      // Pulse the reset with the clocks stopped
      open_restarts(next_lanes);
      pulse_resets(now(), 0, 0, 1);

      // Check the registers with the clocks still stopped
      wait_until(now() + 20.0);
      expect_status(1, 1, 0, lanes, what);
      expect_err(32'h0, '1, what);
      expect_parity(what);

      // Take the next lane while aligning
      if (next_lanes != lanes) begin
        reg_write(REG_ROI, next_lanes);
        expect_status(1, 1, 0, next_lanes, {what, ", next lane written"});
      end

      // Resume the clocks and restart at the next plane
      note("sensor clocks running again");
      srx_hold = 0;
      wait_pos(p + 1, 60);
      close_restarts();
      expect_restarts(what, p + 1, p + 1);
      steps_uncertain();
      expect_err(32'h0, '1, what);
      expect_row_count(what);
      lanes = next_lanes;
      p = p + 1;
    end
    finish_traffic(p, "sensor resets with no sensor clock edge");
    expect_counts("after sensor resets with no sensor clock edge");
    expect_parity("after sensor resets with no sensor clock edge");
    expect_status(1, 0, 0, lanes, "after sensor resets with no sensor clock edge");
  endtask

  // Stop the sensor clocks after the given rows of plane p + 2 and one idle
  // cycle, and reset the core with them stopped. The clocks resume after
  // resume_ns with 200 idle cycles, the rest of the plane from row 200 and
  // then plane p + 3, whose start must restart the windows.
  task automatic core_reset_stopped(int p, int rows, real resume_ns);
    string what;
    what = $sformatf("core reset with the sensor clocks stopped after %0d rows of plane %0d", rows, p + 2);
    note(what);
    begin_traffic(p);
    for (int k = 0; k < 8; k++) begin
      short_plane[k] = p + 2;
      short_len[k] = rows;
    end
    stop_traffic_at(p + 4);
    stop_sensor(p + 2, rows - 1, 1);
    note("sensor clocks stopped, core reset 200 ns later");

    wait_until(now() + 200.0);
    open_restarts(8'hFF);
    pulse_resets(now(), 1, 0, 0);
    wait_until(now() + resume_ns);

    // Resume from row 200 of the cut plane, without its plane start
    note($sformatf("sensor clocks running again %0.0f ns after the core reset", resume_ns));
    for (int k = 0; k < 8; k++) begin
      short_plane[k] = -1;
      lane_row[k] = 200;
      lane_gap[k] = 200;
    end
    srx_hold = 0;
    end_traffic(p + 3);
    close_restarts();
    expect_restarts(what, p + 3, p + 3);
    expect_drained(what, p + 3);
    expect_status(1, 0, 0, 8'hFF, what);
    expect_err(32'h0, '1, what);
    expect_steps(256, what);
    expect_rows(16, what);
    expect_parity(what);
  endtask

  // Reset every domain with the clocks running, as at power-up
  task automatic reset_running();
    note("every reset with the clocks running");
    pulse_resets(now(), 1, 1, 1);
    close_restarts();
    repeat (20) wait_core_edge();
  endtask

  // Cover several fill levels of the sensor side's write pointer (rows
  // written mod 64), each from a full reset. A sensor side left unflushed
  // loses the next plane at some of them and keeps it at others.
  task automatic test_core_reset_stopped();
    int rows [3] = '{50, 150, 200};
    lanes_in_phase();
    bring_up();
    foreach (rows[i]) begin
      if (i > 0) reset_running();
      core_reset_stopped(4 * i, rows[i], 100.0 + 200.0 * i);
    end
  endtask

  // Raise one error event in the second plane, stop the sensor clocks and
  // reset the core. Neither PARITY_COUNT nor ERR may count the event again.
  localparam int EVENT_PARITY = 0;
  localparam int EVENT_LENGTH = 1;
  localparam int EVENT_OVERFLOW = 2;

  task automatic core_reset_event(int p, int kind);
    string what;
    string event_name;
    event_name = kind == EVENT_PARITY ? "a parity error in lane 2" :
                 kind == EVENT_LENGTH ? "a plane of 257 rows in lane 6" : "an overflow in every lane";
    what = $sformatf("core reset with the sensor clocks stopped after %s", event_name);
    note(what);
    begin_traffic(p);

    // Raise the event in plane p + 1
    case (kind)
      EVENT_PARITY: begin
        parity_plane[2] = p + 1;
        parity_row[2] = 77;
      end
      EVENT_LENGTH: long_plane[6] = p + 1;
      default: begin
        wait_pos(p + 1, 10);
        stall_left = cycles_for_ns(280.0);
      end
    endcase
    stop_traffic_at(p + 2);
    stop_sensor(p + 1, 255, 4);
    note("sensor clocks stopped, core reset 200 ns later");
    case (kind)
      EVENT_PARITY: expect_parity({"before ", what});
      EVENT_LENGTH: expect_err(32'h0000_4000, '1, {"before ", what});
      default: expect_err(ERR_OVERFLOW, ERR_OVERFLOW | ERR_LENGTH, {"before ", what});
    endcase

    wait_until(now() + 200.0);
    pulse_resets(now(), 1, 0, 0);
    wait_until(now() + 300.0);
    expect_parity({"after ", what});
    expect_err(32'h0, '1, {"after ", what});

    // Resume with one whole plane after 200 idle cycles
    note("sensor clocks running again");
    open_restarts(8'hFF);
    start_traffic(p + 2);
    for (int k = 0; k < 8; k++) lane_gap[k] = 200;
    stop_traffic_at(p + 3);
    srx_hold = 0;
    end_traffic(p + 2);
    close_restarts();
    what = {what, ", clocks running again"};
    expect_restarts(what, p + 2, p + 2);
    expect_drained(what, p + 2);
    expect_parity(what);
    expect_err(32'h0, '1, what);
    expect_status(1, 0, 0, 8'hFF, what);
    expect_steps(256, what);
  endtask

  task automatic test_core_reset_events();
    lanes_in_phase();
    bring_up();
    core_reset_event(0, EVENT_PARITY);
    reset_running();
    core_reset_event(3, EVENT_LENGTH);
    reset_running();
    core_reset_event(6, EVENT_OVERFLOW);
  endtask

  // Test mode

  // With test_mode set and scan_en clear, scan_clk runs the core, CFG_CLK and
  // every lane's sensor side. Rows follow scan_clk, one in three cycles to
  // stay below the step rate.
  task automatic test_scan_clock();
    bring_up();
    row_gap = 2;
    note("rows on scan_clk, sensor and core clocks held high");
    begin_traffic(0);
    finish_traffic(2, "test mode");
    expect_counts("in test mode");
    expect_status(1, 0, 0, 8'hFF, "in test mode");
    expect_err(32'h0, '1, "in test mode");
    expect_parity("in test mode");
  endtask

  // Clock gates
  // The probes of the gate bench count the edges that each gate passes.
  // Without them every count stays 0, and the test fails on the missing probes.

  localparam int GATES = 19;
  localparam logic [GATES-1:0] ALL_GATES = '1;
  localparam logic [GATES-1:0] CHAIN_GATES = 19'h0FF00;
  localparam logic [GATES-1:0] WEST_RING = 19'h10000;
  localparam logic [GATES-1:0] EAST_RING = 19'h20000;
  localparam logic [GATES-1:0] GATHER_GATE = 19'h40000;

  int gate_edges [GATES];
  int gate_probes [GATES];
  int gate_mark [GATES];
  int gate_mark_reset [GATES];
  int gate_strays = 0;
  int lane_probes = 0;

  function automatic string gate_name(int g);
    if (g < 8) return $sformatf("lane %0d step gate", g);
    if (g < 16) return $sformatf("lane %0d chain gate", g - 8);
    if (g == 16) return "west ring gate";
    if (g == 17) return "east ring gate";
    return "gather gate";
  endfunction

  // Take the counts after the fifth core edge that follows a core reset
  always @(negedge clock)
    if (core_rst_n && core_out_cycles == 5) gate_mark_reset = gate_edges;

  task automatic mark_gates();
    core_falling_edge();
    gate_mark = gate_edges;
  endtask

  task automatic expect_gates_closed(logic [GATES-1:0] gates, string what, bit since_reset = 0);
    int edges;
    core_falling_edge();
    for (int g = 0; g < GATES; g++) begin
      edges = gate_edges[g] - (since_reset ? gate_mark_reset[g] : gate_mark[g]);
      if (gates[g] && edges != 0) fail($sformatf("%s: %s passed %0d edges", what, gate_name(g), edges));
    end
  endtask

  task automatic expect_gates_used(logic [GATES-1:0] gates, string what);
    core_falling_edge();
    for (int g = 0; g < GATES; g++)
      if (gates[g] && gate_edges[g] == gate_mark[g]) fail($sformatf("%s: %s passed no edge", what, gate_name(g)));
  endtask

  function automatic logic [GATES-1:0] step_gates(logic [7:0] lanes);
    return GATES'(lanes);
  endfunction

  task automatic test_gates();
    int lane_probes_wanted = 0;
    int p;
    void'($value$plusargs("lane_probes=%d", lane_probes_wanted));
    gap_every = 2;
    bring_up();

    note("a probe at every clock gate");
    for (int g = 0; g < GATES; g++)
      if (gate_probes[g] != 1) fail($sformatf("%s has %0d probes", gate_name(g), gate_probes[g]));
    if (gate_strays != 0) fail($sformatf("%0d probes at unknown clock gates", gate_strays));
    if (lane_probes != lane_probes_wanted)
      fail($sformatf("%0d lane report probes, expected %0d", lane_probes, lane_probes_wanted));

    note("every gate closed from the sixth core edge after the reset");
    expect_gates_closed(ALL_GATES, "after the core reset", 1);

    note("rows dropped with RUN clear");
    mark_gates();
    start_traffic(0);
    wait_pos(1, 128);
    expect_gates_closed(ALL_GATES, "with RUN clear");

    note("lanes 0 to 3 active");
    reg_write(REG_ROI, 32'h0F);
    p = lane_plane[0] + 1;
    open_restarts(8'h0F);
    reg_write(REG_CTRL, 32'h1);
    wait_pos(p, 60);
    mark_gates();
    wait_pos(p + 1, 60);
    close_restarts();
    expect_restarts("lanes 0 to 3", p, p);
    expect_gates_closed(step_gates(8'hF0) | EAST_RING, "with lanes 4 to 7 inactive");
    expect_gates_used(step_gates(8'h0F) | CHAIN_GATES | WEST_RING | GATHER_GATE, "with lanes 0 to 3 active");

    note("lanes 4 to 7 active");
    open_restarts(8'hF0);
    reg_write(REG_ROI, 32'hF0);
    wait_pos(p + 4, 60);
    close_restarts();
    expect_restarts("lanes 4 to 7", p + 2, p + 3);
    mark_gates();
    wait_pos(p + 5, 60);
    expect_gates_closed(step_gates(8'h0F) | WEST_RING, "with lanes 0 to 3 inactive");
    expect_gates_used(step_gates(8'hF0) | CHAIN_GATES | EAST_RING | GATHER_GATE, "with lanes 4 to 7 active");

    note("sensor stopped");
    finish_traffic(p + 5, "gates");
    mark_gates();
    repeat (300) wait_core_edge();
    expect_gates_closed(ALL_GATES, "with the sensor stopped");

    note("core reset with the sensor stopped");
    pulse_resets(now(), 1, 0, 0);
    repeat (100) wait_core_edge();
    expect_gates_closed(ALL_GATES, "after a core reset", 1);
    expect_status(1, 1, 0, 8'hF0, "after a core reset");
    expect_counts("after a core reset");
  endtask

  // Stall edges in STALL_COUNT

  // Stop just after a stall edge, while TVALID is still high and TREADY low.
  // A reset asserted there comes after the outputs latched for the next
  // CFG_CLK edge, which would otherwise show a dropped response as delivered.
  task automatic wait_stall(string what);
    int n = 0;
    do begin
      core_falling_edge();
      #(0.1);
      n++;
    end while (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) && n < 4000);
    if (n >= 4000) fail($sformatf("%s: no stall edge within 4000 cycles", what));
    wait_core_edge();
  endtask

  // Hold TREADY low until a beat waits, then for four more edges
  task automatic hold_beat();
    int n = 0;
    tready_low = 1;
    do begin
      core_falling_edge();
      n++;
    end while (m_axis_tvalid !== 1'b1 && n < 4000);
    if (n >= 4000) fail("no beat to hold within 4000 cycles");
    repeat (4) wait_core_edge();
  endtask

  // Clears judged by the CFG_CLK cycles from the write's transfer to the read's
  int clear_met [5];

  // Write STALL_COUNT with a read presented delay CFG_CLK cycles later
  task automatic clear_trial(int delay, logic [3:0] strb);
    int aw0 = aw_count;
    int ar0 = ar_count;
    int b0 = b_count;
    int r0 = r_count;
    longint w_edge;
    longint r_edge;
    longint cycles;
    int want;

    // Present the write, and the read with it or later
    drive_point();
    s_axil_awaddr = REG_STALLS;
    s_axil_wdata = next_random();
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = REG_STALLS;
    s_axil_arvalid = delay == 0;
    for (int n = 1; aw_count == aw0 || ar_count == ar0; n++) begin
      wait_cfg_edge();
      drive_point();
      if (aw_count != aw0) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (ar_count != ar0) s_axil_arvalid = 1'b0;
      else if (n == delay) s_axil_arvalid = 1'b1;
    end
    while (b_count == b0 || r_count == r0) wait_cfg_edge();
    w_edge = stall_clear_edge;
    r_edge = stall_read_edge;
    cycles = (r_edge - w_edge) / 2;
    note($sformatf("clear at core edge %0d, read %0d CFG_CLK cycles later gives %0d (%0d or %0d)",
                   w_edge, cycles, stall_read_data, stall_read_early, stall_read_late));
    if (cycles < 0 || cycles > 4) begin
      fail($sformatf("read taken %0d CFG_CLK cycles from its clear, expected 0 to 4", cycles));
      return;
    end

    // Judge the read against the edges around the clear. With TREADY open
    // for the edge before the read, both allowed values agree, and from three
    // cycles on a boundary one edge early or late changes the read by one.
    case (cycles)
      0, 1: if (stall_read_early != 0) clear_met[cycles]++;
      2: if (stalled_through(w_edge + 1, w_edge + 2)) clear_met[2]++;
      default:
        if (stalled_through(w_edge + 2, w_edge + 3) && !stalled(r_edge - 1)) begin
          clear_met[cycles]++;
          want = stalls_in(w_edge + 3, r_edge - 2);
          if (stall_read_data != want)
            fail($sformatf("STALL_COUNT reads %0d, expected the %0d stall edges from core edge %0d to %0d",
                           stall_read_data, want, w_edge + 3, r_edge - 2));
        end
    endcase
  endtask

  // Hold TREADY low until the row buffers and lane FIFOs fill
  task automatic stall_backlog(int x, int row, real ns, int lo, int hi, string what);
    logic [31:0] data;
    logic [31:0] last = 0;
    int reads = 0;
    note($sformatf("TREADY low for %0.0f ns from plane %0d row %0d", ns, x, row));
    wait_pos(x, row);
    stall_left = cycles_for_ns(ns);
    open_restarts(8'hFF);
    while (stall_left > 20) begin
      reg_read(REG_STALLS, data);
      if (data < last) fail($sformatf("%s: STALL_COUNT fell from %0d to %0d", what, last, data));
      last = data;
      reads++;
      repeat (next_random() % 40) wait_core_edge();
    end
    note($sformatf("%s: %0d reads with TREADY low, STALL_COUNT at %0d", what, reads, last));
    wait_pos(hi + 1, 60);
    close_restarts();
    expect_restarts(what, lo, hi, 1, 2);
    steps_uncertain();
    expect_err(ERR_OVERFLOW, ERR_OVERFLOW | ERR_LENGTH, what);
    clear_err();
  endtask

  task automatic test_stall_count();
    logic [31:0] data;
    logic [31:0] last;
    int pct = 80;
    int reads = 0;
    int x;
    void'($value$plusargs("tready_pct=%d", pct));
    bring_up();
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
    begin_traffic(0);

    // Read at random points while rows come at the peak rate
    note($sformatf("peak rate, TREADY high on %0d%% of edges", pct));
    tready_pct = pct;
    last = 0;
    while (lane_pos[0] < 12 * 256) begin
      repeat (next_random() % 64) wait_core_edge();
      reg_read(REG_STALLS, data);
      if (data < last) fail($sformatf("STALL_COUNT fell from %0d to %0d without a clear", last, data));
      last = data;
      reads++;
    end
    tready_pct = 100;
    note($sformatf("%0d reads at the peak rate, STALL_COUNT at %0d", reads, last));
    if (last == 0) fail("no stall edge at the peak rate");
    wait_pos(13, 0);
    expect_err(32'h0, '1, "with TREADY random at the peak rate");
    expect_row_count("with TREADY random at the peak rate");

    // Fill the buffers, then hold TREADY low for four planes
    x = 14;
    stall_backlog(x, 10, 280.0, x + 1, x + 1, "rows lost early in a plane");
    x = x + 3;
    stall_backlog(x, 150, 2000.0, x + 5, x + 6, "TREADY low for four planes");
    x = lane_plane[0] + 1;
    finish_traffic(x, "stall_count");
    expect_counts("after the backlog");
    reg_read(REG_STALLS, data);
    note($sformatf("STALL_COUNT %0d at the end after %0d stall edges", data, stall_edges));
    stall_summary();
  endtask

  task automatic test_stall_clear();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [3:0] strobes [3] = '{4'b0001, 4'b0010, 4'b0011};
    int x;
    bring_up();
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
    begin_traffic(0);

    // Clear while a beat is held, and open TREADY only for the edge before the read
    note("clears among held beats, read 0 to 4 CFG_CLK cycles after the write");
    foreach (clear_met[i]) clear_met[i] = 0;
    ready_at_read = 1;
    for (int i = 0; i < 15; i++) begin
      tready_pct = 70;
      repeat (150) wait_core_edge();
      tready_pct = 100;
      hold_beat();
      clear_trial(i % 5, strobes[i % 3]);
      tready_low = 0;
    end
    ready_at_read = 0;
    note($sformatf("clears judged at 0 to 4 CFG_CLK cycles: %0d %0d %0d %0d %0d",
                   clear_met[0], clear_met[1], clear_met[2], clear_met[3], clear_met[4]));
    for (int i = 0; i < 3; i++)
      if (clear_met[i] == 0) fail($sformatf("no clear judged with its read %0d CFG_CLK cycles later", i));
    if (clear_met[3] + clear_met[4] < 3)
      fail($sformatf("%0d clears with the boundary judged, expected 3 or more", clear_met[3] + clear_met[4]));
    expect_err(32'h0, '1, "after clears among held beats");

    // Hold the beat for less than the stall tolerance, because rows keep arriving
    note("clear with TREADY low on the TLAST beat of a row");
    x = lane_plane[0] + 1;
    wait_pos(x, 100);
    arm_stall((exp_index + 1) % 16, 22, cycles_for_ns(TOLERANCE_STALL_NS) - 4);
    for (int n = 0; stall_armed && n < 2000; n++) wait_core_edge();
    if (stall_armed) fail("TLAST beat never held");
    repeat (3) wait_core_edge();
    core_falling_edge();
    #(0.1);
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("TLAST beat not held for the clear");
    clear_trial(3, 4'b0011);
    reg_read(REG_ROWS, data);
    if (int'(data) != rows_seen)
      fail($sformatf("ROW_COUNT reads %0d with a TLAST beat held, expected %0d", data, rows_seen));
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("TLAST beat not held through the clear");
    while (stall_left != 0) wait_core_edge();
    finish_traffic(x, "TLAST beat held");
    expect_row_count("after the TLAST beat");

    note("clear with no row pending and the output gather's clock gate closed");
    mark_gates();
    reg_read(REG_STALLS, count_before);
    if (count_before == 0) fail("no stall edge before the clear with the gate closed");
    reg_write(REG_STALLS, 32'h0, 4'b0010);
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT cleared with the gate closed");
    if (gate_probes[18] == 1) begin
      expect_gates_closed(GATHER_GATE, "through a clear with no row pending");
      note("gather gate closed through the clear");
    end

    // Clear with TREADY low and no row, then let a beat wait
    note("TREADY low from before the rows start again");
    tready_low = 1;
    reg_write(REG_STALLS, 32'h0, 4'b0001);
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT with TREADY low and no row");
    start_traffic(x + 1);
    for (int n = 0; m_axis_tvalid !== 1'b1 && n < 4000; n++) wait_core_edge();
    repeat (30) wait_core_edge();
    reg_read(REG_STALLS, data);
    tready_low = 0;
    if (data == 0) fail("no stall edge counted after the gate opened");
    finish_traffic(x + 2, "stall_clear");
    expect_counts("after the clears");
    expect_err(32'h0, '1, "after the clears");
    stall_summary();
  endtask

  // Register decode of the ECO build
  function automatic bit read_mapped(logic [11:0] addr);
    return addr[11:2] <= REG_STALLS[11:2];
  endfunction

  function automatic bit write_mapped(logic [11:0] addr);
    return addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_ROI[11:2] || addr[11:2] == REG_ERR[11:2] ||
           addr[11:2] == REG_PARITY[11:2] || addr[11:2] == REG_STALLS[11:2];
  endfunction

  task automatic test_stall_regs();
    logic [31:0] regs [9];
    logic [31:0] data;
    logic [31:0] frozen;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [1:0] resp;
    logic [11:0] addr;
    int x;
    bring_up();
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
    parity_errors(8'h21, 0, 2);
    begin_traffic(0);

    // Write each byte enable between stall edges, with the count held for the write
    note("STALL_COUNT writes with each of the 16 byte enables");
    for (int s = 0; s < 16; s++) begin
      tready_pct = 75;
      repeat (150) wait_core_edge();
      tready_pct = 100;
      repeat (4) wait_core_edge();
      reg_read(REG_STALLS, count_before);
      if (count_before == 0) fail("no stall edge before a write");
      reg_write(REG_STALLS, next_random(), 4'(s));
      expect_reg(REG_STALLS, s[1:0] != 0 ? 32'h0 : count_before, '1,
                 $sformatf("STALL_COUNT after a write with wstrb %b", 4'(s)));
    end

    // Raise the count again and stop the rows, so that every register holds
    tready_pct = 75;
    x = lane_plane[0] + 1;
    wait_pos(x, 100);
    tready_pct = 100;
    finish_traffic(x, "stall_regs");
    expect_parity("after the rows");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_ROI, 32'hA5);
    for (int n = 0; n < 20; n++) begin
      repeat (500) wait_core_edge();
      reg_read(REG_STATUS, data);
      if (data[0] == 1'b0) break;
    end
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS with RUN cleared after the rows");

    note("registers at rest");
    for (int i = 0; i < 9; i++) reg_read(12'(4 * i), regs[i]);
    frozen = regs[8];
    if (frozen == 0) fail("STALL_COUNT 0 before the decode sweep");
    if (regs[5] == 0) fail("PARITY_COUNT 0 before the decode sweep");
    note($sformatf("STALL_COUNT %0d, PARITY_COUNT %0d", frozen, regs[5]));

    note("reads of every word address");
    for (int a = 0; a < 4096; a += 4) begin
      addr = 12'(a);
      axi_read(addr, data, resp);
      value = read_mapped(addr) ? regs[addr[5:2]] : 32'h0;
      if (resp != (read_mapped(addr) ? RESP_OKAY : RESP_SLVERR) || data != value)
        fail($sformatf("read of %03h gave %08h with response %b, expected %08h with %b", addr, data, resp,
                       value, read_mapped(addr) ? RESP_OKAY : RESP_SLVERR));
    end

    // Write all ones, or the value held where a write takes effect. Go
    // downwards, so that the aliases of PARITY_COUNT come before its own clear.
    note("writes of every word address but 020, each followed by a STALL_COUNT read");
    for (int a = 4092; a >= 0; a -= 4) begin
      addr = 12'(a);
      if (addr == REG_STALLS) continue;
      if (addr == REG_PARITY) expect_reg(REG_PARITY, regs[5], '1, "PARITY_COUNT before its own write");
      if (addr == REG_CTRL || addr == REG_ROI) value = regs[addr[5:2]];
      else if (addr == REG_ERR) value = 32'h0;
      else value = 32'hFFFF_FFFF;
      axi_write(addr, value, 4'hF, resp);
      if (resp != (write_mapped(addr) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("write of %03h gave response %b, expected %b", addr, resp,
                       write_mapped(addr) ? RESP_OKAY : RESP_SLVERR));
      reg_read(REG_STALLS, data);
      if (data != frozen) fail($sformatf("write of %03h changed STALL_COUNT from %0d to %0d", addr, frozen, data));
    end

    note("registers after the writes");
    expect_reg(REG_ID, ID_VALUE, '1, "ID after the writes");
    expect_reg(REG_CTRL, regs[1], '1, "CTRL after the writes");
    expect_reg(REG_ROI, regs[2], '1, "ROI_LANES after the writes");
    expect_reg(REG_STATUS, regs[3], '1, "STATUS after the writes");
    expect_reg(REG_ERR, regs[4], '1, "ERR after the writes");
    expect_reg(REG_PARITY, 32'h0, '1, "PARITY_COUNT after its write");
    expect_reg(REG_STEPS, regs[6], '1, "STEP_COUNT after the writes");
    expect_reg(REG_ROWS, regs[7], '1, "ROW_COUNT after the writes");
    expect_reg(REG_STALLS, frozen, '1, "STALL_COUNT after the writes");
    reg_write(REG_STALLS, 32'h0, 4'b0100);
    expect_reg(REG_STALLS, frozen, '1, "STALL_COUNT after a write of byte 2");
    reg_write(REG_STALLS, 32'h0, 4'b0010);
    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after a write of byte 1");
    stall_summary();
  endtask

  // Leave a STALL_COUNT read waiting, with a clear ahead of it when asked
  task automatic hold_stall_responses(bit clear);
    int aw0 = aw_count;
    int ar0 = ar_count;
    drive_point();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = REG_STALLS;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = clear;
    s_axil_wvalid = clear;
    s_axil_araddr = REG_STALLS;
    s_axil_arvalid = 1'b1;
    while ((clear && aw_count == aw0) || ar_count == ar0) wait_cfg_edge();
    withdraw();
    while ((clear && pre_bvalid !== 1'b1) || pre_rvalid !== 1'b1) wait_cfg_edge();
    held_b = b_count;
    held_r = r_count;
  endtask

  // Reset one domain at a stall edge and read STALL_COUNT straight after
  task automatic test_stall_reset(bit core, bit cfg, bit srx);
    int rows [6] = '{40, 150, 90, 180, 60, 120};
    logic [31:0] count_before;
    logic [31:0] data;
    longint edges_before;
    int most;
    string kind;
    string what;
    bit hold;
    bit clear;
    int x;
    bring_up();
    begin_traffic(0);
    tready_pct = 80;
    if (core) kind = "core";
    else if (cfg) kind = "cfg";
    else kind = "sensor";

    // Meet sensor resets in planes with completion flags, so that a flushed row is told apart
    x = srx ? 3 : 2;
    for (int i = 0; i < 6; i++) begin
      what = $sformatf("%s reset at a stall edge in plane %0d", kind, x);
      hold = i % 2 == 1;
      clear = cfg && i == 5;
      wait_pos(x, rows[i]);
      reg_read(REG_STALLS, count_before);

      // Leave a read waiting at the reset, and at the last cfg reset a clear
      if (hold) hold_stall_responses(clear);
      wait_stall(what);
      note(what);
      if (!cfg) open_restarts(8'hFF);
      edges_before = stall_edges;
      pulse_resets(now() + 0.1, core, cfg, srx, hold);
      reg_read(REG_STALLS, data);
      if (core && hold && r_count == held_r)
        fail($sformatf("%s: STALL_COUNT read waiting at the reset lost", what));
      if (cfg && hold && (b_count != held_b || r_count != held_r + 1))
        fail($sformatf("%s: response waiting at the reset delivered after it", what));

      // Check the first read after the reset
      if (core && data > stall_edges - edges_before)
        fail($sformatf("%s: STALL_COUNT reads %0d after the reset, with %0d stall edges since",
                       what, data, stall_edges - edges_before));
      if (!core && !clear && data < count_before)
        fail($sformatf("%s: STALL_COUNT fell from %0d to %0d", what, count_before, data));
      if (clear && !stall_known(stall_clear_edge + 3)) begin
        fail($sformatf("%s: clear at core edge %0d older than the stall edge record", what, stall_clear_edge));
      end else if (clear) begin
        most = stalls_in(stall_clear_edge + 3, stall_read_edge - 1);
        if (data > most)
          fail($sformatf("%s: STALL_COUNT reads %0d, more than the %0d stall edges since the clear", what, data, most));
      end
      note($sformatf("%s: STALL_COUNT %0d before, %0d after", what, count_before, data));

      // Restart the windows
      if (cfg) begin
        expect_reg(REG_CTRL, 32'h0, '1, "CTRL after a cfg reset");
        wait_pos(x + 1, 60);
        expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after a cfg reset");
        expect_drained("RUN cleared by a cfg reset", x);
        open_restarts(8'hFF);
        reg_write(REG_CTRL, 32'h1);
        wait_pos(x + 2, 60);
        close_restarts();
        expect_restarts("RUN set after a cfg reset", x + 2, x + 2, 1, 1, END_WHOLE);
        x = x + 3;
      end else begin
        if (core) expect_reg(REG_CTRL, 32'h1, '1, "CTRL kept over a core reset");
        wait_pos(x + 1, 80);
        close_restarts();
        expect_restarts(what, x + 1, x + 1);
        if (srx) steps_uncertain();
        x = srx ? x + 4 : x + 2;
      end
      expect_err(32'h0, '1, what);
      expect_row_count(what);
    end
    if (srx) begin
      note($sformatf("%0d rows in flight at a sensor reset left with their completion flags cleared", flushed_rows));
      note($sformatf("%0d rows in flight at a sensor reset below n = 3 left with stale counts", stale_rows));
    end
    tready_pct = 100;
    finish_traffic(x, "stall reset");
    expect_counts("after resets");
    reg_read(REG_STALLS, data);
    note($sformatf("STALL_COUNT %0d at the end", data));
    stall_summary();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "regs":     test_regs();
      "roi":      test_roi();
      "silent":   test_silent();
      "stall":    test_stall();
      "skew":     test_skew();
      "length":   test_length();
      "lost_lookahead": test_lost_lookahead();
      "rst_core": test_reset(1, 0, 0);
      "rst_cfg":  test_reset(0, 1, 0);
      "rst_srx":  test_reset(0, 0, 1);
      "rst_all":  test_reset(1, 1, 1);
      "stop_row":         test_stop_row(0);
      "stop_row_srx":     test_stop_row(1);
      "rst_srx_no_edge":  test_reset_no_edge();
      "rst_core_stopped": test_core_reset_stopped();
      "rst_core_events":  test_core_reset_events();
      "test_mode":
        if (test_mode) test_scan_clock();
        else fail("test_mode must run alone, because it moves the bench clock to scan_clk");
      "gates":    test_gates();
      "stall_count":    test_stall_count();
      "stall_clear":    test_stall_clear();
      "stall_rst_core": test_stall_reset(1, 0, 0);
      "stall_rst_cfg":  test_stall_reset(0, 1, 0);
      "stall_rst_srx":  test_stall_reset(0, 0, 1);
      "stall_regs":     test_stall_regs();
      default:    fail({"unknown test ", test_name});
    endcase
  endtask

  // Run control

  int  limit_us = 160;
  real deadline_ns = 0.0;

  function automatic void split_tests(string list);
    int from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Put back the bench state that a test may leave, as a fresh start has it.
  // Counters that tests only compare with a value taken earlier start from 0
  // again too, so that a test logs the same figures merged or alone.
  task automatic restore_bench();
    // Clock and reset counters
    bench_live = 0;
    core_cycle = 0;
    core_rst_edges = 0;
    core_out_cycles = 0;
    cfg_rst_edges = 0;
    cfg_edges_in_core_rst = 0;
    cfg_edges_after_core_rst = 0;
    cycles_since_cfg_edge = 0;
    cfg_edge_t = test_origin;
    cfg_toggles_in_reset = 0;
    cfg_running_at_reset = 0;
    cfg_restart_due = 0;

    // Bench outputs
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;

    // Sensor lanes
    sensor_defaults();
    row_gap = 0;
    parity_every = 0;
    fast_ps = PEAK_PS;
    parity_sent = 0;
    srx_hold = 0;
    sweep.delete();
    sweep_first = 1 << 30;
    for (int k = 0; k < 8; k++) begin
      lane_plane[k] = 0;
      lane_row[k] = 0;
      lane_gap[k] = 0;
      short_len[k] = 0;
      cut_len[k] = 0;
      idle_count[k] = 0;
      srx_rise_t[k] = test_origin;
    end

    // AXI4-Lite master
    axi_forget();
    aw_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    cfg_edge_no = 0;
    aw_edge = -1;
    aw_time = test_origin;
    ar_edge = -1;
    held_b = 0;
    held_r = 0;

    // Stream sink, with the random sequence started again from the seed
    tready_pct = 100;
    tready_low = 0;
    ready_at_read = 0;
    stall_left = 0;
    stall_armed = 0;
    stall_q = -1;
    rng = 32'h9E37_79B9 ^ seed;
    row_nbeats = 0;
    rows_seen = 0;
    last_beat_cycle = 0;
    last_tlast_cycle = 0;
    hold_valid = 0;

    // STALL_COUNT reference
    foreach (stall_tag[i]) stall_tag[i] = -1;
    stall_now = 0;
    stall_edges = 0;
    edge_valid = 0;
    edge_ready = 1;
    edge_latch_t = test_origin;
    tvalid_drop_t = test_origin - 1.0;
    cfg_rise_edge = -1;
    cfg_rise_prev = -1;
    stall_clear_edge = -1;
    stall_clear_at = -1;
    stall_reads = 0;
    stall_reads_apart = 0;
    stall_reads_late = 0;
    stall_read_edge = -1;
    stall_read_early = 0;
    stall_read_late = 0;

    // Reference model
    run_candidates.delete();
    run_on = 0;
    run_seq0 = 0;
    exp_n = 0;
    exp_index = 0;
    seq_from_zero = 1;
    restart_ok = 0;
    flush_ok = 0;
    run_flushed = 0;
    lanes_ok.delete();
    restarts.delete();
    restart_mark = 0;
    steps_model = 0;
    steps_known = 1;
    parity_base = 0;
    rows_checked = 0;
    flushed_rows = 0;
    stale_rows = 0;
    rows_cut = 0;
    for (int s = 0; s < 64; s++) begin
      plane_rows[s] = 0;
      plane_rows_id[s] = -1;
    end
    meas_plane0 = -1;
    meas_plane1 = -1;
    meas_cycle0 = -1;
    meas_cycle1 = -1;
  endtask

  // Start the next test on a core clock period boundary, so that every clock
  // edge keeps its place relative to the test's origin. The 20 ns lets each
  // lane finish its cycle and wait for the new phase.
  task automatic next_origin();
    longint now_ps;
    now_ps = longint'(now() * 1000.0 + 0.5);
    test_origin = ((now_ps + 20000) / core_period_ps + 1) * core_period_ps / 1000.0;
    test_index++;
    deadline_ns = test_origin + limit_us * 1000.0;
    srx_hold = 0;
    wait_until(test_origin);
    for (int k = 0; k < 8; k++)
      if (lane_test[k] != test_index)
        fail($sformatf("lane %0d still running at the start of test %s", k, test_name));
  endtask

  initial begin
    int errors_before;
    string failed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("resume_ns=%f", resume_ns));
    split_tests(test_name);
    test_mode = test_name == "test_mode";
    core_half_ps = test_mode ? SCAN_PERIOD_PS / 2 : $rtoi(period_ns * 500.0 + 0.5);
    core_period_ps = 2 * core_half_ps;
    deadline_ns = limit_us * 1000.0;
    failed = "";

    foreach (test_names[i]) begin
      errors_before = errors;
      test_name = test_names[i];
      if (i > 0) next_origin();
      restore_bench();
      sensors_set = 1;
      note($sformatf("test %s, core period %0d ps", test_name, core_period_ps));

      // Assert the resets with an edge. The synchronizers assert asynchronously,
      // and CFG_CLK is stopped while the core is in reset.
      wait_until(test_origin + 0.1);
      assert_resets(1, 1, 1);
      wait_until(test_origin + 1.0);
      run_test();
      bench_live = 0;

      // Report the test
      note($sformatf("%0d output rows checked", rows_checked));
      if (errors == errors_before) begin
        $display("TEST PASS %s", test_name);
      end else begin
        $display("TEST FAIL %s: %0d errors", test_name, errors - errors_before);
        failed = {failed, failed == "" ? "" : ", ", test_name};
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, failed);
    $finish;
  end

  // Watchdog, restarted at the start of each test
  initial begin
    wait (deadline_ns > 0.0);
    while (now() < deadline_ns - 0.001) #(deadline_ns - now());
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
