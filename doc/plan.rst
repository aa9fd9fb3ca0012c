Rorqual-SWI specification
=========================

Rorqual-SWI is the sliding-window bit-plane integrator on the logic die of a
stacked 512 x 256 SPAD camera. The sensor die sends binary frames (bit-planes)
as eight lanes of 64 columns. For every pixel the block keeps three running
counts of ones over the last 4, 8 and 16 planes, and sends each row's counts to
the ISP on a 256-bit AXI4-Stream once every 16 planes. The block is built in
ASAP7 at 1.35 GHz as eight hardened lane partitions (``swi_lane``) under one
top level (``rorqual_swi``).

The signal-level contract (ports, registers, lane boundary, outcomes of
colliding requests) is in :doc:`interface`. The review findings and the test or
run that covers each are in :doc:`design_review`.

Function
--------

A plane is 256 rows of 512 pixels. Lane ``k`` carries columns ``64k`` to
``64k+63``, one row per SRX_CLK cycle, 32 bits on each clock edge.

A row step processes one 512-pixel row ``r`` of plane ``p``. For each pixel
and each window ``W`` in {4, 8, 16} it computes::

    count_W = count_W + bit(p) - bit(p - W)

The counts of a row are kept in the lanes' counter SRAMs. A word is one row of
one lane: 64 pixels of 12 bits, pixel ``i`` at bits ``12i+11`` to ``12i``,
with count4 in bits [2:0], count8 in [6:3] and count16 in [11:7]. The leaving
bits ``bit(p - W)`` come from the plane ring in the top level, which keeps the
last 16 planes.

Window restarts
~~~~~~~~~~~~~~~

The windows restart at a plane start ``p_start``. From then on, with ``n =
p - p_start`` (0 in the restart plane):

* the counter word is read as 0 when ``n = 0``,
* the leaving bit of window ``W`` is taken as 0 while ``n < W``,

so ``count_W`` after plane ``p`` is the number of ones in planes ``max(p_start,
p-W+1)`` to ``p``. No SRAM is ever cleared. A count is complete once the
window is full, that is when ``n >= W - 1``, and the completion of each window
is sent with the row.

The windows restart at the next plane start that every active lane holds
after any of these events:

* a core reset, or a sensor reset (``srx_rst_n``),
* ``CTRL.RUN`` set, or a change of ``ROI_LANES`` (both are taken as described
  under `Control changes`_),
* a lost, extra or misnumbered row in any active lane,
* a plane start that is not held by every active lane at the same step.

Output order
~~~~~~~~~~~~

With ``q = n mod 16``, row ``r``'s counts are sent after the step of plane
``p`` when ``f(q) = r mod 16``, where ``f`` is::

    q    : 0 1 2 3 4  5  6  7  8  9  10 11 12 13 14 15
    f(q) : 0 2 4 6 8 10 12 14 15 13 11  9  7  5  3  1

Every row leaves once every 16 planes. Two output steps are always at least
14 steps apart in an unbroken run of planes, which two row buffers can
follow at one step every two cycles. The plain order ``f(q) = q`` would put
row 255 and row 0 on consecutive steps once every 16 planes.

An output row is three 256-bit beats for each active lane, in lane order. Beat
``b`` of a lane is bits ``256b+255`` to ``256b`` of its 768-bit counter word.
TLAST marks the last beat. TUSER carries the row number, the three completion
flags and the plane sequence number (see :doc:`interface`).

Throughput
~~~~~~~~~~

The core issues at most one row step every two CORE_CLK cycles, which is 675 M
steps/s. At the sensor's peak of 2.0 M planes/s every lane delivers one row per
SRX_CLK cycle, 512 M rows/s, which uses 76% of the step rate. While every
active lane holds a backlog, steps issue every two cycles without a gap, across
plane starts and output steps. The testbench measures this as
``row_step_cycles_x100`` (limit 200) over at least 17 planes.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANE_PIXELS_PER_STEP`` in ``swi_pkg`` sets the pixels that a lane handles in
one step. The plan is 64, with an accepted range of 32 to 64. At 32 a row takes
two steps and the peak rate drops to 1.3 M planes/s, which misses the sensor's
peak, so 64 is kept unless the first synthesis is far over the planned size.
The RTL is written for 64; the value 32 is not built.

Units
-----

==================== ================================= ========= ================================
Unit                 Function                          Clock     Level
==================== ================================= ========= ================================
``swi_srx_capture``  DDR capture, row numbering,       SRX_CLK   lane
                     error marking
``swi_row_fifo``     32 rows x 66 bits, Gray pointers  SRX/CORE  lane
``swi_lane_ctrl``    step command input, row reports,  CORE      lane (ungated)
                     flush, gate enable
``swi_lane_step``    counter read-modify-write         CORE      lane (gated)
``swi_out_chain``    output capture and beat chain     CORE      lane (own fine gate)
``swi_clock_root``   test muxes, CFG_CLK divider       CORE      top
``swi_reset_sync``   reset synchronizers               each      both
``swi_step_seq``     row-step sequencer, credits,      CORE      top (ungated)
                     alignment, gate enables
``swi_ring_half``    16 ring SRAMs, 16:1 selection,    CORE      top (gated, one per half)
                     write path
``swi_lane_link``    repeater flops between ring,      CORE      top (ungated)
                     sequencer and lanes
``swi_out_gather``   chain receive, two row buffers,   CORE      top (gated)
                     AXI4-Stream with skid buffer
``swi_cfg_regs``     AXI4-Lite slave and registers,    CFG_CLK   top
                     status
==================== ================================= ========= ================================

Wrappers, one module each: ``swi_sram_256x256`` (ring, ``fakeram7_256x256``),
``swi_sram_256x128`` (counter, ``fakeram_256x128``), ``swi_sram_64x256`` (row
buffer, ``fakeram7_64x256``), ``swi_clock_gate`` (integrated clock gate with
test enable), ``swi_clock_mux``, ``swi_sync`` (two-flop synchronizer) and
``swi_reset_sync``.

Memories
~~~~~~~~

============= ===================== ====== ======================================
Use           Macro                 Count  Organization
============= ===================== ====== ======================================
Counter store ``fakeram_256x128``   48     6 per lane; word = row, 768 bits over
                                           six macros (macro m holds bits
                                           128m+127 to 128m)
Plane ring    ``fakeram7_256x256``  32     16 per half; macro s of a half holds
                                           slot s, word = row, 256 columns
