// Row-step sequencer

module swi_step_seq
  import swi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Lane reports
  input  logic [LANES*FIFO_PTR_BITS-1:0] rpt_rows,
  input  logic [LANES*FIFO_PTR_BITS-1:0] rpt_rd,
  input  logic [LANES*4-1:0]             rpt_start,
  input  logic [LANES*4-1:0]             rpt_lost,
  input  logic [LANES-1:0]               rpt_flush,
  input  logic [LANES-1:0]               rpt_overflow,
  input  logic [LANES-1:0]               rpt_length,
  input  logic [LANES-1:0]               rpt_parity,

  // Control registers
  input  logic                           ctrl_run,
  input  logic [LANES-1:0]               roi_lanes,
  input  logic [17:0]                    err_clear,
  input  logic                           parity_clear,

  // Output gather
  input  logic                           row_done,

  // Step command
  output logic [LANES-1:0]               step_valid,
  output logic [LANES-1:0]               step_drop,
  output logic [ROW_BITS-1:0]            step_row,
  output logic                           step_first,
  output logic                           step_out,

  // Plane ring
  output logic                           ring_read,
  output logic [ROW_BITS-1:0]            ring_row,
  output logic [SLOT_BITS-1:0]           ring_slot,
  output logic                           ring_use4,
  output logic                           ring_use8,
  output logic                           ring_use16,

  // Output rows
  output logic                           out_issue,
  output logic [ROW_BITS-1:0]            out_row,
  output logic [2:0]                     out_complete,
  output logic [4:0]                     out_plane,
  output logic [4:0]                     out_beats,
  output logic                           out_taint,

  // Clock gate enables
  output logic                           ring_west_en,
  output logic                           ring_east_en,
  output logic                           gather_en,

  // Status
  output logic                           status_run,
  output logic                           status_align,
  output logic                           status_full,
  output logic [LANES-1:0]               status_roi,
  output logic [17:0]                    err_status,
  output logic [15:0]                    parity_count,
  output logic [31:0]                    step_count
);

  localparam int PTR = FIFO_PTR_BITS;
  localparam int HEAD_ENTRIES = 4;
  localparam int PLANE_BITS = 5;
  localparam int WINDOW_BITS = 5;

  // Hazard spacings count issue phases, so an output step waits 13 step periods and a
  // row-0 step 4 periods after the last one, and a pause in the steps counts too
  localparam logic [1:0] ROW0_SPACING = 2'd3;
  localparam logic [3:0] OUT_SPACING = 4'd12;
  localparam logic [2:0] RING_HOLD = 3'd5;
  localparam logic [5:0] GATHER_HOLD = 6'd32;

  // Wait for the control registers after a core reset
  // CFG_CLK stops during a core reset, so the control registers hold no
  // defined value until its first edge after the release. Take them as 0
  // for eight cycles.
  logic [3:0] ctrl_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_wait <= '0;
    else if (!ctrl_wait[3])
      ctrl_wait <= ctrl_wait + 4'd1;
  end

  // Capture reports and controls
  logic [LANES*PTR-1:0] rows_q;
  logic [LANES*PTR-1:0] rd_q;
  logic [LANES*4-1:0]   start_q;
  logic [LANES*4-1:0]   lost_q;
  logic [LANES-1:0]     flush_q;
  logic [LANES-1:0]     overflow_q;
  logic [LANES-1:0]     length_q;
  logic [LANES-1:0]     parity_q;
  logic                 ctrl_run_q;
  logic [LANES-1:0]     roi_q;
  logic [17:0]          err_clear_q;
  logic [17:0]          err_clear_last;
  logic                 parity_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_q <= '0;
      rd_q <= '0;
      start_q <= '0;
      lost_q <= '0;
      flush_q <= '0;
      overflow_q <= '0;
      length_q <= '0;
      parity_q <= '0;
      ctrl_run_q <= 1'b0;
      roi_q <= '0;
      err_clear_q <= '0;
      err_clear_last <= '0;
      parity_clear_q <= 1'b0;
    end else begin
      rows_q <= rpt_rows;
      rd_q <= rpt_rd;
      start_q <= rpt_start;
      lost_q <= rpt_lost;
      flush_q <= rpt_flush;
      overflow_q <= rpt_overflow;
      length_q <= rpt_length;
      parity_q <= rpt_parity;
      ctrl_run_q <= ctrl_run & ctrl_wait[3];
      roi_q <= roi_lanes & {LANES{ctrl_wait[3]}};
      err_clear_q <= err_clear;
      err_clear_last <= err_clear_q;
      parity_clear_q <= parity_clear;
    end
  end

  // Toggle the issue phase
  logic issue_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_phase <= 1'b0;
    else
      issue_phase <= !issue_phase;
  end

  // Hold the sequencer state
  logic                   state_align;
  logic                   state_run;
  logic                   taken_run;
  logic [LANES-1:0]       taken_roi;
  logic [LANES-1:0]       active;
  logic [4:0]             active_beats;
  logic [LANES-1:0][PTR-1:0] popped;
  logic [ROW_BITS-1:0]    row_q;
  logic [WINDOW_BITS-1:0] n_q;
  logic [3:0]             q_q;
  logic [PLANE_BITS-1:0]  plane_q;
  logic [1:0]             row0_wait;
  logic [3:0]             out_wait;
  logic [1:0]             rows_held;
  logic                   waiting;
  logic [11:0]            wait_count;

  // Find each lane's head entry
  logic [LANES-1:0] head_row;
  logic [LANES-1:0] head_start;
  logic [LANES-1:0] head_lost;
  logic [LANES-1:0] head_full;

  for (genvar k = 0; k < LANES; k++) begin : gen_head
    logic [PTR-1:0] avail;
    logic [PTR-1:0] ahead;

    assign avail = rows_q[k*PTR +: PTR] - popped[k];
    assign ahead = popped[k] - rd_q[k*PTR +: PTR];

    // A count above the FIFO depth is a flush in progress, never rows
    assign head_row[k] = !flush_q[k] && avail != '0 && avail <= PTR'(FIFO_DEPTH) && ahead < PTR'(HEAD_ENTRIES);
    assign head_start[k] = start_q[k*HEAD_ENTRIES + int'(ahead[1:0])];
    assign head_lost[k] = lost_q[k*HEAD_ENTRIES + int'(ahead[1:0])];
    assign head_full[k] = avail == PTR'(FIFO_DEPTH);
  end

  // Count the lanes of the next control values
  logic [3:0] new_lanes;

  always_comb begin
    new_lanes = '0;
    for (int k = 0; k < LANES; k++)
      new_lanes = new_lanes + 4'(ctrl_run_q && roi_q[k]);
  end

  // Register the issue conditions between issue phases
  logic [LANES-1:0]  lane_row;
  logic [LANES-1:0]  lane_start;
  logic [LANES-1:0]  lane_cont;
  logic [LANES-1:0]  lane_lost;
  logic [LANES-1:0]  lane_full;
  logic              row_last;
  logic              q_last;
  logic              out_cont;
  logic              row0_ok;
  logic              out_ok;
  logic              expired;
  logic              pending;
  logic              new_run;
  logic [LANES-1:0]  new_roi;
  logic [LANES-1:0]  new_active;
  logic              new_busy;
  logic [4:0]        new_beats;
  logic [ROW_BITS-1:0] row_next;

  assign row_next = row_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_row <= '0;
      lane_start <= '0;
      lane_cont <= '0;
      lane_lost <= '0;
      lane_full <= '0;
      row_last <= 1'b0;
      q_last <= 1'b0;
      out_cont <= 1'b0;
      row0_ok <= 1'b0;
      out_ok <= 1'b0;
      expired <= 1'b0;
      pending <= 1'b0;
      new_run <= 1'b0;
      new_roi <= '0;
      new_active <= '0;
      new_busy <= 1'b0;
      new_beats <= '0;
    end else begin
      lane_row <= head_row;
      lane_start <= head_row & head_start;
      lane_cont <= head_row & ~head_start;
      lane_lost <= head_row & head_start & head_lost;
      lane_full <= head_row & head_full;
      row_last <= &row_q;
      q_last <= &q_q;
      out_cont <= out_phase(q_q) == row_next[3:0];
      row0_ok <= row0_wait == '0;
      out_ok <= (rows_held < 2'd2 || row_done) && out_wait == '0;
      expired <= &wait_count;
      pending <= ctrl_run_q != taken_run || roi_q != taken_roi;
      new_run <= ctrl_run_q;
      new_roi <= roi_q;
      new_active <= ctrl_run_q ? roi_q : '0;
      new_busy <= new_lanes != '0;
      new_beats <= 5'(new_lanes) + 5'({new_lanes, 1'b0});
    end
  end

  // Combine the lanes' conditions
  logic ready_all;
  logic start_all;
  logic cont_all;
  logic new_start_all;
  logic lost_any;
  logic full_any;
  logic flush_any;

  assign ready_all = &(~active | lane_row);
  assign start_all = &(~active | lane_start);
  assign cont_all = &(~active | lane_cont);
  assign new_start_all = &(~new_active | lane_start);
  assign lost_any = |(active & lane_lost);
  assign full_any = |(active & lane_full);
  assign flush_any = |(active & flush_q);

  // Decide the step
  logic state_idle;
  logic run_live;
  logic run_take;
  logic run_start;
  logic run_cont;
  logic run_misalign;
  logic run_wait;
  logic run_expire;
  logic align_restart;
  logic take;
  logic take_step;
  logic step_cont;
  logic step_advance;
  logic step_restart;
  logic step;
  logic step_plane;
  logic step_output;
  logic [LANES-1:0] lanes_used;
  logic [LANES-1:0] drop;

  assign state_idle = !state_align && !state_run;
  assign run_live = state_run && !flush_any;
  assign run_take = run_live && pending && start_all && row0_ok && out_ok;
  assign run_start = run_live && !pending && start_all && row0_ok && (out_ok || !(lost_any || q_last));
  assign run_cont = run_live && cont_all && !row_last && (out_ok || !out_cont);
  assign run_misalign = run_live && ((ready_all && !start_all && !cont_all) || (cont_all && row_last));
  assign run_wait = run_live && !ready_all;
  assign run_expire = run_wait && pending && expired;
  assign align_restart = state_align && !pending && start_all && !full_any && row0_ok && out_ok;

  assign take = issue_phase && (run_take || run_expire || (state_align && pending) || (state_idle && pending));
  assign take_step = run_take && new_busy && new_start_all;

  assign step_cont = issue_phase && run_cont;
  assign step_advance = issue_phase && run_start && !lost_any;
  assign step_restart = issue_phase && (take_step || align_restart || (run_start && lost_any));
  assign step = step_cont || step_advance || step_restart;
  assign step_plane = step_advance || step_restart;
  assign step_output = step_restart || (step_advance && q_last) || (step_cont && out_cont);

  assign lanes_used = take ? new_active : active;

  // Drop inactive lanes' rows always, and heads that cannot start a plane while aligning
  always_comb begin
    drop = '0;
    if (issue_phase) begin
      drop = ~lanes_used & lane_row;
      if (state_align && !pending)
        drop = drop | (active & (lane_cont | lane_full));
    end
  end

  // Form the step
  function automatic logic [5:0] window_flags(input logic [WINDOW_BITS-1:0] n);
    window_flags[0] = n >= 5'd4;
    window_flags[1] = n >= 5'd8;
    window_flags[2] = n >= 5'd16;
    window_flags[3] = n >= 5'd3;
    window_flags[4] = n >= 5'd7;
    window_flags[5] = n >= 5'd15;
  endfunction

  logic [WINDOW_BITS-1:0] n_advance;
  logic [ROW_BITS-1:0]    step_row_d;
  logic [WINDOW_BITS-1:0] step_n;
  logic [3:0]             step_q;
  logic [PLANE_BITS-1:0]  step_plane_number;
  logic [5:0]             step_flags;
  logic                   step_first_d;

  assign n_advance = n_q[4] ? n_q : n_q + 1'b1;

  always_comb begin
    if (step_cont) begin
      step_row_d = row_next;
      step_n = n_q;
      step_q = q_q;
      step_plane_number = plane_q;
      step_flags = window_flags(n_q);
      step_first_d = n_q == '0;
    end else if (step_advance) begin
      step_row_d = '0;
      step_n = n_advance;
      step_q = q_q + 1'b1;
      step_plane_number = plane_q + 1'b1;
      step_flags = window_flags(n_advance);
      step_first_d = 1'b0;
    end else begin
      step_row_d = '0;
      step_n = '0;
      step_q = '0;
      step_plane_number = plane_q + 1'b1;
      step_flags = '0;
      step_first_d = 1'b1;
    end
  end

  // Advance the state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_align <= 1'b0;
      state_run <= 1'b0;
      taken_run <= 1'b0;
      taken_roi <= '0;
      active <= '0;
      active_beats <= '0;
    end else if (take) begin
      taken_run <= new_run;
      taken_roi <= new_roi;
      active <= new_active;
      active_beats <= new_beats;
      state_align <= new_busy && !take_step;
      state_run <= take_step;
    end else if (issue_phase && (flush_any || run_misalign) && state_run) begin
      state_align <= 1'b1;
      state_run <= 1'b0;
    end else if (step_restart) begin
      state_align <= 1'b0;
      state_run <= 1'b1;
    end
  end

  // Track the position in the plane and the windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      n_q <= '0;
      q_q <= '0;
      plane_q <= '1;
    end else if (step) begin
      row_q <= step_row_d;
      n_q <= step_n;
      q_q <= step_q;
      plane_q <= step_plane_number;
    end
  end

  // Count pops per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (flush_q[k])
          popped[k] <= '0;
        else if (drop[k] || (step && lanes_used[k]))
          popped[k] <= popped[k] + 1'b1;
      end
    end
  end

  // Time the hazards in issue phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_wait <= '0;
      out_wait <= '0;
    end else if (issue_phase) begin
      if (step_plane)
        row0_wait <= ROW0_SPACING;
      else if (row0_wait != '0)
        row0_wait <= row0_wait - 1'b1;
      if (step_output)
        out_wait <= OUT_SPACING;
      else if (out_wait != '0)
        out_wait <= out_wait - 1'b1;
    end
  end

  // Count rows held in the gather
  always_ff @(posedge clk) begin
    if (!rst_n)
      rows_held <= '0;
    else if (step_output && !(row_done && rows_held != '0))
      rows_held <= rows_held + 1'b1;
    else if (!step_output && row_done && rows_held != '0)
      rows_held <= rows_held - 1'b1;
  end

  // Time a wait for rows in RUN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      if (issue_phase)
        waiting <= run_wait;
      if (!waiting)
        wait_count <= '0;
      else if (wait_count != '1)
        wait_count <= wait_count + 1'b1;
    end
  end

  // Drive the step command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
      step_drop <= '0;
      step_row <= '0;
      step_first <= 1'b0;
      step_out <= 1'b0;
    end else begin
      step_valid <= step ? lanes_used : '0;
      step_drop <= drop;
      step_out <= step_output;
      if (step) begin
        step_row <= step_row_d;
        step_first <= step_first_d;
      end
    end
  end

  // Drive the ring read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= 1'b0;
      ring_row <= '0;
      ring_slot <= '0;
      ring_use4 <= 1'b0;
      ring_use8 <= 1'b0;
      ring_use16 <= 1'b0;
    end else begin
      ring_read <= step;
      if (step) begin
        ring_row <= step_row_d;
        ring_slot <= step_plane_number[SLOT_BITS-1:0];
        ring_use4 <= step_flags[0];
        ring_use8 <= step_flags[1];
        ring_use16 <= step_flags[2];
      end
    end
  end

  // Announce output rows
  logic flush_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_issue <= 1'b0;
      out_row <= '0;
      out_complete <= '0;
      out_plane <= '0;
      out_beats <= '0;
      flush_seen <= 1'b0;
      out_taint <= 1'b0;
    end else begin
      out_issue <= step_output;
      if (step_output) begin
        out_row <= step_row_d;
        out_complete <= step_flags[5:3];
        out_plane <= step_plane_number;
        out_beats <= take ? new_beats : active_beats;
      end
      flush_seen <= flush_any;
      out_taint <= flush_any && !flush_seen;
    end
  end

  // Enable the ring halves from E+1 to E+6 of every step they see
  logic [1:0]      ring_en;
  logic [1:0][2:0] ring_hold;

  for (genvar h = 0; h < 2; h++) begin : gen_ring_gate
    logic busy;
    logic load;

    assign busy = ring_hold[h] != '0;
    assign load = step && (busy || |lanes_used[h*HALF_LANES +: HALF_LANES]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_en[h] <= 1'b1;
        ring_hold[h] <= '0;
      end else begin
        ring_en[h] <= load || busy;
        if (load)
          ring_hold[h] <= RING_HOLD;
        else if (busy)
          ring_hold[h] <= ring_hold[h] - 1'b1;
      end
    end
  end

  assign ring_west_en = ring_en[0];
  assign ring_east_en = ring_en[1];

  // Enable the gather from an output step to the end of its chain and while it holds rows
  logic [5:0] gather_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_en <= 1'b1;
      gather_hold <= '0;
    end else begin
      gather_en <= step_output || gather_hold != '0 || rows_held != '0;
      if (step_output)
        gather_hold <= GATHER_HOLD;
      else if (gather_hold != '0)
        gather_hold <= gather_hold - 1'b1;
    end
  end

  // Keep the error flags, set wins over the clear
  logic [17:0] err_set;
  logic [17:0] err_clear_edge;

  assign err_set = {run_wait && full_any && issue_phase, run_misalign && issue_phase, length_q, overflow_q};

  // Apply each clear once, on its first core cycle, so a set in the second stays
  assign err_clear_edge = err_clear_q & ~err_clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      err_status <= '0;
    else
      err_status <= (err_status & ~err_clear_edge) | err_set;
  end

  // Count parity errors, the clear wins
  logic [3:0]  parity_lanes;
  logic [3:0]  parity_sum;
  logic [16:0] parity_next;

  always_comb begin
    parity_lanes = '0;
    for (int k = 0; k < LANES; k++)
      parity_lanes = parity_lanes + 4'(parity_q[k]);
  end

  assign parity_next = {1'b0, parity_count} + 17'(parity_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_sum <= '0;
      parity_count <= '0;
    end else begin
      parity_sum <= parity_lanes;
      if (parity_clear_q)
        parity_count <= '0;
      else if (parity_next[16])
        parity_count <= '1;
      else
        parity_count <= parity_next[15:0];
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      status_full <= 1'b0;
    end else begin
      if (step)
        step_count <= step_count + 1'b1;
      status_full <= state_run && n_q >= 5'd15;
    end
  end

  assign status_run = taken_run;
  assign status_align = state_align;
  assign status_roi = active;

endmodule
