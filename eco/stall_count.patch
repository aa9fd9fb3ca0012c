diff -ruN a/rtl/rorqual_swi.sv b/rtl/rorqual_swi.sv
--- a/rtl/rorqual_swi.sv
+++ b/rtl/rorqual_swi.sv
@@ -143,6 +143,7 @@
   logic [LANES-1:0]                   roi_lanes;
   logic [17:0]                        err_clear;
   logic                               parity_clear;
+  logic                               stall_clear;
   logic                               status_run;
   logic                               status_align;
   logic                               status_full;
@@ -151,6 +152,7 @@
   logic [15:0]                        parity_count;
   logic [31:0]                        step_count;
   logic [31:0]                        row_count;
+  logic [31:0]                        stall_count;
 
   // Clock root and reset synchronizers
   swi_clock_root u_clock_root (
@@ -345,6 +347,17 @@
     .gather_busy   (gather_busy)
   );
 
+  // Output stall counter
+  // Clock it from the root, not the gather's gate, to count while that gate is closed
+  swi_stall_count u_stall (
+    .clk    (core_clk_root),
+    .rst_n  (core_rst_sync_n),
+    .tvalid (m_axis_tvalid),
+    .tready (m_axis_tready),
+    .clear  (stall_clear),
+    .count  (stall_count)
+  );
+
   // Control and status registers
   swi_cfg_regs u_regs (
     .clk            (cfg_clk),
@@ -371,6 +384,7 @@
     .roi_lanes      (roi_lanes),
     .err_clear      (err_clear),
     .parity_clear   (parity_clear),
+    .stall_clear    (stall_clear),
     .status_run     (status_run),
     .status_align   (status_align),
     .status_full    (status_full),
@@ -378,7 +392,8 @@
     .err_status     (err_status),
     .parity_count   (parity_count),
     .step_count     (step_count),
-    .row_count      (row_count)
+    .row_count      (row_count),
+    .stall_count    (stall_count)
   );
 
   // Lane partitions, lane 0 at the west; the chain runs east to west
diff -ruN a/rtl/swi_cfg_regs.sv b/rtl/swi_cfg_regs.sv
--- a/rtl/swi_cfg_regs.sv
+++ b/rtl/swi_cfg_regs.sv
@@ -27,6 +27,7 @@
   output logic [7:0]  roi_lanes,
   output logic [17:0] err_clear,
   output logic        parity_clear,
+  output logic        stall_clear,
 
   input  logic        status_run,
   input  logic        status_align,
@@ -35,20 +36,22 @@
   input  logic [17:0] err_status,
   input  logic [15:0] parity_count,
   input  logic [31:0] step_count,
-  input  logic [31:0] row_count
+  input  logic [31:0] row_count,
+  input  logic [31:0] stall_count
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5357_4901;
 
   // Register word offsets
-  localparam logic [2:0] REG_ID = 3'd0;
-  localparam logic [2:0] REG_CTRL = 3'd1;
-  localparam logic [2:0] REG_ROI_LANES = 3'd2;
-  localparam logic [2:0] REG_STATUS = 3'd3;
-  localparam logic [2:0] REG_ERR = 3'd4;
-  localparam logic [2:0] REG_PARITY_COUNT = 3'd5;
-  localparam logic [2:0] REG_STEP_COUNT = 3'd6;
-  localparam logic [2:0] REG_ROW_COUNT = 3'd7;
+  localparam logic [3:0] REG_ID = 4'd0;
+  localparam logic [3:0] REG_CTRL = 4'd1;
+  localparam logic [3:0] REG_ROI_LANES = 4'd2;
+  localparam logic [3:0] REG_STATUS = 4'd3;
+  localparam logic [3:0] REG_ERR = 4'd4;
+  localparam logic [3:0] REG_PARITY_COUNT = 4'd5;
+  localparam logic [3:0] REG_STEP_COUNT = 4'd6;
+  localparam logic [3:0] REG_ROW_COUNT = 4'd7;
+  localparam logic [3:0] REG_STALL_COUNT = 4'd8;
 
   logic        core_ready;
   logic        port_enable;
@@ -59,7 +62,7 @@
   logic [2:0]  write_strb;
   logic        write_start;
   logic        write_fire;
-  logic [2:0]  write_index;
+  logic [3:0]  write_index;
   logic        write_mapped;
   logic        write_okay;
   logic [17:0] write_bits;
@@ -70,7 +73,7 @@
   logic [11:2] read_addr;
   logic        read_start;
   logic        read_fire;
-  logic [2:0]  read_index;
+  logic [3:0]  read_index;
   logic        read_mapped;
   logic [31:0] read_value;
   logic        rvalid_q;
@@ -123,8 +126,8 @@
   end
 
   // Decode the write