Row buffers   ``fakeram7_64x256``   2      one output row each (up to 24 beats)
============= ===================== ====== ======================================

All three macros are single-port, with one address for read and write. The
kit ships only a typical timing view for them, so every timing figure that
passes through a macro pin is an estimate. ``fakeram7_64x256`` ships without a
model, and the shipped models of the other two OR a write into the old word,
so the project has its own simulation models in ``tb/models``.

Step pipeline
-------------

Steps issue on even CORE_CLK edges. Every single-port macro follows a fixed
two-cycle pattern: ring macros read on odd edges and write on even edges,
counter macros read on even edges and write on odd edges. With ``E`` the
issue edge of step ``s`` (plane ``p``, row ``r``):

====== ================================== ==================================================
Edge   Top level                          Lane
====== ================================== ==================================================
E      sequencer launches the step and    
       the ring read (row r, slots p,     
       p-4 and p-8 mod 16, both halves)   
E+1    ring macros capture the read;      
       link flop takes the step command   
E+2    first selection flop (AND-OR over  lane input flop takes the step command
       four macros)                       
E+3    second selection flop (per half)   read pointer advances; head row taken;
                                          counter read address launched
E+4    transport flop at the lane's       counter macros capture the read;
       north edge                         ``ring_new`` flop
E+5    link flop takes ``ring_new``;      read data flop; leaving-bit input flop
       ring write address launched        
E+6    ring macros of slot p capture the  update flop (write data); counter write
       new row                            address launched
E+7                                       counter macros capture the write-back;
                                          output chain loads (output steps)
E+8 to                                    output chain shifts one beat west on
E+31                                      each edge (output steps)
====== ================================== ==================================================

The ring read address is launched at ``E`` and the counter write-back lands
at ``E+7``: seven cycles, which is the limit that the fixed macro pattern
allows. Slot ``p`` is read at ``E+1`` before it is written at ``E+6``, so the
bit of plane ``p-16`` leaves window 16 before plane ``p`` takes its place.

Hazards
~~~~~~~

* A counter row is written at ``E+7`` and read again at the earliest by a step
  of the next plane. After a window restart a plane can start soon after row
  0 was last stepped, so a step of row 0 waits until the last step of row 0
  is at least 4 step slots (8 cycles) old, counted whether or not steps
  issue. The wait is a margin only, because a counter is read only in a
  plane that follows a complete plane. Counting issued steps instead would
  hang a restart that follows a row-0 step at once.
* A ring row of slot ``p`` is read at ``E+1`` and written at ``E+6`` by the
  same step. The next step on that slot and row is 16 planes later.
* The output chain of a lane is busy from ``E+7`` to ``E+31`` of an output
  step. An output step issues only when the previous one is at least 13
  step slots (26 cycles) old, counted whether or not steps issue, so its
  load at ``E'+7`` falls after the last shift.

Sequencer
---------

The sequencer keeps, for each lane, the count of rows popped. Each lane
reports its synchronized write count, its read pointer and the plane-start and
lost flags of the four entries at its read pointer. The rows available in a
lane are the write count less the rows popped; the flags of the next row to
pop are those of entry ``popped - read_pointer`` (0 to 3) of the report, so no
round trip limits the rate.

States:

* ``IDLE``: ``CTRL.RUN`` is 0 or no lane is active. Every lane's rows are
  dropped.
* ``ALIGN``: waiting until every active lane holds a plane start. A lane whose
  head is not a plane start has it dropped. A lane whose head is a plane start
  but whose FIFO is full has its start dropped as well, so that a lane that
  overflowed while waiting realigns on its next plane. When every active lane
  holds a plane start, the next step restarts the windows and the state
  becomes ``RUN``.
* ``RUN``: a step issues on an even edge when every active lane holds a row,
  all their heads agree on the plane-start flag, and, for an output step, a
  row buffer is free and the previous output step is at least 13 step slots
  old. A disagreement of plane-start flags sets ``ERR.ALIGN`` and enters
  ``ALIGN``. A row beyond 255 without a plane start is handled the same way;
  the SRX side drops a 257th row first, so this rule is a defence only. A
  plane start whose lost flag is set in any active lane restarts the windows
  at that plane.

Inactive lanes (``ROI_LANES`` bit 0) have their rows dropped in every state.
A drop is a pop without a step; each lane takes at most one pop every two
cycles.

Control changes
~~~~~~~~~~~~~~~

``CTRL.RUN`` and ``ROI_LANES`` are read by the sequencer from the control
registers (CFG_CLK is a synchronous divide-by-2, so the path is timed). A new
value is taken:

* at the next plane start that a step in ``RUN`` issues,
* at once when the sequencer is in ``IDLE`` or ``ALIGN``,
* at once when the sequencer in ``RUN`` has waited 4096 cycles for a row with
  a change pending (a lane that has gone silent). The cycles are counted from
  the start of the wait, so a change written later in a longer wait is taken
  at once,

and every change that is taken restarts the windows at the next plane start
that every active lane holds (``ALIGN``). A change taken at a plane start
restarts there.

Errors and recovery
-------------------

The SRX side of each lane numbers the rows from each plane start. It marks the
current plane bad and drops rows up to the next plane start when:

* a row meets a full FIFO (``ERR.OVERFLOW``),
* a plane start arrives before row 256, or a 257th row arrives
  (``ERR.LENGTH``),
* the lane leaves a sensor or core reset.

The next plane start that it accepts carries the lost flag, so the windows
restart at the first plane whose rows are all present in that lane. A parity
error on either half of a row is counted in ``PARITY_COUNT`` and the row is
used. Parity is counted for every valid row taken outside reset, including
rows that are then dropped, except when a sensor reset follows the row
closely. A row's parity, overflow and length events are raised at its falling
edge and reach the lane's report flop at the third CORE_CLK rising edge after
it. A sensor reset asserted before that edge flushes the core side and drops
the event. At 1.35 GHz, and at any lane rate, an event is therefore lost when
``srx_rst_n`` falls up to 1.48 ns after the row's falling edge and counted
when it falls 2.23 ns or more after it. In between, the phase of the two
clocks decides.

The sequencer sets ``ERR.SKEW`` in ``RUN`` when it waits for a row in one
active lane while another active lane's FIFO is full. A lane that overflows
holds no row until its next plane start, so the other active lanes overflow
as well and the plane after it is lost too.

