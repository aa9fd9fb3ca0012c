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