-  assign write_index = write_addr[4:2];
-  assign write_mapped = (write_addr[11:5] == '0);
+  assign write_index = write_addr[5:2];
+  assign write_mapped = (write_addr[11:6] == '0);
   assign write_bits = write_data & {{2{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
 
   always_comb begin
@@ -132,7 +135,8 @@
       REG_CTRL,
       REG_ROI_LANES,
       REG_ERR,
-      REG_PARITY_COUNT:
+      REG_PARITY_COUNT,
+      REG_STALL_COUNT:
         write_okay = write_mapped;
       default:
         write_okay = 1'b0;
@@ -146,6 +150,7 @@
       roi_lanes <= 8'hFF;
       err_clear <= '0;
       parity_clear <= 1'b0;
+      stall_clear <= 1'b0;
     end else begin
       if (write_fire && write_mapped && write_index == REG_CTRL && write_strb[0])
         ctrl_run <= write_data[0];
@@ -156,6 +161,7 @@
       else
         err_clear <= '0;
       parity_clear <= write_fire & write_mapped & (write_index == REG_PARITY_COUNT) & (|write_strb[1:0]);
+      stall_clear <= write_fire & write_mapped & (write_index == REG_STALL_COUNT) & (|write_strb[1:0]);
     end
   end
 
@@ -169,8 +175,8 @@
   end
 
   // Select the read data
-  assign read_index = read_addr[4:2];
-  assign read_mapped = (read_addr[11:5] == '0);
+  assign read_index = read_addr[5:2];
+  assign read_mapped = (read_addr[11:6] == '0) && (read_index <= REG_STALL_COUNT);
 
   always_comb begin
     case (read_index)
@@ -190,6 +196,10 @@
         read_value = step_count;
       REG_ROW_COUNT:
         read_value = row_count;
+      REG_STALL_COUNT:
+        read_value = stall_count;
+      default:
+        read_value = 32'd0;
     endcase
   end
 
diff -ruN a/rtl/swi_stall_count.sv b/rtl/swi_stall_count.sv
--- a/rtl/swi_stall_count.sv
+++ b/rtl/swi_stall_count.sv
@@ -0,0 +1,45 @@
+// Output stall counter
+
+module swi_stall_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        tvalid,
+  input  logic        tready,
+  input  logic        clear,
+  output logic [31:0] count
+);
+
+  logic        stall_q;
+  logic        clear_q;
+  logic [31:0] count_q;
+
+  // Register the stall edge
+  // The counter works from this flop, not from the ports, to keep its adder
+  // off the m_axis_tready input path, which is the block's worst setup path.
+  always_ff @(posedge clk) begin
+    stall_q <= tvalid & ~tready;
+  end
+
+  // Take the clear into the core domain
+  // One flop receives the CFG_CLK pulse, as for PARITY_COUNT, so that a single
+  // path crosses and takes the hold padding instead of every bit of the count.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      clear_q <= 1'b0;
+    else
+      clear_q <= clear;
+  end
+
+  // Count stall edges, the clear wins
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      count_q <= '0;
+    else if (clear_q)
+      count_q <= '0;
+    else if (stall_q && count_q != '1)
+      count_q <= count_q + 32'd1;
+  end
+
+  assign count = count_q;
+
+endmodule
diff -ruN a/model/mutation_check.py b/model/mutation_check.py
--- a/model/mutation_check.py
+++ b/model/mutation_check.py
@@ -67,6 +67,12 @@
      "self.parity_count = min(self.parity_count + 1, PARITY_MAX)\n            return"),
     ("parity_high_half_ignored", "swi_model.py", "if parity != row_parity(event.data):",
      "if parity[0] != row_parity(event.data)[0]:"),
+    ("stall_count_wraps", "swi_model.py", "min(self.stall_count + event.edges, STALL_MAX)",
+     "(self.stall_count + event.edges) & STALL_MAX"),
+    ("stall_counted_in_reset", "swi_model.py", "        if self.core_in_reset:\n            return\n        self.stall_count",
+     "        self.stall_count"),
+    ("stall_clear_ignored", "swi_model.py", "    def _clear_stall(self, event):\n        self.stall_count = 0",
+     "    def _clear_stall(self, event):\n        pass"),
     ("format_parity_swapped", "swi_run.py", "parity={event.parity[0]}{event.parity[1]}",
      "parity={event.parity[1]}{event.parity[0]}"),
     ("tlast_on_first_beat", "swi_run.py", "last = int(index == len(beats) - 1)", "last = int(index == 0)"),
diff -ruN a/model/swi_model.py b/model/swi_model.py
--- a/model/swi_model.py
+++ b/model/swi_model.py
@@ -19,6 +19,7 @@
 BEATS_PER_LANE = LANE_PIXELS * COUNT_BITS // BEAT_BITS
 ALL_LANES = (1 << LANES) - 1
 PARITY_MAX = 0xFFFF
+STALL_MAX = 0xFFFFFFFF
 
 # ERR register fields
 ERR_ALIGN = 1 << 16
@@ -133,6 +134,17 @@
     pass
 
 
+@dataclass
+class Stall:
+    """CORE_CLK edges with TVALID high and TREADY low."""
+    edges: int
+
+
+@dataclass
+class ClearStall:
+    pass
+
+
 # Results
 
 @dataclass
@@ -201,6 +213,7 @@
             "PARITY_COUNT": self.parity_count,
             "STEP_COUNT": self.step_count & 0xFFFFFFFF,
             "ROW_COUNT": self.row_count & 0xFFFFFFFF,
+            "STALL_COUNT": self.stall_count,
         }
 
     # Event dispatch
@@ -224,6 +237,8 @@
             Skew: self._skew,
             ClearErr: self._clear_err,
             ClearParity: self._clear_parity,
+            Stall: self._stall,
+            ClearStall: self._clear_stall,
         }[type(event)]
         handler(event)
         self._advance()
@@ -243,6 +258,7 @@
         self.parity_count = 0
         self.step_count = 0
         self.row_count = 0
+        self.stall_count = 0
         self.recent_steps = deque(maxlen=4)
 
     def _active(self):
@@ -462,3 +478,12 @@
 
     def _clear_parity(self, event):
         self.parity_count = 0
+
+    def _stall(self, event):
+        # TVALID is held low while the core domain is in reset
+        if self.core_in_reset:
+            return
+        self.stall_count = min(self.stall_count + event.edges, STALL_MAX)
+
+    def _clear_stall(self, event):
+        self.stall_count = 0
diff -ruN a/model/tests/test_swi_model.py b/model/tests/test_swi_model.py
--- a/model/tests/test_swi_model.py
+++ b/model/tests/test_swi_model.py
@@ -10,8 +10,8 @@
 
 import swi_run  # noqa: E402
 from swi_model import (  # noqa: E402
-    ALL_LANES, ERR_ALIGN, ERR_SKEW, LANES, ROWS, WINDOWS, ClearErr, ClearParity, CfgReset,
-    CoreRelease, CoreReset, Row, Skew, SrxRelease, SrxReset, SwiModel, Timeout, WriteCtrl,
+    ALL_LANES, ERR_ALIGN, ERR_SKEW, LANES, ROWS, WINDOWS, ClearErr, ClearParity, ClearStall, CfgReset,
+    CoreRelease, CoreReset, Row, Skew, SrxRelease, SrxReset, Stall, SwiModel, Timeout, WriteCtrl,
     WriteRoi, out_phase, row_parity,
 )
 
@@ -384,6 +384,28 @@
     assert model.registers()["PARITY_COUNT"] == 0xFFFF
 
 
+def test_stall_count_adds_saturates_and_clears():
+    model = running()
+    model.run([Stall(100), Stall(23)])
+    assert model.registers()["STALL_COUNT"] == 123
+    model.apply(ClearStall())
+    assert model.registers()["STALL_COUNT"] == 0
+    model.stall_count = 0xFFFFFFF0
+    model.apply(Stall(0x20))
+    assert model.registers()["STALL_COUNT"] == 0xFFFFFFFF
+    model.apply(Stall(1))
+    assert model.registers()["STALL_COUNT"] == 0xFFFFFFFF
+
+
+def test_stall_count_resets_with_the_core_only():
+    model = running([Stall(7), CfgReset(), Stall(3)])
+    assert model.registers()["STALL_COUNT"] == 10
+    model.run([CoreReset(), Stall(5)])
+    assert model.registers()["STALL_COUNT"] == 0
+    model.run([CoreRelease(), Stall(2)])
+    assert model.registers()["STALL_COUNT"] == 2
+
+
 def test_err_clear_is_write_one_to_clear():
     planes = random_planes(3, seed=24)
     events = stream(planes[:1]) + plane_rows(planes[1], skip={(3, 10)}) + stream(planes[2:])
diff -ruN a/tb/rorqual_swi_tb.sv b/tb/rorqual_swi_tb.sv
--- a/tb/rorqual_swi_tb.sv
+++ b/tb/rorqual_swi_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] REG_PARITY    = 12'h014;
   localparam logic [11:0] REG_STEPS     = 12'h018;
   localparam logic [11:0] REG_ROWS      = 12'h01C;
+  localparam logic [11:0] REG_STALLS    = 12'h020;
   localparam logic [31:0] ID_VALUE      = 32'h5357_4901;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -569,6 +570,7 @@
     r_due = 0;
     b_hold = 0;
     r_hold = 0;
+    stall_axi_forget();
   endtask
 
   always @(posedge cfg_clk_out) begin
@@ -580,6 +582,7 @@
     bit in_reset;
     bit withheld;
     cfg_edge_no++;
+    stall_cfg_rise();
     if (!cfg_rst_n) cfg_rst_edges++;
     else cfg_rst_edges = 0;
     cfg_edges_in_core_rst = core_rst_n ? 0 : cfg_edges_in_core_rst + 1;
@@ -630,23 +633,27 @@
         w_owed = 0;
         b_count++;
         b_resp_last = pre_bresp;
+        stall_write_done(pre_bresp);
       end
       if (aw_fire && w_fire) begin
         w_owed = 1;
         aw_count++;
         aw_edge = cfg_edge_no;
         aw_time = now();
+        stall_write_taken(s_axil_awaddr, s_axil_wstrb);
       end
       if (r_fire) begin
         r_owed = 0;
         r_count++;
         r_resp_last = pre_rresp;
         r_data_last = pre_rdata;
+        stall_read_done(pre_rresp, pre_rdata);
       end
       if (ar_fire) begin
         r_owed = 1;
         ar_count++;
         ar_edge = cfg_edge_no;
+        stall_read_taken(s_axil_araddr);
       end
       b_due = aw_fire && w_fire;
       r_due = ar_fire;
@@ -742,6 +749,8 @@
   // AXI4-Stream sink with TREADY patterns
 
   int  tready_pct = 100;
+  bit  tready_low = 0;
+  bit  ready_at_read = 0;
   int  stall_left = 0;
   bit  stall_armed = 0;
   int  stall_idx;
@@ -790,14 +799,18 @@
     if (bench_live && !core_rst_n && m_axis_tvalid !== 1'b0)
       fail("m_axis_tvalid not low in core reset");
 
-    // Drive TREADY for the next edge
-    if (stall_left > 0) begin
+    // Drive TREADY for the next edge. While it is held low, it rises for the
+    // one edge before a read transfer if asked, as arready shows that edge.
+    if (tready_low) begin
+      ready = ready_at_read && cfg_clk_out === 1'b1 && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
+    end else if (stall_left > 0) begin
       ready = 0;
       stall_left--;
     end else begin
       ready = tready_pct >= 100 || (next_random() % 100) < tready_pct;
     end
     m_axis_tready = ready;
+    latch_stall_edge();
 
     hold_valid = valid && !ready;
     hold_data = m_axis_tdata;
@@ -851,6 +864,176 @@
     stall_armed = 1;
   endtask
 
+  // STALL_COUNT reference
+  // TREADY changes only at falling edges, and TVALID at rising edges or as a
+  // core reset asserts. The port values latched at a falling edge therefore
+  // stand for the next rising edge, unless TVALID dropped in between.
+
+  localparam int STALL_HISTORY = 8192;
+  localparam longint STALL_MAX = 64'hFFFF_FFFF;
+
+  typedef struct {
+    bit     stall;
+    longint edge_no;
+    longint early;
+    longint late;
+    bit     zero_ok;
+    bit     known;
+  } read_note_t;
+
+  longint stall_ref [STALL_HISTORY];
+  longint stall_tag [STALL_HISTORY];
+  bit     stall_flag [STALL_HISTORY];
+  longint stall_now = 0;
+  longint stall_edges = 0;
+  bit     edge_valid = 0;
+  bit     edge_ready = 1;
+  real    edge_latch_t = 0.0;
+  real    tvalid_drop_t = -1.0;
+  longint cfg_rise_edge = -1;
+  longint cfg_rise_prev = -1;
+  longint stall_clear_edge = -1;
+  longint stall_clear_at = -1;
+  read_note_t read_notes [$];
+  bit     stall_write_open = 0;
+  int     stall_reads = 0;
+  int     stall_reads_apart = 0;
+  int     stall_reads_late = 0;
+  logic [31:0] stall_read_data;
+  longint stall_read_edge = -1;
+  longint stall_read_early = 0;
+  longint stall_read_late = 0;
+
+  // Number core edges from the first rising edge
+  function automatic longint edge_at(real t);
+    return longint'($floor((t * 1000.0 - (1000.0 + core_half_ps)) / core_period_ps + 0.5));
+  endfunction
+
+  function automatic bit is_stall_addr(logic [11:0] addr);
+    return addr[11:2] == REG_STALLS[11:2];
+  endfunction
+
+  function automatic void latch_stall_edge();
+    edge_valid = m_axis_tvalid === 1'b1;
+    edge_ready = m_axis_tready === 1'b1;
+    edge_latch_t = now();
+  endfunction
+
+  function automatic void stall_cfg_rise();
+    cfg_rise_prev = cfg_rise_edge;
+    cfg_rise_edge = edge_at(now());
+  endfunction
+
+  function automatic void stall_axi_forget();
+    read_notes.delete();
+    stall_write_open = 0;
+  endfunction
+
+  function automatic void stall_summary();
+    note($sformatf("%0d STALL_COUNT reads compared, %0d of them with a stall edge in the undefined cycle, %0d of which counted it",
+                   stall_reads, stall_reads_apart, stall_reads_late));
+  endfunction
+
+  initial foreach (stall_tag[i]) stall_tag[i] = -1;
+
+  always @(m_axis_tvalid)
+    if (m_axis_tvalid !== 1'b1) tvalid_drop_t = now();
+
+  // Count stall edges, and discard them at a clear's last edge
+  always @(posedge clock) begin
+    longint k;
+    bit stall;
+    k = edge_at(now());
+    stall = edge_valid && !edge_ready && !(tvalid_drop_t > edge_latch_t && tvalid_drop_t < now());
+    if (stall) stall_edges++;
+    if (stall && stall_now < STALL_MAX) stall_now++;
+    if (k == stall_clear_at) stall_now = 0;
+    stall_ref[k % STALL_HISTORY] = stall_now;
+    stall_tag[k % STALL_HISTORY] = k;
+    stall_flag[k % STALL_HISTORY] = stall;
+  end
+
+  function automatic bit stall_known(longint k);
+    return k >= 0 && stall_tag[k % STALL_HISTORY] == k;
+  endfunction
+
+  function automatic bit stalled(longint k);
+    return stall_known(k) && stall_flag[k % STALL_HISTORY];
+  endfunction
+
+  function automatic bit stalled_through(longint first, longint last);
+    for (longint k = first; k <= last; k++)
+      if (!stalled(k)) return 0;
+    return 1;
+  endfunction
+
+  // Count the stall edges from first to last
+  function automatic int stalls_in(longint first, longint last);
+    int n = 0;
+    for (longint k = first; k <= last; k++)
+      n += stalled(k);
+    return n;
+  endfunction
+
+  // A core reset zeroes the count, and TVALID stays low through it
+  function automatic void stall_core_reset();
+    stall_now = 0;
+  endfunction
+
+  // Note the two values that a read may return. A read transferred at the
+  // edge that ends a clear may also return 0.
+  function automatic void stall_read_taken(logic [11:0] addr);
+    read_note_t n;
+    n.stall = is_stall_addr(addr);
+    n.edge_no = cfg_rise_edge;
+    n.known = stall_known(cfg_rise_prev) && stall_known(cfg_rise_prev + 1);
+    n.early = n.known ? stall_ref[cfg_rise_prev % STALL_HISTORY] : 0;
+    n.late = n.known ? stall_ref[(cfg_rise_prev + 1) % STALL_HISTORY] : 0;
+    n.zero_ok = stall_clear_at == cfg_rise_edge;
+    read_notes.push_back(n);
+  endfunction
+
+  function automatic void stall_read_done(logic [1:0] resp, logic [31:0] data);
+    read_note_t n;
+    string or_zero = "";
+    if (read_notes.size() == 0) return;
+    n = read_notes.pop_front();
+    if (!n.stall) return;
+    stall_reads++;
+    stall_read_data = data;
+    stall_read_edge = n.edge_no;
+    stall_read_early = n.early;
+    stall_read_late = n.late;
+    if (n.zero_ok) or_zero = " or 0";
+    if (n.early != n.late) begin
+      stall_reads_apart++;
+      if (data == n.late[31:0]) stall_reads_late++;
+    end
+    if (resp != RESP_OKAY)
+      fail($sformatf("STALL_COUNT read taken at core edge %0d gave response %b", n.edge_no, resp));
+    else if (!n.known)
+      fail($sformatf("STALL_COUNT read taken at core edge %0d before the reference has two edges",
+                     n.edge_no));
+    else if (data != n.early[31:0] && data != n.late[31:0] && !(n.zero_ok && data == 0))
+      fail($sformatf("STALL_COUNT read taken at core edge %0d reads %0d, expected %0d or %0d%s",
+                     n.edge_no, data, n.early, n.late, or_zero));
+  endfunction
+
+  // The clear discards the stall edges up to the next CFG_CLK rising edge
+  function automatic void stall_write_taken(logic [11:0] addr, logic [3:0] strb);
+    stall_write_open = is_stall_addr(addr);
+    if (stall_write_open && (strb[0] || strb[1])) begin
+      stall_clear_edge = cfg_rise_edge;
+      stall_clear_at = cfg_rise_edge + 2;
+    end
+  endfunction
+
+  function automatic void stall_write_done(logic [1:0] resp);
+    if (stall_write_open && resp != RESP_OKAY)
+      fail($sformatf("STALL_COUNT write gave response %b", resp));
+    stall_write_open = 0;
+  endfunction
+
   // Reference model
 
   typedef struct {
@@ -1218,6 +1401,7 @@
       cfg_toggles_in_reset = 0;
       core_rst_n = 1'b0;
       model_core_reset();
+      stall_core_reset();
     end
     if (cfg) begin
       cfg_rst_n = 1'b0;
@@ -1449,8 +1633,8 @@
   task automatic test_regs();
     logic [31:0] data;
     int aw0, ar0, b0, r0;
-    logic [11:0] unmapped [5] = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC};
-    logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_STEPS, REG_ROWS, 12'h020, 12'h804, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'h820, 12'hFFC};
+    logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_STEPS, REG_ROWS, 12'h024, 12'h804, 12'hFFC};
     bring_up();
 
     note("reset values");
@@ -1461,6 +1645,7 @@
     expect_reg(REG_PARITY, 32'h0, '1, "PARITY_COUNT");
     expect_reg(REG_STEPS, 32'h0, '1, "STEP_COUNT");
     expect_reg(REG_ROWS, 32'h0, '1, "ROW_COUNT");
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT");
 
     note("unmapped reads and low address bits");
     foreach (unmapped[i]) begin
@@ -1469,6 +1654,7 @@
     end
     expect_reg(12'h003, ID_VALUE, '1, "ID at 003");
     expect_reg(12'h00A, 32'hFF, '1, "ROI_LANES at 00A");
+    expect_reg(12'h023, 32'h0, '1, "STALL_COUNT at 023");
 
     note("writes and byte enables");
     write_expect(REG_CTRL, 32'hFFFF_FFFE, 4'hF, REG_CTRL, 32'h0, "CTRL after an even value");
@@ -1491,6 +1677,10 @@
     expect_reg(REG_ROI, 32'hFF, '1, "ROI_LANES after stray writes");
     reg_write(REG_ERR, 32'hFFFF_FFFF);
     reg_write(REG_PARITY, 32'h1234_5678);
+    reg_write(REG_STALLS, 32'hFFFF_FFFF);
+    reg_write(REG_STALLS, 32'hFFFF_FFFF, 4'h0);
+    reg_write(12'h022, 32'h0, 4'h2);
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after writes");
 
     note("address without data, then data without address");
     split_write(32'h1, 1);
@@ -2581,6 +2771,455 @@
     expect_counts("after a core reset");
   endtask
 
+  // Stall edges in STALL_COUNT
+
+  // Stop just after a stall edge, while TVALID is still high and TREADY low.
+  // A reset asserted there comes after the outputs latched for the next
+  // CFG_CLK edge, which would otherwise show a dropped response as delivered.
+  task automatic wait_stall(string what);
+    int n = 0;
+    do begin
+      core_falling_edge();
+      #(0.1);
+      n++;
+    end while (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) && n < 4000);
+    if (n >= 4000) fail($sformatf("%s: no stall edge within 4000 cycles", what));
+    wait_core_edge();
+  endtask
+
+  // Hold TREADY low until a beat waits, then for four more edges
+  task automatic hold_beat();
+    int n = 0;
+    tready_low = 1;
+    do begin
+      core_falling_edge();
+      n++;
+    end while (m_axis_tvalid !== 1'b1 && n < 4000);
+    if (n >= 4000) fail("no beat to hold within 4000 cycles");
+    repeat (4) wait_core_edge();
+  endtask
+
+  // Clears judged by the CFG_CLK cycles from the write's transfer to the read's
+  int clear_met [5];
+
+  // Write STALL_COUNT with a read presented delay CFG_CLK cycles later
+  task automatic clear_trial(int delay, logic [3:0] strb);
+    int aw0 = aw_count;
+    int ar0 = ar_count;
+    int b0 = b_count;
+    int r0 = r_count;
+    longint w_edge;
+    longint r_edge;
+    longint cycles;
+    int want;
+
+    // Present the write, and the read with it or later
+    drive_point();
+    s_axil_awaddr = REG_STALLS;
+    s_axil_wdata = next_random();
+    s_axil_wstrb = strb;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_araddr = REG_STALLS;
+    s_axil_arvalid = delay == 0;
+    for (int n = 1; aw_count == aw0 || ar_count == ar0; n++) begin
+      wait_cfg_edge();
+      drive_point();
+      if (aw_count != aw0) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+      end
+      if (ar_count != ar0) s_axil_arvalid = 1'b0;
+      else if (n == delay) s_axil_arvalid = 1'b1;
+    end
+    while (b_count == b0 || r_count == r0) wait_cfg_edge();
+    w_edge = stall_clear_edge;
+    r_edge = stall_read_edge;
+    cycles = (r_edge - w_edge) / 2;
+    note($sformatf("clear at core edge %0d, read %0d CFG_CLK cycles later gives %0d (%0d or %0d)",
+                   w_edge, cycles, stall_read_data, stall_read_early, stall_read_late));
+    if (cycles < 0 || cycles > 4) begin
+      fail($sformatf("read taken %0d CFG_CLK cycles from its clear, expected 0 to 4", cycles));
+      return;
+    end
+
+    // Judge the read against the edges around the clear. With TREADY open
+    // for the edge before the read, both allowed values agree, and from three
+    // cycles on a boundary one edge early or late changes the read by one.
+    case (cycles)
+      0, 1: if (stall_read_early != 0) clear_met[cycles]++;
+      2: if (stalled_through(w_edge + 1, w_edge + 2)) clear_met[2]++;
+      default:
+        if (stalled_through(w_edge + 2, w_edge + 3) && !stalled(r_edge - 1)) begin
+          clear_met[cycles]++;
+          want = stalls_in(w_edge + 3, r_edge - 2);
+          if (stall_read_data != want)
+            fail($sformatf("STALL_COUNT reads %0d, expected the %0d stall edges from core edge %0d to %0d",
+                           stall_read_data, want, w_edge + 3, r_edge - 2));
+        end
+    endcase
+  endtask
+
+  // Hold TREADY low until the row buffers and lane FIFOs fill
+  task automatic stall_backlog(int x, int row, real ns, int lo, int hi, string what);
+    logic [31:0] data;
+    logic [31:0] last = 0;
+    int reads = 0;
+    note($sformatf("TREADY low for %0.0f ns from plane %0d row %0d", ns, x, row));
+    wait_pos(x, row);
+    stall_left = cycles_for_ns(ns);
+    open_restarts(8'hFF);
+    while (stall_left > 20) begin
+      reg_read(REG_STALLS, data);
+      if (data < last) fail($sformatf("%s: STALL_COUNT fell from %0d to %0d", what, last, data));
+      last = data;
+      reads++;
+      repeat (next_random() % 40) wait_core_edge();
+    end
+    note($sformatf("%s: %0d reads with TREADY low, STALL_COUNT at %0d", what, reads, last));
+    wait_pos(hi + 1, 60);
+    close_restarts();
+    expect_restarts(what, lo, hi, 1, 2);
+    steps_uncertain();
+    expect_err(ERR_OVERFLOW, ERR_OVERFLOW | ERR_LENGTH, what);
+    clear_err();
+  endtask
+
+  task automatic test_stall_count();
+    logic [31:0] data;
+    logic [31:0] last;
+    int pct = 80;
+    int reads = 0;
+    int x;
+    void'($value$plusargs("tready_pct=%d", pct));
+    bring_up();
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
+    begin_traffic(0);
+
+    // Read at random points while rows come at the peak rate
+    note($sformatf("peak rate, TREADY high on %0d%% of edges", pct));
+    tready_pct = pct;
+    last = 0;
+    while (lane_pos[0] < 12 * 256) begin
+      repeat (next_random() % 64) wait_core_edge();
+      reg_read(REG_STALLS, data);
+      if (data < last) fail($sformatf("STALL_COUNT fell from %0d to %0d without a clear", last, data));
+      last = data;
+      reads++;
+    end
+    tready_pct = 100;
+    note($sformatf("%0d reads at the peak rate, STALL_COUNT at %0d", reads, last));
+    if (last == 0) fail("no stall edge at the peak rate");
+    wait_pos(13, 0);
+    expect_err(32'h0, '1, "with TREADY random at the peak rate");
+    expect_row_count("with TREADY random at the peak rate");
+
+    // Fill the buffers, then hold TREADY low for four planes
+    x = 14;
+    stall_backlog(x, 10, 280.0, x + 1, x + 1, "rows lost early in a plane");
+    x = x + 3;
+    stall_backlog(x, 150, 2000.0, x + 5, x + 6, "TREADY low for four planes");
+    x = lane_plane[0] + 1;
+    finish_traffic(x, "stall_count");
+    expect_counts("after the backlog");
+    reg_read(REG_STALLS, data);
+    note($sformatf("STALL_COUNT %0d at the end after %0d stall edges", data, stall_edges));
+    stall_summary();
+  endtask
+
+  task automatic test_stall_clear();
+    logic [31:0] data;
+    logic [31:0] count_before;
+    logic [3:0] strobes [3] = '{4'b0001, 4'b0010, 4'b0011};
+    int x;
+    bring_up();
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
+    begin_traffic(0);
+
+    // Clear while a beat is held, and open TREADY only for the edge before the read
+    note("clears among held beats, read 0 to 4 CFG_CLK cycles after the write");
+    foreach (clear_met[i]) clear_met[i] = 0;
+    ready_at_read = 1;
+    for (int i = 0; i < 15; i++) begin
+      tready_pct = 70;
+      repeat (150) wait_core_edge();
+      tready_pct = 100;
+      hold_beat();
+      clear_trial(i % 5, strobes[i % 3]);
+      tready_low = 0;
+    end
+    ready_at_read = 0;
+    note($sformatf("clears judged at 0 to 4 CFG_CLK cycles: %0d %0d %0d %0d %0d",
+                   clear_met[0], clear_met[1], clear_met[2], clear_met[3], clear_met[4]));
+    for (int i = 0; i < 3; i++)
+      if (clear_met[i] == 0) fail($sformatf("no clear judged with its read %0d CFG_CLK cycles later", i));
+    if (clear_met[3] + clear_met[4] < 3)
+      fail($sformatf("%0d clears with the boundary judged, expected 3 or more", clear_met[3] + clear_met[4]));
+    expect_err(32'h0, '1, "after clears among held beats");
+
+    // Hold the beat for less than the stall tolerance, because rows keep arriving
+    note("clear with TREADY low on the TLAST beat of a row");
+    x = lane_plane[0] + 1;
+    wait_pos(x, 100);
+    arm_stall((exp_index + 1) % 16, 22, cycles_for_ns(TOLERANCE_STALL_NS) - 4);
+    for (int n = 0; stall_armed && n < 2000; n++) wait_core_edge();
+    if (stall_armed) fail("TLAST beat never held");
+    repeat (3) wait_core_edge();
+    core_falling_edge();
+    #(0.1);
+    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("TLAST beat not held for the clear");
+    clear_trial(3, 4'b0011);
+    reg_read(REG_ROWS, data);
+    if (int'(data) != rows_seen)
+      fail($sformatf("ROW_COUNT reads %0d with a TLAST beat held, expected %0d", data, rows_seen));
+    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("TLAST beat not held through the clear");
+    while (stall_left != 0) wait_core_edge();
+    finish_traffic(x, "TLAST beat held");
+    expect_row_count("after the TLAST beat");
+
+    note("clear with no row pending and the output gather's clock gate closed");
+    mark_gates();
+    reg_read(REG_STALLS, count_before);
+    if (count_before == 0) fail("no stall edge before the clear with the gate closed");
+    reg_write(REG_STALLS, 32'h0, 4'b0010);
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT cleared with the gate closed");
+    if (gate_probes[18] == 1) begin
+      expect_gates_closed(GATHER_GATE, "through a clear with no row pending");
+      note("gather gate closed through the clear");
+    end
+
+    // Clear with TREADY low and no row, then let a beat wait
+    note("TREADY low from before the rows start again");
+    tready_low = 1;
+    reg_write(REG_STALLS, 32'h0, 4'b0001);
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT with TREADY low and no row");
+    start_traffic(x + 1);
+    for (int n = 0; m_axis_tvalid !== 1'b1 && n < 4000; n++) wait_core_edge();
+    repeat (30) wait_core_edge();
+    reg_read(REG_STALLS, data);
+    tready_low = 0;
+    if (data == 0) fail("no stall edge counted after the gate opened");
+    finish_traffic(x + 2, "stall_clear");
+    expect_counts("after the clears");
+    expect_err(32'h0, '1, "after the clears");
+    stall_summary();
+  endtask
+
+  // Register decode of the ECO build
+  function automatic bit read_mapped(logic [11:0] addr);
+    return addr[11:2] <= REG_STALLS[11:2];
+  endfunction
+
+  function automatic bit write_mapped(logic [11:0] addr);
+    return addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_ROI[11:2] || addr[11:2] == REG_ERR[11:2] ||
+           addr[11:2] == REG_PARITY[11:2] || addr[11:2] == REG_STALLS[11:2];
+  endfunction
+
+  task automatic test_stall_regs();
+    logic [31:0] regs [9];
+    logic [31:0] data;
+    logic [31:0] frozen;
+    logic [31:0] count_before;
+    logic [31:0] value;
+    logic [1:0] resp;
+    logic [11:0] addr;
+    int x;
+    bring_up();
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after the reset");
+    parity_errors(8'h21, 0, 2);
+    begin_traffic(0);
+
+    // Write each byte enable between stall edges, with the count held for the write
+    note("STALL_COUNT writes with each of the 16 byte enables");
+    for (int s = 0; s < 16; s++) begin
+      tready_pct = 75;
+      repeat (150) wait_core_edge();
+      tready_pct = 100;
+      repeat (4) wait_core_edge();
+      reg_read(REG_STALLS, count_before);
+      if (count_before == 0) fail("no stall edge before a write");
+      reg_write(REG_STALLS, next_random(), 4'(s));
+      expect_reg(REG_STALLS, s[1:0] != 0 ? 32'h0 : count_before, '1,
+                 $sformatf("STALL_COUNT after a write with wstrb %b", 4'(s)));
+    end
+
+    // Raise the count again and stop the rows, so that every register holds
+    tready_pct = 75;
+    x = lane_plane[0] + 1;
+    wait_pos(x, 100);
+    tready_pct = 100;
+    finish_traffic(x, "stall_regs");
+    expect_parity("after the rows");
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_ROI, 32'hA5);
+    for (int n = 0; n < 20; n++) begin
+      repeat (500) wait_core_edge();
+      reg_read(REG_STATUS, data);
+      if (data[0] == 1'b0) break;
+    end
+    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS with RUN cleared after the rows");
+
+    note("registers at rest");
+    for (int i = 0; i < 9; i++) reg_read(12'(4 * i), regs[i]);
+    frozen = regs[8];
+    if (frozen == 0) fail("STALL_COUNT 0 before the decode sweep");
+    if (regs[5] == 0) fail("PARITY_COUNT 0 before the decode sweep");
+    note($sformatf("STALL_COUNT %0d, PARITY_COUNT %0d", frozen, regs[5]));
+
+    note("reads of every word address");
+    for (int a = 0; a < 4096; a += 4) begin
+      addr = 12'(a);
+      axi_read(addr, data, resp);
+      value = read_mapped(addr) ? regs[addr[5:2]] : 32'h0;
+      if (resp != (read_mapped(addr) ? RESP_OKAY : RESP_SLVERR) || data != value)
+        fail($sformatf("read of %03h gave %08h with response %b, expected %08h with %b", addr, data, resp,
+                       value, read_mapped(addr) ? RESP_OKAY : RESP_SLVERR));
+    end
+
+    // Write all ones, or the value held where a write takes effect. Go
+    // downwards, so that the aliases of PARITY_COUNT come before its own clear.
+    note("writes of every word address but 020, each followed by a STALL_COUNT read");
+    for (int a = 4092; a >= 0; a -= 4) begin
+      addr = 12'(a);
+      if (addr == REG_STALLS) continue;
+      if (addr == REG_PARITY) expect_reg(REG_PARITY, regs[5], '1, "PARITY_COUNT before its own write");
+      if (addr == REG_CTRL || addr == REG_ROI) value = regs[addr[5:2]];
+      else if (addr == REG_ERR) value = 32'h0;
+      else value = 32'hFFFF_FFFF;
+      axi_write(addr, value, 4'hF, resp);
+      if (resp != (write_mapped(addr) ? RESP_OKAY : RESP_SLVERR))
+        fail($sformatf("write of %03h gave response %b, expected %b", addr, resp,
+                       write_mapped(addr) ? RESP_OKAY : RESP_SLVERR));
+      reg_read(REG_STALLS, data);
+      if (data != frozen) fail($sformatf("write of %03h changed STALL_COUNT from %0d to %0d", addr, frozen, data));
+    end
+
+    note("registers after the writes");
+    expect_reg(REG_ID, ID_VALUE, '1, "ID after the writes");
+    expect_reg(REG_CTRL, regs[1], '1, "CTRL after the writes");
+    expect_reg(REG_ROI, regs[2], '1, "ROI_LANES after the writes");
+    expect_reg(REG_STATUS, regs[3], '1, "STATUS after the writes");
+    expect_reg(REG_ERR, regs[4], '1, "ERR after the writes");
+    expect_reg(REG_PARITY, 32'h0, '1, "PARITY_COUNT after its write");
+    expect_reg(REG_STEPS, regs[6], '1, "STEP_COUNT after the writes");
+    expect_reg(REG_ROWS, regs[7], '1, "ROW_COUNT after the writes");
+    expect_reg(REG_STALLS, frozen, '1, "STALL_COUNT after the writes");
+    reg_write(REG_STALLS, 32'h0, 4'b0100);
+    expect_reg(REG_STALLS, frozen, '1, "STALL_COUNT after a write of byte 2");
+    reg_write(REG_STALLS, 32'h0, 4'b0010);
+    expect_reg(REG_STALLS, 32'h0, '1, "STALL_COUNT after a write of byte 1");
+    stall_summary();
+  endtask
+
+  // Leave a STALL_COUNT read waiting, with a clear ahead of it when asked
+  task automatic hold_stall_responses(bit clear);
+    int aw0 = aw_count;
+    int ar0 = ar_count;
+    drive_point();
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    s_axil_awaddr = REG_STALLS;
+    s_axil_wdata = 32'h0;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = clear;
+    s_axil_wvalid = clear;
+    s_axil_araddr = REG_STALLS;
+    s_axil_arvalid = 1'b1;
+    while ((clear && aw_count == aw0) || ar_count == ar0) wait_cfg_edge();
+    withdraw();
+    while ((clear && pre_bvalid !== 1'b1) || pre_rvalid !== 1'b1) wait_cfg_edge();
+    held_b = b_count;
+    held_r = r_count;
+  endtask
+
+  // Reset one domain at a stall edge and read STALL_COUNT straight after
+  task automatic test_stall_reset(bit core, bit cfg, bit srx);
+    int rows [6] = '{40, 150, 90, 180, 60, 120};
+    logic [31:0] count_before;
+    logic [31:0] data;
+    longint edges_before;
+    int most;
+    string kind;
+    string what;
+    bit hold;
+    bit clear;
+    int x;
+    bring_up();
+    begin_traffic(0);
+    tready_pct = 80;
+    if (core) kind = "core";
+    else if (cfg) kind = "cfg";
+    else kind = "sensor";
+
+    // Meet sensor resets in planes with completion flags, so that a flushed row is told apart
+    x = srx ? 3 : 2;
+    for (int i = 0; i < 6; i++) begin
+      what = $sformatf("%s reset at a stall edge in plane %0d", kind, x);
+      hold = i % 2 == 1;
+      clear = cfg && i == 5;
+      wait_pos(x, rows[i]);
+      reg_read(REG_STALLS, count_before);
+
+      // Leave a read waiting at the reset, and at the last cfg reset a clear
+      if (hold) hold_stall_responses(clear);
+      wait_stall(what);
+      note(what);
+      if (!cfg) open_restarts(8'hFF);
+      edges_before = stall_edges;
+      pulse_resets(now() + 0.1, core, cfg, srx, hold);
+      reg_read(REG_STALLS, data);
+      if (core && hold && r_count == held_r)
+        fail($sformatf("%s: STALL_COUNT read waiting at the reset lost", what));
+      if (cfg && hold && (b_count != held_b || r_count != held_r + 1))
+        fail($sformatf("%s: response waiting at the reset delivered after it", what));
+
+      // Check the first read after the reset
+      if (core && data > stall_edges - edges_before)
+        fail($sformatf("%s: STALL_COUNT reads %0d after the reset, with %0d stall edges since",
+                       what, data, stall_edges - edges_before));
+      if (!core && !clear && data < count_before)
+        fail($sformatf("%s: STALL_COUNT fell from %0d to %0d", what, count_before, data));
+      if (clear && !stall_known(stall_clear_edge + 3)) begin
+        fail($sformatf("%s: clear at core edge %0d older than the stall edge record", what, stall_clear_edge));
+      end else if (clear) begin
+        most = stalls_in(stall_clear_edge + 3, stall_read_edge - 1);
+        if (data > most)
+          fail($sformatf("%s: STALL_COUNT reads %0d, more than the %0d stall edges since the clear", what, data, most));
+      end
+      note($sformatf("%s: STALL_COUNT %0d before, %0d after", what, count_before, data));
+
+      // Restart the windows
+      if (cfg) begin
+        expect_reg(REG_CTRL, 32'h0, '1, "CTRL after a cfg reset");
+        wait_pos(x + 1, 60);
+        expect_reg(REG_STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after a cfg reset");
+        expect_drained("RUN cleared by a cfg reset", x);
+        open_restarts(8'hFF);
+        reg_write(REG_CTRL, 32'h1);
+        wait_pos(x + 2, 60);
+        close_restarts();
+        expect_restarts("RUN set after a cfg reset", x + 2, x + 2, 1, 1, END_WHOLE);
+        x = x + 3;
+      end else begin
+        if (core) expect_reg(REG_CTRL, 32'h1, '1, "CTRL kept over a core reset");
+        wait_pos(x + 1, 80);
+        close_restarts();
+        expect_restarts(what, x + 1, x + 1);
+        if (srx) steps_uncertain();
+        x = srx ? x + 4 : x + 2;
+      end
+      expect_err(32'h0, '1, what);
+      expect_row_count(what);
+    end
+    if (srx) note($sformatf("%0d rows in flight at a sensor reset left with their completion flags cleared", flushed_rows));
+    tready_pct = 100;
+    finish_traffic(x, "stall reset");
+    expect_counts("after resets");
+    reg_read(REG_STALLS, data);
+    note($sformatf("STALL_COUNT %0d at the end", data));
+    stall_summary();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2596,6 +3235,12 @@
       "rst_all":  test_reset(1, 1, 1);
       "test_mode": test_scan_clock();
       "gates":    test_gates();
+      "stall_count":    test_stall_count();
+      "stall_clear":    test_stall_clear();
+      "stall_rst_core": test_stall_reset(1, 0, 0);
+      "stall_rst_cfg":  test_stall_reset(0, 1, 0);
+      "stall_rst_srx":  test_stall_reset(0, 0, 1);
+      "stall_regs":     test_stall_regs();
       default:    fail({"unknown test ", test_name});
     endcase
   endtask
diff -ruN a/tb/swi_stall_count.sby b/tb/swi_stall_count.sby
--- a/tb/swi_stall_count.sby
+++ b/tb/swi_stall_count.sby
@@ -0,0 +1,27 @@
+# STALL_COUNT counter proof
+
+[tasks]
+prove_z3
+prove_pdr
+cover
+
+[options]
+prove_z3: mode prove
+prove_z3: depth 4
+prove_pdr: mode prove
+cover: mode cover
+cover: depth 4
+
+[engines]
+prove_z3: smtbmc z3
+prove_pdr: abc pdr
+cover: smtbmc z3
+
+[script]
+read_verilog -sv -formal swi_stall_count.sv
+read_verilog -sv -formal swi_stall_count_proof.sv
+prep -top swi_stall_count_proof
+
+[files]
+rtl/swi_stall_count.sv
+tb/swi_stall_count_proof.sv
diff -ruN a/tb/swi_stall_count_proof.sv b/tb/swi_stall_count_proof.sv
--- a/tb/swi_stall_count_proof.sv
+++ b/tb/swi_stall_count_proof.sv
@@ -0,0 +1,63 @@
+// STALL_COUNT counter proof
+
+module swi_stall_count_proof (
+  input logic clk,
+  input logic rst_n,
+  input logic tvalid,
+  input logic tready,
+  input logic clear
+);
+
+  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
+
+  logic [31:0] count;
+
+  swi_stall_count dut (
+    .clk    (clk),
+    .rst_n  (rst_n),
+    .tvalid (tvalid),
+    .tready (tready),
+    .clear  (clear),
+    .count  (count)
+  );
+
+  // Count trace cycles up to 2
+  logic [1:0] depth = 2'd0;
+
+  always @(posedge clk)
+    if (depth != 2'd2) depth <= depth + 2'd1;
+
+  // Stall edge at the ports
+  logic stall_edge;
+  assign stall_edge = tvalid && !tready;
+
+  // The clear and the stall edge both pass one flop, so the count acts at
+  // an edge on what the ports showed at the edge before it
+  always @(posedge clk) begin
+    if (depth == 2'd2) begin
+      // Check reset and clear
+      if (!$past(rst_n)) reset_zero: assert (count == 32'd0);
+      if ($past(rst_n, 2) && $past(clear, 2)) clear_zero: assert (count == 32'd0);
+
+      // Check saturation
+      if ($past(rst_n) && !($past(rst_n, 2) && $past(clear, 2)) && $past(count) == FULL)
+        stays_full: assert (count == FULL);
+      if ($past(count) == FULL && count == 32'd0)
+        no_wrap: assert (!$past(rst_n) || ($past(rst_n, 2) && $past(clear, 2)));
+
+      // Check one count for each stall edge, also in the edge that samples a clear
+      if ($past(rst_n) && !($past(rst_n, 2) && $past(clear, 2)))
+        counts_edges: assert (count == ($past(count) == FULL ? FULL : $past(count) + {31'd0, $past(stall_edge, 2)}));
+    end
+  end
+
+  // Cover the full count, a clear from it, and a stall edge counted beside a clear
+  always @(posedge clk) begin
+    full_reached: cover (count == FULL);
+    if (depth == 2'd2) begin
+      cleared_from_full: cover ($past(count) == FULL && count == 32'd0);
+      counted_at_clear: cover ($past(clear) && $past(rst_n) && $past(rst_n, 2) && count == $past(count) + 32'd1);
+    end
+  end
+
+endmodule