``ALIGN`` matches plane starts by their flag only. When lanes lose different
plane starts, a restart can step two planes together. The next plane start
then disagrees, ``ERR.ALIGN`` is set and the windows restart again, and the
rows sent in between have all their completion flags clear.

Some faults are found late or not at all:

* A row lost on the sensor link is found at the next plane start
  (``ERR.LENGTH``). Until then the lane's later rows are stepped one row
  early, and the output rows of that plane keep their completion flags.
* A lost plane start whose missing rows are made up by rows of the next plane,
  so that 256 rows arrive between two starts, is not detected.
* When ``ROI_LANES`` adds a lane, the restart can come one plane after the
  change is taken, if the new lane's plane start was already dropped.

Tolerances at the sensor's peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 32 rows. The credit loop (report, link and command flops) keeps
up to 7 rows in flight at the peak. With TREADY high and all lanes at the
peak, a lane may lead another by up to 16 rows (31.2 ns) with no row lost.
With equal lanes, TREADY may stay low for up to 40 ns at any point of the
output order with no row lost. Beyond either figure, rows may be lost and the
error is flagged, and the windows restart at the first plane start that every
active lane holds once the lead or stall is back within its figure. A lead
beyond the FIFO's 25 free entries that lasts loses every plane until then.
Alignment relies on a lane FIFO, the rows in flight and the largest lead
together holding less than a plane (32 + 7 + 16 rows, against 256).

The protocol models that check these rules, their sizes and what they leave
out are described in :doc:`models`.

Clocks and modes
----------------

================ =================================== ============ =================== ===========
Clock            Source                              Period       Insertion target    Uncertainty
                                                                                      setup / hold
================ =================================== ============ =================== ===========
``core_clk``     port, mid-west                      740.7 ps     646 ps to any sink  22 / 10 ps
``cfg_clk``      divide by 2 of ``core_clk`` after   1481.5 ps    765 ps              44 / 10 ps
                 the test mux, forwarded on
                 ``cfg_clk_out``
``srx0_clk`` to  port per lane, south; DDR           1953.125 ps  380 ps              59 / 10 ps
``srx7_clk``
``scan_clk``     port, north; shift mode only        10 ns        none                50 / 10 ps
================ =================================== ============ =================== ===========

Modes are ``func`` and ``shift``. In shift mode ``test_mode`` selects
``scan_clk`` at every clock mux (the core root, the CFG_CLK divider output,
and in each lane the SRX_CLK mux, whose test input is the lane's
``core_clk``), and ``scan_en`` opens every clock gate through its test enable.

Timing corners are ASAP7 SS (0.63 V, 100 C) for setup, and SS and FF for hold.

Clock trunk
~~~~~~~~~~~

``core_clk`` enters at mid-west, passes the test mux and runs east as one
balanced trunk in the channel between the lanes and the ring macros, with taps
at the eight lanes' ``core_clk`` pins, the west ring half, the east ring half,
the output gather and the ungated core (sequencer and link flops). Each lane,
ring half and the gather has a regional clock gate at its tap, and the enable
of each gate comes from a flop placed beside it through a short decode.

A gate sees the clock a full leaf insertion before its sinks, so its enable
has about ``T - 160 ps`` of slack at SS, with ``T`` the tap latency from the
``core_clk`` port. Every tap therefore sits at least 300 ps down the trunk,
and the leaf insertion below a gate is at most ``646 - T`` ps. The lane taps
are matched within 30 ps.

Latency budget
~~~~~~~~~~~~~~

Every ``core_clk`` sink must see the rising edge within 646 ps of the port at
SS, read late with the constraints' 5% derate. The budget below keeps 15 ps of
that at every sink for what routing adds to a tree after it is built; on
route-r23 the latest registers of a top region sat up to 35 ps over the
region's mean once routed, against 25 ps of skew when the tree was built.

==================================== ====================== ==================
Part of the path, SS                 Budget                 Route-r25
==================================== ====================== ==================
Trunk to a lane's ``core_clk`` pin   about 320 ps, matched  312 to 323 ps
                                     within 30 ps
Lane pin to its registers            at most 290 ps         259 to 276 ps
Latest lane register                 at most 631 ps         599 ps
Trunk to a gate or core tap          at least 300 ps        307 to 390 ps
Top registers                        mean of the lanes'     576 to 625 ps
                                     registers
Latest register of either level      at most 631 ps         625 ps
Clock pin slew, both modes           at most 65 ps          60.0 ps
==================================== ====================== ==================

The lane's own part is set by its entry buffer and its taps and trees, built
to 40 ps of slew. The trunk reaches the lane pins in about 320 ps without
padding once each run below the spine starts at the buffer that ends the run
above, sized for both, rather than at a buffer of its own (about 20 ps at each
of three branch points on route-r23). The top's regions are balanced to the
mean of the lanes' registers with no lead of their own, and a region whose
tree comes later than that stays later rather than lifting the others. The
gate taps are padded to 315 ps before the trees are built: the 300 ps floor,
the 8 ps tolerance of the balancing and the 7 ps by which a tap came earlier
once routed. Figures are from the flat timing of route-r25 at SS, read late
(``runs/trunk_table_route-r25.rst``); the output gather's tree comes latest.

Trees built to 55 ps of slew at the top, for fewer levels, left the repair on
global routes 119 ps short (trial E of route-r24), so the trees of both levels
stay at 40 ps.

The CFG_CLK divider is a clock-generating register. Its clock pin takes an
early trunk point (about 500 ps), and the CFG_CLK tree is balanced to at most
765 ps. Paths from ``core_clk`` to ``cfg_clk`` registers then need about
120 ps of hold padding at FF.

Resets
------

=============== ============ =================================================== ==========
Reset           Domain       Effect of this reset alone                          Minimum
=============== ============ =================================================== ==========
``core_rst_n``  CORE_CLK     Sequencer, ring, link, gather, lane core side and   20 ns
                             status return to reset; CFG_CLK stops low; every
                             lane FIFO is flushed on both sides; the windows
                             restart after release
``cfg_rst_n``   CFG_CLK      Control registers return to their defaults;         20 ns
                             ``RUN`` = 0 is then taken as a control change
``srx_rst_n``   SRX_CLK (8)  Every lane's SRX side returns to reset and drops    20 ns
                             rows up to its next plane start; the FIFOs are
                             flushed on both sides; the windows restart
=============== ============ =================================================== ==========

Each reset is asserted asynchronously and released through a synchronizer in
its domain. Registers reset synchronously from that synchronizer, and only
the synchronizers assert asynchronously; they stay off the scan chains. 20 ns
covers 27 CORE_CLK, 13 CFG_CLK and 10 SRX_CLK cycles, which is more than the
longest path that a reset must clear: the two-stage synchronizer, the two
extra CORE_CLK flops ahead of the divider clear, the eight-cycle step pipeline,
and the flush flag into the other side of every FIFO.

A reset of either side of a lane FIFO flushes both sides. A core reset reaches
the SRX side through a flush synchronizer on the lane clock. The SRX side's
reset, from either cause, asserts the core side's flush flag asynchronously.
The SRX side's registers (pointers, row count and error toggles) are cleared
at the lane clock's own edges, and it leaves its reset at the second rising
edge after the release. The flag falls two CORE_CLK cycles later, so the core
side never takes a row or an error event that the SRX side has not written
since its reset. With the lane clock stopped, the core side stays flushed
until the clock has given two rising edges, and the rows on those edges are
dropped. While the flag is up the core side holds its read pointer at zero,
reports a write count of zero, and the sequencer holds its popped count for
that lane at zero and enters ``ALIGN``. Error pulses are masked while the flag
is up and for one CORE_CLK cycle after it falls. Output steps that were in
flight when a flush is seen leave with their completion flags cleared.

The CFG_CLK divider is cleared synchronously on CORE_CLK while the core domain
is in reset, so CFG_CLK stops low and never gives a short pulse. The clear
comes from the core reset synchronizer through two more CORE_CLK flops with no
asynchronous input, so an asynchronous assertion cannot reach the divider's
data input. ``cfg_rst_n`` never stops CFG_CLK.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite ready and valid outputs are low while the CFG_CLK domain or the core
domain is in reset (the latter because CFG_CLK is stopped). ``m_axis_tvalid``
is low while the core domain is in reset. Rows that arrive at a lane while
its SRX side is in reset are dropped.

Levels and floorplan
--------------------

================ =================== ========== ============================= =============
Level            Module              Instances  Macros                        Planned cells
================ =================== ========== ============================= =============
lane partition   ``swi_lane``        8          6 counter                     27,000
top              ``rorqual_swi``     1          32 ring, 2 row buffer         36,000 own
================ =================== ========== ============================= =============

The die is rectangular in the database, with the north-east notch (about 35%
of the width and 40% of the height) blocked on every layer for the sensor
timing and bias controller. The lanes sit side by side along the south edge,
lane 0 at the west, with plain channels of at most 12 um. Utilization is the
area of standard cells and macros over the core area; at the top the lane
footprints, the plain channels and the notch are taken out of the core area.
The targets are 64% in a lane and 62% in the top.

Lanes route on M1 to M5 with supply pins on M5. The top routes on M1 to M7 and
joins the lanes' supplies on M6 and M7. The static IR drop limit of 3% per rail
is shared as 1% in a lane and 2% in the top.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The first synthesis at full size (``LANE_PIXELS_PER_STEP`` = 64) gives the
counts below, with SS Liberty and RVT, LVT and SLVT cells. Both levels come
out under the plan's estimates, so the planned sizes are corrected to the
synthesized ones; nothing is added to reach a count, and 64 stays, because
32 would miss the sensor's peak.

=================== ========== ============ ========= ===================
Level               Planned    Synthesized  Registers Run
=================== ========== ============ ========= ===================
``swi_lane``        27,000     15,146       5,070     place-r2 (82fb321)
``rorqual_swi`` own 36,000     25,803       7,761     place-r2 (82fb321)
Whole block         252,000    146,971                
=================== ========== ============ ========= ===================

Half of a lane's registers are the FIFO (32 x 66 bits) and the step
pipeline's 768-bit read and update words; the top's are the ring selection
and the link flops. Timing repair at placement adds buffers on the long wires
of the top (81,763 placed instances there, taps included).

Outline
~~~~~~~

The flow derives the outline from the synthesized netlist
(``flow/floorplan.py``), so the figures follow the cell area with scan flops,
2,811 um2 in a lane and 4,619 um2 in the top. Utilization at the start is
that cell area and the macros over the core, before placement and any repair.
The locked limits cap the die at 17,944 um2 for a lane and 381,900 um2 for
the top.

A lane holds six counter macros of 16.72 x 84 um (8,427 um2). At 64% the
cells and macros need a core of 17,560 um2. The macros stand in two columns of
three, 253.9 um tall with their gaps, and face a logic column of at least
26 um so that its rows get taps and its pins reach the macros. That gives a
width of 59.45 um and a height of 295.11 um, snapped down to whole rows. The
south band under the macros holds the SRX capture, the FIFO and the output
chain in 36.87 um, at 77% density. Its cells spread into the foot of the
logic column, which is at about 30% density. With a 4.32 um strip at the
north edge and 0.54 um of margin, the lane's footprint is 60.53 x 296.19 um
(17,930 um2) and it starts at 64.0%.

The top places the eight lanes along the south edge. The lane channels carry
only the output chain's wires, which run straight across on M4 from one
lane's pin to its neighbour's, and no cells, so they are kept narrow. The
rows of ring macros west of the notch hold four facing pairs with 19.44 um pin
channels (343.76 um), which must fit the 65% of the width beside the notch,
so the core is at least 528.86 um wide. A lane pitch of 64.8 um, which holds
every lane's pins on the top's 0.432 um pin grid, and a 17.28 um channel at
the west edge for the clock root, the AXI4-Lite registers and the chain's
receive flops give a core width of 531.41 um, with lane channels of 4.27 um.

The column west of the notch stacks the port strip (4.32 um), a lane
(296.19 um), the trunk channel (17.28 um), the ring row under the notch
(84 um), a routing channel of 29 um above it, and three ring rows
(253.92 um), with halos of 2.16 um at both ends, 689.03 um in all. The core is
therefore 531.41 x 689.04 um and the die 535.73 x 693.36 um (371,457 um2).
The notch is 188.14 x 284.58 um at the north-east corner, 35.1% of the width
and 41.0% of the height, so that its bottom edge stays over the row under the
notch and the three rows beside it reach the core's top.

At 62% the cells and macros need 156,624 um2 of the top's own area, and this
outline gives about 161,300 um2, so the top starts at about 60.2%. With the
lanes, channels and notch taken out, each micrometre of core height adds
about 451 um2 of own area. Reaching 62% at this width would need a core about
10 um lower, which the column west of the notch does not leave: its macro
rows and the routing channel between them are fixed, and the trunk channel is
already at its least.

The ring's west half stands in the two upper rows west of the notch and the
east half in the lowest row there and in the row under the notch, which is
over lanes 2 to 7 and ends at the east edge. Macro pairs stand back to back
without a halo, since those edges carry no pins. The row buffers and the
output gather take the west end of the band under the notch, by the
AXI4-Stream pins, east of the west channel. The notch is blocked for cells and
on every routing layer, and the top's abstract leaves it open for the chip.

Three outlines have been laid out. The first (place-r1-top and place-r2) had
taller lanes and a core 734.4 um tall. The second (route-r3 to route-r10) had
11.18 um lane channels and lanes of 60.53 x 306.99 um, and started at 54.4% in
the top and 61.8% in the lanes, because the stack under the notch set the
height and the lane's band was held to 60% density. The third, above, narrows
the lane channels and packs the column west of the notch. On the way to it, a
channel of 18.24 um above the row under the notch overflowed 7,239 gcell
edges at global route, and pin channels of 18.36 um filled so that the SRAMs'
leaf clock buffers landed 260 um from their pins (route-r11). The top's miss
of 62% is listed in ``signoff/pending``.

Power grid
~~~~~~~~~~

The static drop is judged at the typical corner (0.7 V) on the power of the
sign-off workload, so the share of 2% in the top is 14 mV per rail and the
lane's 1% is 7 mV. The block pins of the top are its M7 straps, which the chip
joins from above, and the analysis feeds each rail over all of them. A lane's
current enters the top's grid where the lane's M5 supply pins meet it. The
top's own analysis of sign-off joins each lane's current to the middles of
the lane's supply pins (y 154.58 um), so a grid that passes it carries a
lane's whole current within a fraction of a micrometre of one point of every
pin. Because a lane's load is not even along its pins either (the counter
macros and the capture flops sit in bands), that is also the sound design.

Currents per rail on route-r12 at the sign-off powers (signoff-top-r4 and
signoff-lane-r5):

==================================== ========= ========= ===================
Region                               Power     Current   Feed
==================================== ========= ========= ===================
Eight lanes (39.6 mW each)           316.9 mW  452.7 mA  11 M5 pins a lane
32 ring macros                       121.3 mW  173.2 mA  M4 bars to M5
Row buffers (two 64 x 256)             7.7 mW   10.9 mA  M4 bars to M5
Clock tree and trunk                  10.5 mW   15.1 mA  rails
Ring, link and gather cells           13.0 mW   18.5 mA  rails
Other top cells                       33.2 mW   47.4 mA  rails
Whole block                          502.5 mW  717.9 mA  M7 block pins
==================================== ========= ========= ===================

The kit's resistances give, for the widths that the grid uses:

======= ============ =============== ================================
Layer   Width (um)   Ohm per um      Via to the layer above, per cut
======= ============ =============== ================================
M1, M2  0.018        70.4, 46.2      V1, V2: 17.2 ohm
M5      0.120        3.86            V5: 11.8 ohm (a 0.288 um bar counts 8)
M6      0.288        1.32            V6: 8.2 ohm
M7      0.544        0.74
======= ============ =============== ================================

The grid of route-r12 had M5 pairs every 10.8 um, M6 pairs every 10.8 um and
M7 pairs every 21.6 um, with six V6 cuts at each M6 and M7 crossing. Its
drop, broken down by layer and via in ir-r13, came from two places:

* At the lanes, one M6 strap 0.66 um above the pins' middles took each lane's
  current, and 25 M6 to M7 stacks took that strap's 301 mA. The worst lane pin
  read 49.5 mV (7.08%), of which 19.2 mV on the 0.66 um of 0.12 um pin, 17.2
  mV in the stack (12.6 mA through six cuts), 8.0 mV on 0.66 um of M6 and
  5.1 mV in the V5 bars.
* In the ring pin channels, whose 15 um of rows met one M5 strap column, a
  buffer 8.9 um from the column read 19.3 mV (2.75%), three quarters of it on
  the 0.018 um M2 rail.

The grid of route-r13 answers both, on every rail:

==================== ============================== =====================
Stripes              Width, pitch, place            Why
==================== ============================== =====================
M5 pairs             0.12 um, every 5.4 um          no row more than 2.7
                                                    um of rail from M5
M6 pairs             0.288 um, every 10.8 um, one   a lane's current
                     pair across the lane pins'     reaches M6 within
                     middles (VDD 0.19 um above,    0.19 um of pin
                     VSS 0.19 um below)
M7 pairs (pins)      0.544 um, every 5.4 um, VDD    every lane pin has its
                     0.34 um east of the lanes'     own stack 0.34 um
                     VDD pins, VSS 0.34 um west of  along M6
                     their VSS pins
V6 arrays            4 x 7 cuts on a 78 nm pitch    0.29 ohm a crossing
==================== ============================== =====================

A lane pin then carries its share of 5.1 mA through 0.74 ohm of pin, 0.74 ohm
of V5, 0.45 ohm of M6 and 0.29 ohm of V6 (2.2 ohm, 11.4 mV). Counting the
parallel paths along the pin to the next M6 pair and along M6 to the next M7
pin, the pin sees about 2.0 ohm, 10.5 mV or 1.5%, at the sign-off's lane
power, and 7.3 mV at the lane's power with the specified SRAM figures. Most
rows of a pin channel reach an M5 strap within 2.7 um; a row that ends at a
channel's edge, where the rails stop at the macros, can lie up to 4.6 um
from one, which at the load of the worst row of route-r12 (1.6 mV per um of
rail) gives about 12 mV. The drop check reads the worst cell at
1.84% on route-r13 and 1.38% on route-r17.

The 3% per rail runs from the block's M7 pins, which the analyses hold ideal,
to the cells. The chip's grid above those pins is outside it and comes on
top (see :doc:`integration`). Each path is budgeted as below.

======================================= ======== =========================
Part of the drop                        Budget   Checked by
======================================= ======== =========================
Feed into a lane: M7 stack, M6, V5 and  2.0%     own check, lumped feed,
the pin up to the strap (aim 1.5%)               and sign-off ``ir``
Top cells and macros: M7 to M5, the     2.0%     own check and sign-off
stacks down to the rails and the rails           ``ir``
(aim 1.5%)
A lane pin between two M6 pairs         0.14%    estimate only (no
(10.8 um, even load)                             analysis feeds it)
Lane cells from the lane's pins         1.0%     the lane's sign-off
                                                 ``ir``
======================================= ======== =========================

Both analyses judge the drop at the typical corner (0.7 V), where the
sign-off measures the workload's power. The specification's SS corner
(0.63 V) changes little: the workload's power, which is nearly all dynamic,
falls with the square of the supply, so its current falls with the supply and
its drop in percent stays the same. Only loads given as fixed powers draw 11%
more current at 0.63 V. The sign-off's analysis loads every SRAM with the
power of its typical view at the workload's activity (about 3.8 mW each); the
project's check loads every SRAM as active at the specified 3.0, 1.8 and
1.2 mW.

The top's straps take tracks. M7 pairs on 5.4 um, with their spacing, take
about 27% of the M7 tracks, where M7 carried 3.7% of the top's signal wire
(212,948 um on route-r12). M5 pairs on 5.4 um add one via stack from M2 to M5
on every rail each 5.4 um, and above the lanes' north and south edges some
lanes' M5 pins lie under a top M5 strap, so the router reaches those pins from
M6. Both were judged at global route, where route-r13 ended with no gcell edge
over capacity, and at detailed route, which ended with no marker. The lane's
pins stay 0.12 um wide: the pin stretch is a third of the feed's resistance,
and the lane's own drop reads 0.40% and 0.45% against its 1%
(signoff-lane-r5), so a wider pin would buy little for M5 tracks that the
lane's routing needs.

FIFO depth and tolerances
~~~~~~~~~~~~~~~~~~~~~~~~~

At the sensor's peak a row arrives every 1.953 ns, 2.64 core cycles. A row is
written at the falling edge that ends it and is seen by the sequencer after
the Gray-pointer synchronizer (2 cycles), the lane's report flop and the link
flop (2 cycles), and its step then pops it 3 cycles later, so about 8 core
cycles (6 ns, about 3 rows) pass between a write and its pop. Up to 7 rows are
counted for this loop, which leaves 25 of the 32 entries for skew and stalls.

* Lane-to-lane skew: the leading lane holds the rows that the lagging lane
  has not yet delivered. 16 rows (31.2 ns) are stated, with 9 rows of margin.
* TREADY stall: the stalled row and the next one fill the two row buffers,
  and steps stop at the output step after them, at least 28 steps (56
  cycles, 41 ns) after the stall begins. Only then do the FIFOs fill, at one
  row per 1.953 ns. 40 ns is stated; the FIFO margin comes on top.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every core-domain port of the lane is a flop in the lane and a link flop (or
the neighbour's chain flop) in the top, with the lane taps matched within
30 ps. Each side gets half the period: 370 ps of input and output delay at the
lane's pins. The sensor pins pass straight from the top's pads to the lane
below them and keep the top's pin timing.

RTL freeze
----------

The RTL is frozen at commit d09e214. From then on, a change to ``rtl/`` needs
a reason from a report, a review finding or a failing test, named in its
commit message, and the outline above is kept unless such a change moves the
synthesized cell area.

The whole bench covers 100% of the RTL's lines and branches at both levels,
as the sign-off command's coverage check counts them (signoff-top-r1 for the
top, signoff-lane-r3 for the lane). No exclusion is needed. CI runs the check
at both levels with the bench (``make ci``).

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a later fix can be
made in the metal layers alone. The spares are sized by the fix they must
serve, never by a utilization figure. They are placed after the floorplan has
been sized from the synthesized netlist, so they take room inside the
outline and never change it. This matters most in the lane, whose die is
14 um2 under its limit.

Mix
~~~

The spares come in groups. A group holds the gates below and a ``TIEHI``
and a ``TIELO``. The ``TIELO`` holds every input of the group's gates.

=================  =====================  ======  ==============================
Type               Cell                   Count   Use
=================  =====================  ======  ==============================
``inv``            ``INVx2``              2       inversion, short repeater
``buf``            ``BUFx2``              2       delay, repeater
``nand2``          ``NAND2x1``            2       two-input logic
``nor2``           ``NOR2x1``             2       two-input logic, reset gating
``aoi22``          ``AOI22x1``            1       select and merge
``oai22``          ``OAI22x1``            1       select and merge
``xor2``           ``XOR2x1``             1       compare, parity, count
``mux2``           ``AO22x1``             1       two-input multiplexer
``tiehi``          ``TIEHIx1``            1       constant 1
``tielo``          ``TIELOx1``            1       constant 0
=================  =====================  ======  ==============================

Spare flops stand apart from the groups: ``SDFHx1`` (type ``flop``), and in
a region with falling-edge registers (the lane's SRX capture) an ``SDFLx1``
(type ``flopn``) beside each, each pair with a ``TIELO`` of its own. The kit
has no two-input multiplexer cell, so the ``mux2`` spare is an ``AO22x1``,
which makes a multiplexer with one of the group's inverters on the select.
All spares are RVT, as the registers are, and a metal-only fix cannot change
that.

Regions
~~~~~~~

A region is the logic of one clock tree source, or of several that the scan
chains already group together:

=========  =================  ==================================================
Level      Region             Tree sources
=========  =================  ==================================================
lane       ``core``           ``core_clk`` pin, ``u_gate.u_icg``,
                              ``u_chain.u_gate.u_icg``
lane       ``srx``            ``u_srx_mux.u_mux``
top        ``ring_west``      ``u_gate_ring_west.u_icg``
top        ``ring_east``      ``u_gate_ring_east.u_icg``
top        ``gather``         ``u_gate_gather.u_icg``
top        ``cfg``            ``u_clock_root.u_cfg_mux.u_mux`` (CFG_CLK registers)
top        ``core``           ``u_clock_root.u_core_mux.u_mux`` (sequencer, link
                              stages, stall counter)
=========  =================  ==================================================

A register belongs to the region of its tree source. Spare gates have no
clock and serve any region, so their spacing is measured from every logic
cell of the level. Spare flops serve only their region, so theirs is
measured from the region's registers.

Spacing
~~~~~~~

Every logic cell has a spare of each gate and tie type within 40 um
(Manhattan distance between cell centres), and every register has a spare
flop of its own region within 40 um. A fix of a few gates then adds at most
about 80 um of new wire to each net it touches.

The flow cuts each level into tiles of 20 um. Every tile that holds logic
after global placement gets one group at the logic cell nearest the tile's
centre, so the group lands in a row beside logic and not on a macro. Each
region with registers in the tile gets one spare flop at its register nearest
the centre. A tile's farthest corner is 20 um from its centre, which leaves
20 um for a tile whose logic lies off centre. Cells that the flow adds later
(repair, hold and clock buffers) sit among the logic that they serve, so they
are measured as well.

Global placement leaves cells on macro halos, by the die's edge and in full
fences, and legalization moves them from there: on route-r23 it moved
registers up to 38 um in the top and 17 um in the lane, and spare flops up to
32 um, after the spares stood. One link register ended 40.4 um from its
nearest spare flop. The flow therefore legalizes the level with its spares
on trial and measures every register to the spare flops of its region there.
A register more than ``SPARE_FLOP_REACH`` (31 um) from all of them gets a
spare flop of its own at its legal place, the farthest first, and the round
repeats until none is left. Every cell then goes back to where global
placement left it, so a level that needs no such flop is placed exactly as
without the trial. The reach is the 40 um less the most that a register
(3.2 um) and a spare flop (5.2 um) moved from the trial to the routed layout
in a trial of both levels from route-r23's netlists, in which no register's
distance grew by more than 3.2 um. There the top needed one such flop, by
the link register, and its farthest register then stood 30.8 um from a spare
flop of its region (in the gather's fence); the lane needed none and was
placed as on route-r23.

Count
~~~~~

The count follows from a fix of about 40 gates and 8 registers in one region
made from spares alone: about 10 inverters and buffers, 8 NAND2, 8 NOR2
(reset gating of 8 registers), 5 AOI22, 5 OAI22, 3 XOR2 and 3 multiplexers.
A diamond of 40 um radius covers 3,200 um2, which is 8 tiles of 20 um where
the logic is dense, so about 8 groups lie within the spacing of the fix's
centre. Eight groups hold 16 of each of the first four types and 8 of each
other gate, which covers that mix, and 8 flops. A region with fewer tiles
is topped up in its tiles with the most registers to 8 groups and 8 flops
(8 pairs in the SRX region). An 8-bit counter, at 8 XOR2 and 8 flops, uses
every XOR2 and flop of the 8 groups, which is the largest fix of that kind
the count serves. On route-r23, 20 um tiles gave 45 groups and 71 spare
flops in a lane (87 um2, 2.5% of its cell area) and 425 groups and 250 spare
flops at the top (654 um2, 6.1%). The flow's spare table gives the count of
each region and type.

Spare flops
~~~~~~~~~~~

=======  ======================================================================
Pin      Connection and reason
=======  ======================================================================
CLK      The region's tree, on the net that clocks most of the region's
         registers in the tile. A fix then adds no clock wire, and the new
         register sees the same gate and insertion as the logic beside it.
         A fix that needs another tree of the same region (in the lane, the
         ungated tap or the chain's gate) moves the clock pin to a leaf net of
         that tree, which is a metal change. The flops are never marked
         dont_touch: the tree builder must move them onto its leaves, and hold
         repair must be able to buffer their scan inputs. The spares add
         under 2% to each region's sinks, and the skew, insertion and trunk
         table are measured with them in.
D        The pair's ``TIELO``, so the flop captures 0 until a fix uses it.
SE, SI   ``scan_en`` and the scan chain. The flops are stitched with the
         region's registers by location, so a chain keeps shifting, the
         scan shift check covers them, and a fix needs no change to the
         chains. The CFG_CLK region's spare flops end chain 39 instead, so
         that no register of the divided clock takes a spare's output at
         its scan input: the sign-off's equivalence leaves the next state of
         such a spare undecided, and proves it with the spares last. The
         output is inverted (``QN``), as for every scan flop; the chain
         order and inversions in the scan table include the spares.
Reset    None. No scan flop of the kit has an asynchronous reset. A fix that
         needs a synchronous reset gates D with a spare NOR2 or AOI22. A fix
         that needs an asynchronous reset, as ``m_axis_tvalid`` has, cannot
         be made from spares.
=======  ======================================================================

Placement and hand-off
~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` places the spares after global placement and before the
scan chains are stitched. It finds the regions' registers through their clock
nets, ties every gate input, leaves every gate output open, and marks the
gates and tie cells and their tie nets dont_touch, so that repair and buffer
removal keep them. Every spare's name begins with ``spare_`` and carries its
region and type. After the final stage the flow writes ``spares.tsv`` (level,
region, type, name, location), and ``make handoff`` delivers it; each of the
eight lane instances at the top holds the lane's table at its own placement.
``checks/spares.py`` counts the spares of each region and type and measures
the largest distances on the final layout, and ``make signoff`` and CI fail
where the count or a distance is missed.

Clock-path slew
---------------

Every pin of every clock tree, the trunk included, is held to 80 ps of slew
at every corner and mode (``set_max_transition -clock_path`` in both modes'
constraints). The figure comes from the trees:

- A leaf buffer drives at most the tree builder's cluster (about 30 sinks)
  within about 15 um. On route-r17 the worst clock pin of a register read
  35.5 ps at SS, and the worst leaf buffer input 58 ps.
- A trunk buffer drives runs of at most 120 um on M6 and M7 at the top, and
  of at most 75 um on M4 and M5 in a lane, whose wires have about twice the
  resistance. Runs of 150 um read 60 to 86 ps at the top and 94 to 101 ps in
  a lane at the next buffer at SS (route-r17, route-r21). Each buffer inside
  the trunk is sized for the wire it drives (``BUFx16f`` up to 130 um,
  ``BUFx24`` up to 250 um, so that a branch point drives both of its runs).
  The scan clock's feeds take 80 um runs, since their legs down the west
  column run on M7 between the supply stripes with many jogs and read up to
  75 ps at 120 um (trial B of route-r24).
- The cells' Liberty tables are characterized at input slews of 5, 10, 20,
  40, 80, 160 and 320 ps. Up to 80 ps, the clock-to-output and the setup and
  hold times of the registers, and the delay of every clock buffer, are read
  from the closely spaced part of the tables.

80 ps therefore holds every trunk run and leaf with at least 15 ps to spare,
which is the plan's margin, and rules out what route-r17 had beyond it: one
root buffer driving five trunk runs at once (up to 127 ps at the first buffers
of the ring runs), and a lane's clock pin driving 150 um of wire to its first
buffer (138 ps at ``clk_sensor_tap`` and 99 ps at ``clk_test_tap``). Every run
from a pin or from the root starts with a buffer there, and the limit is
measured on the final layout at SS, TT and FF in both modes, on every clock
pin, buffer, gate and mux of both levels.

The lane's timing view states the same 80 ps as the ``max_transition`` of its
clock pins (``core_clk``, ``srx_clk``; the scan clock enters on ``core_clk``),
so the top's own checks hold the pins to the edge for which the view was
written. The lane's clock pin drives one entry buffer, and every branch starts
behind it. The edge at the pin then moves launch and capture alike: the
minimum period that the view states changes by 0.1 ps between a sharp edge
and a 319 ps one. Route-r23's pin drove four branches of different cells, and
the period rose from 675.6 ps for a sharp edge to 743.9 ps for the 319 ps edge
at which the view is written, 3.2 ps over the clock.

Stall counter ECO (release 1.2)
-------------------------------

From release 1.3 the register is part of the RTL, the bench and the model, as
release 1.2 signed it off, and both levels are laid out again with it. This
section records how release 1.2 added it to the routed top of release 1.1,
whose commit keeps the ECO's patch, configuration and checks.

``STALL_COUNT`` (interface, Registers) is added to the routed top of release
1.1 as a functional ECO. The frozen RTL, bench, constraints and layout scripts
stay as they are, so that ``make`` still rebuilds and signs off release 1.1.
The change lives in ``eco/``: a patch to the RTL, the reference model and the
bench, which ``make`` applies to a copy under ``build/eco/src``, and a layout
stage that edits release 1.1's routed top database. The lane is not touched.

Logic
~~~~~

========================= ============================================= ========= ======================
Part                      Function                                      Clock     Registers
========================= ============================================= ========= ======================
``swi_stall_count``       stall flag, clear flop, 32-bit saturating     CORE      ``u_stall.stall_q``,
(new, ``u_stall``)        count                                         (ungated) ``u_stall.clear_q``,
                                                                                  ``u_stall.count_q``
``swi_cfg_regs``          word index widened to four bits, offset       CFG_CLK   ``u_regs.stall_clear``
                          0x020 read and cleared
========================= ============================================= ========= ======================

The stall flag registers ``m_axis_tvalid & ~m_axis_tready`` once before it is
counted, so the TREADY input gets one more gate load and no path from it
reaches the 32-bit incrementer. The release's worst setup path starts at
``m_axis_tready`` (+13.1 ps at sign-off, signoff-top-r6).

The clear is a one-CFG_CLK pulse from ``stall_clear``, which ``clear_q``
takes into the core domain before it reaches the count, as ``parity_clear``
is taken for ``PARITY_COUNT``. In shift mode the CFG_CLK registers see
``scan_clk`` about 80 ps after the core leaves, so a clear that fed the 32
count bits directly needed about 70 ps of hold padding at FF on every bit,
which the same paths could not afford at SS in functional mode. Through one
flop, one path is padded. The read data path from ``count_q`` to ``rdata_q``
is a CORE_CLK to CFG_CLK path of the synchronous divide-by-2, timed like
``ROW_COUNT``'s, and it reuses the hold padding at the ``rdata_q`` inputs.

The counter is clocked from the ungated core tree, not from the gather's
gated clock, so that a clear is taken whether or not the gather's gate is
open.

Physical change
~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen synthesis script, and the
registers keep their names. ``flow/eco_netlist.py`` gives the new netlist the
routed database's scan: each register takes its cell and scan input from the
database, and the lockup latch and scan outputs are kept. The ECO stage
(``flow/eco_route.tcl``) then has the routed database take on that netlist
with the router's netlist update, which keeps every cell and wire that still
serves, places the new cells in free sites next to the pins they connect to,
and reroutes only the nets whose pins changed. Every start cell is locked,
and held from sizing during repair. Fill and the GDS follow in the frozen
flow's final stage. The floorplan, power grid and clock tree are kept.

The 34 new core flops join leaf nets of the ungated core tree, and
``stall_clear`` a leaf of the CFG_CLK tree, nearest to each flop, with at most
eight new sinks on a leaf and 35 in all. No clock buffer is added. That region
clocks the sequencer and link flops every cycle, which the counter needs, and
the update alone had put all of them on one leaf.

The new flops are scan flops. They are placed in two runs: 34 in chain 32
after the chain's register nearest to them (``u_seq.err_clear_q[16]``), and
``stall_clear`` in chain 39 after ``u_regs.rdata_q[17]``. Each chain's next
register takes its scan input from the last new flop, so every new scan wire
is short and no scan output or lockup latch changes. The chains file of the
ECO gives the new order and inversions, and the scan shift check runs through
every chain. On the chains, the shift-mode case on ``scan_en`` also keeps
the new registers' data paths out of shift-mode hold, as for every other
register.

Budget
~~~~~~

The budget was set before the ECO run that the release takes, from the
synthesized netlist and the trial runs of the stage.

========================================= ================= =====================================
Item                                      Budget            Reason
========================================= ================= =====================================
Cells added                               at most 450       about 190 of new logic and 35 flops
                                                            from synthesis, hold padding
Start cells removed                       at most 150       the read select and decode of
                                                            ``swi_cfg_regs`` that the new netlist
                                                            no longer uses
Start cells moved                         0                 every start cell is locked
Nets rerouted                             at most 900       new nets and nets with new pins
Setup slack of new paths in the flow      at least +15 ps   the largest gap between the flow's
                                                            and the sign-off's slack, 8.8 ps,
                                                            with 6 ps in hand
Setup slack at sign-off                   at least 0        every path
Setup slack at ``m_axis_tready``'s path   at least +10 ps   release 1.1 gave +13.1 ps
at sign-off
Hold slack in the flow                    at least +10 ps   new paths; release 1.1 lost 4.1 ps
                                                            from the flow to sign-off
Hold slack at sign-off (SS and FF)        at least 0        every path
Skew of the ungated core region           at most 60 ps     specification
========================================= ================= =====================================

The flow's extraction reads long wires about 4.5% faster than the sign-off's
(route-r17): ``m_axis_tready``'s path gave +21.9 ps in the flow and +13.1 ps
at sign-off, an 8.8 ps gap. The ECO's flow margins therefore stand on the
sign-off's parasitics of release 1.1: a new path is repaired to 15 ps of
setup, which covers that gap, and to 10 ps of hold. The repair stops at the
start's own slack where that is lower, so no start path is repaired. The
ECO's own sign-off run then times the whole layout on its own extraction and
decides.
