Rorqual-SWI integration notes
=============================

Rorqual-SWI is placed on the logic die under the sensor array as one hard
block, ``rorqual_swi``. It contains eight copies of the lane partition
``swi_lane`` in a row along its south edge, where the eight sensor lanes
enter. The integrated counts leave on a 256-bit AXI4-Stream and the registers
are reached over AXI4-Lite, both on the west edge, and the test pins are on
the north edge. The block is built in ASAP7 at 1.35 GHz and has one supply
pair, VDD and VSS.

Unless a table says otherwise, the figures in these notes come from layout
run route-r17 (commit 710c28f) and from the whole sign-off runs on it,
signoff-lane-r7 and signoff-top-r6, release 1.1's. The clock
insertion comes from route-r24 (release 1.4), whose lane and top are both
signed off under the release bars (signoff-lane-r13, signoff-top-r11; the
top with +4.9 ps of setup and +8.8 ps of hold over SS, TT and FF in both
modes), and the clock tables below from route-r23 unless they say
otherwise. The outline, pins and macros are those of route-r12.
The behaviour of every port and register is specified in
*Rorqual-SWI interface*, and the function, floorplan and clocking in
*Rorqual-SWI specification*.

Outline and pins
----------------

The block is a rectangle in the database with its north-east corner notched
for the sensor timing and bias controller, which must sit under the array
corner. The notch holds no rows, pins, wires or vias of the block. The
abstract leaves the notch open on every layer and obstructs only M1 to M7 over
the rest of the block. You can therefore place the controller in the notch,
route it on any layer, and route over the block on M8 and above. The
block's own blockage ends on the notch edge, and its cells and wires may come
as close to that edge as the layout rules allow, so give the controller its
own halo. The clock trunk reaches the east lanes around the notch inside the
block, and no pin faces the notch.

Every coordinate in this section is taken from the DEF of route-r12, in um
from the south-west corner of the die. Outline, pins and macros are the same
in route-r17, whose pin stage gave the same database.

========================== ==================================================
Outline (route-r12)        Figure
========================== ==================================================
Die                        535.734 x 693.360 um (371,457 um2)
Core                       531.414 x 689.040 um, from (2.160, 2.160)
Notch                      x 347.598 to 535.734, y 408.780 to 693.360
                           (188.136 x 284.580 um, 35.1% of the width and
                           41.0% of the height)
Lane footprint             60.534 x 296.190 um, orientation N
Lanes                      64.8 um pitch, from y = 6.480 (x in the lane
                           table)
Plain channels             4.266 um between lanes, without rows
========================== ==================================================

========== ======= ========================================================= ======================
Pins       Count   Ports, in order along the edge                            Place (route-r12)
========== ======= ========================================================= ======================
South, M5  344     per lane, west to east: ``scan_in[4k]`` to                see the lane table
                   ``scan_in[4k+3]``, ``srxk_data[15:0]``, ``srxk_ctl[0]``,
                   ``srxk_clk``, ``srxk_ctl[1]``, ``srxk_data[31:16]``,
                   ``scan_out[4k]`` to ``scan_out[4k+3]`` (43 pins)
West, M4   386     ``srx_rst_n``                                             y = 314.652
                   ``core_rst_n``                                            y = 334.668
                   ``core_clk``                                              y = 346.668
                   ``m_axis_tdata[127:0]``, bit 0 lowest, 0.384 um pitch     y = 348.876 to 397.644
                   ``m_axis_tready``                                         y = 398.028
                   ``m_axis_tdata[255:128]``, bit 128 lowest                 y = 398.412 to 447.180
                   ``m_axis_tvalid``, ``m_axis_tlast``                       y = 447.564, 447.948
                   ``m_axis_tuser[15:0]``                                    y = 448.332 to 454.092
                   ``cfg_clk_out``                                           y = 457.356
                   ``cfg_rst_n``                                             y = 459.516
                   ``s_axil_*`` (106 pins), in alphabetical order            y = 461.676 to 689.100
North, M5  19      ``test_mode``                                             x = 12.204
                   ``scan_en``                                               x = 30.252
                   ``scan_in[32]`` to ``scan_in[39]``                        x = 48.348 to 174.876
                   ``scan_clk``                                              x = 192.972
                   ``scan_out[32]`` to ``scan_out[39]``                      x = 211.020 to 337.548
East       0
Top, M7    25 + 25 ``VDD``, ``VSS`` (see `Power`_)
========== ======= ========================================================= ======================

Note that ``m_axis_tready`` enters between bits 127 and 128 of
``m_axis_tdata``, in the middle of the stream pins, and not beside
``m_axis_tvalid``.

============ ================== =================== ================
Lane         Instance, x        South pins, x       ``srxk_clk``, x
============ ================== =================== ================
0            19.440 to 79.974   21.132 to 78.300    49.692
1            84.240 to 144.774  85.932 to 143.100   114.492
2            149.040 to 209.574 150.732 to 207.900  179.292
3            213.840 to 274.374 215.532 to 272.700  244.092
4            278.640 to 339.174 280.332 to 337.500  308.892
5            343.440 to 403.974 345.132 to 402.300  373.692
6            408.240 to 468.774 409.932 to 467.100  438.492
7            473.040 to 533.574 474.732 to 531.900  503.292
============ ================== =================== ================

Some inputs are never read and some outputs never change, because only
aligned 32-bit accesses are defined and no register has a bit above 17.
``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:18]`` and
``s_axil_wstrb[3]`` are not read, and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are always 0.

Clocks
------

============ ==================== =========== ============= ========== ================= ========================
Clock        Enters at            Period      Uncertainty   Insertion  Insertion at SS   Mean arrival at the
                                              setup / hold  limit                        top's registers,
                                                                                         SS / TT / FF
============ ==================== =========== ============= ========== ================= ========================
``core_clk`` ``core_clk``, west   740.7 ps    22 / 10 ps    646 ps     442 to 612 ps     594 / 460 / 388 ps
``cfg_clk``  divided by 2 inside, 1481.5 ps   44 / 10 ps    765 ps     706 to 710 ps     707 / 524 / 423 ps
             leaves on
             ``cfg_clk_out``
``srxk_clk`` south, middle of     1953.125 ps 59 / 10 ps    380 ps     282 to 307 ps     timed at the pins
             lane ``k``
``scan_clk`` ``scan_clk``, north  10 ns       50 / 10 ps    none       668 to 890 ps     828 / 657 / 566 ps
             (shift mode only)                                                           (shift mode)
============ ==================== =========== ============= ========== ================= ========================

The insertion figures come from the flat timing of route-r24 (release 1.4)
with every lane's netlist and parasitics, which ``make check-flat-timing``
runs at SS, TT and FF in both modes and which writes the arrival at every pin
of the clock network; the mean arrivals at the top's registers are the top's
own timing of route-r24, and the ``scan_clk`` row is still route-r23's. Every
CORE_CLK sink is within 612.3 ps at SS, 33.7 ps under the limit, and the
plan's latency budget (Clock trunk) gives each part of the path. The range
includes the lockup latch in chain 39, which is clocked two buffers up its
tree because it sees the falling edge.

=============================== =========== ================ ================ ================
Clock and sinks (route-r23)     Sinks       SS               TT               FF
=============================== =========== ================ ================ ================
``core_clk``, every sink        31,092      442 to 649 ps    336 to 505 ps    277 to 436 ps
``srxk_clk``, all eight lanes   17,640      282 to 310 ps    219 to 240 ps    185 to 203 ps
``scan_clk``, shift mode        48,732      668 to 890 ps    526 to 716 ps    448 to 625 ps
``scan_clk``, the top's         7,964       668 to 858 ps,   526 to 682 ps,   448 to 588 ps,
registers                                   mean 828 ps      mean 657 ps      mean 566 ps
=============================== =========== ================ ================ ================

Each figure is the late arrival of the active rising edge at the clock pins
of registers and SRAMs, counted from the edge at the port. In shift mode the
case analysis holds the ``SE`` pin of every clock gate at 1, under which the
timer would turn off the gate's unconditional clock arc; the flat timing
times each gate held open on that arc (``checks/README.rst``), so the
``scan_clk`` figures cover the registers behind the gates as well.

The constraints give no clock a source latency, and the timer starts each
clock at its port. The AXI4-Stream and AXI4-Lite budgets below count from the
mean arrival of the clock at the registers of the block (last column). Balance
your clock tree so that your own registers on these interfaces see the clock
about that long after it reaches the pin of the block. The AXI4-Lite master
runs on ``cfg_clk_out``, which leaves the block 652 to 761 ps after the
``core_clk`` edge at SS (flat timing, early to late), close to the mean
arrival of ``cfg_clk`` inside. ``cfg_clk_out`` stops low while the core
domain is in reset, and it carries ``scan_clk`` when ``test_mode`` is 1. The
sensor lanes are timed at the pins against their own forwarded clocks and need
no latency from you. Their clocks may have any phase to each other and to
``core_clk``.

Port budgets
------------

The constraints of each mode state the budgets below. Where a budget counts
from the mean arrival, it is measured from the mean arrival of the clock at
the registers of the block, as described under `Clocks`_.

================================ ============================ ==============================================
Functional mode                  Against                      Budget
================================ ============================ ==============================================
``srxk_data``, ``srxk_ctl``      ``srxk_clk``, both edges,    input delay 330 ps min, 646.5625 ps max
                                 at the pins
``m_axis_tready``                ``core_clk``, mean arrival   input delay 0 ps min, 330 ps max
``m_axis_tdata``,                ``core_clk``, mean arrival   output delay 0 ps min, 330 ps max
``m_axis_tvalid``,
``m_axis_tlast``,
``m_axis_tuser``
``s_axil_*``                     ``cfg_clk``, mean arrival    input and output delay 0 ps min, 740 ps max
``core_rst_n``, ``cfg_rst_n``    none                         at most 740 ps to the synchronizers, hold not
                                                              checked
``srx_rst_n``                    none                         at most 1953 ps to the synchronizers in the
                                                              lanes, hold not checked
``scan_in``, ``scan_out``        none                         at most 740 ps, or 1120 ps from the lanes'
                                                              chains to ``scan_out[31:0]``, hold not checked
``test_mode``, ``scan_en``       none                         held at 0
================================ ============================ ==============================================

The sensor budget is the centre alignment of the lanes, with 330 ps of setup
and 330 ps of hold about each edge at the pins. The maximum input delay is the
half period (976.5625 ps) less the 330 ps of setup.

================================ ============================ ==============================================
Shift mode                       Against                      Budget
================================ ============================ ==============================================
Every input except ``scan_clk``, ``scan_clk``, mean arrival   input delay 0 ps min, 3000 ps max
``test_mode``, ``scan_en`` and
the sensor clocks
Every output except              ``scan_clk``, mean arrival   output delay 0 ps min, 3000 ps max
``cfg_clk_out``
``core_rst_n``, ``cfg_rst_n``,   none                         at most 10 ns, removal not checked
``srx_rst_n``
``test_mode``, ``scan_en``       none                         held at 1
``srx0_clk`` to ``srx7_clk``     none                         held at 0
================================ ============================ ==============================================

In both modes the constraints drive every clock input from a
``BUFx8_ASAP7_75t_R``, every other input from a ``BUFx2_ASAP7_75t_R``, and
load every output with 10 fF. Your drivers should be at least as strong and
your loads no larger.

Power
-----

The supply pins are vertical M7 straps on the top face of the block, which
you join from above. The top's grid crosses the lanes on M6, and each lane
takes its supply through its own M5 straps, which are its supply pins.

============ ====== ========= ============ ====================================================
Level        Layer  Width     Pitch per    Straps (route-r15)
                              net
============ ====== ========= ============ ====================================================
Top          M7     0.544 um  5.4 um       Supply pins, 98 per net. ``VSS`` is at x = 20.840 +
                                           5.4 n and ``VDD`` 0.872 um east of it, so that
                                           each lies 0.34 um beside a lane supply pin of its
                                           net. The pairs east of x = 347.598 end at
                                           y = 408.708, under the notch, and the others run
                                           from y = 2.151 to 691.209.
Top          M6     0.288 um  10.8 um      Horizontal. One pair crosses the lanes' supply
                                           pins at their middles (``VSS`` at y = 154.390,
                                           ``VDD`` at 154.774).
Top          M5     0.12 um   5.4 um       Vertical.
Lane         M5     0.12 um   5.4 um       Supply pins of the lane, 11 per net, full height.
Both         M1, M2 0.018 um  row pitch    Rails along the rows.
============ ====== ========= ============ ====================================================

Join every M7 pin from above at least every 60 um along its length. A pin
carries about 7.3 mA on average, and at 0.74 ohm per um a longer stretch
would add more than 0.5% on top of the block's 3%.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. Both analyses hold the supply ideal at the pins of their
level. The 3% therefore runs from the M7 pins of the block to its cells, and
any drop in your grid above those pins comes on top. The analyses are static,
at TT and 0.7 V.

=============== ====== ========== ================================ ==============================
Level           Share  At 0.7 V   Measured, VDD / VSS              Run
=============== ====== ========== ================================ ==============================
Lane            1%     7 mV       0.40% / 0.45% (estimate)         signoff-lane-r7
Top             2%     14 mV      1.15% / 1.00% (estimate), lanes  signoff-top-r6
                                  lumped at their pins' middles
Top, own check  2%     14 mV      1.38% / 1.03% at cells, 0.03% at route-r17
                                  lane pins (1.02% fed at the
                                  pins' middles)
Total           3%     21 mV
=============== ====== ========== ================================ ==============================

The lane's figure loads its counter SRAMs with the sign-off's SRAM power
given below, which is above the specified power. The sign-off's analysis of
the top joins each lane's current to the middles of the lane's supply pins,
where the top's M6 pair crosses them. The project's own drop check
(``make check-ir``) feeds each lane's current in where the top's straps cross
the lane's pins, and again at the pins' middles, counts every SRAM active at
the specified powers and adds the workload's cell power. The worst cell of
the top is a buffer in a ring pin channel, whose rows reach an M5 strap
within 2.7 um, or up to 4.6 um at a channel's edge (``doc/plan.rst``, Power
grid).

The requirements give the SRAMs 3.0 mW per active 256x256, 1.8 mW per 256x128
and 1.2 mW per 64x256 for the drop analysis. The sign-off's power analysis
counts every SRAM as active, with the power that its typical timing view gives
at the activity of the workload, about 3.8 mW for each of the three sizes.
Those figures and the workload's cell power at TT (test ``workload``, whole
planes at the sensor's peak rate with full windows) are the loads in the
table below, from the sign-off runs on route-r10. On route-r17 the whole
block draws 503.2 mW (signoff-top-r6) and a lane 39.6 mW (signoff-lane-r7),
about 0.72 A per rail at 0.7 V. With the specified SRAM figures the block
draws 375.6 mW, as the own drop check counts it.

================================= ====== ============= =============== ============= ================
Load                              Count  Specified,    Analysis,       Analysis,     Run
                                         each          each            total
================================= ====== ============= =============== ============= ================
Ring SRAM, ``fakeram7_256x256``   32     3.0 mW        3.78 to 3.82 mW 121.3 mW      signoff-top-r3
Row buffer, ``fakeram7_64x256``   2      1.2 mW        3.82 to 3.84 mW 7.7 mW        signoff-top-r3
Counter SRAM, ``fakeram_256x128`` 6 per  1.8 mW        3.80 to 3.81 mW 22.8 mW per   signoff-lane-r4
                                  lane                                 lane
Lane cells                        8                                    17.0 mW per   signoff-lane-r4
                                                                       lane
Lane, whole                       8                                    39.8 mW per   signoff-lane-r4
                                                                       lane
Top's own cells                   1                                    57.0 mW       signoff-top-r3
Whole block                                                            504.5 mW      signoff-top-r3
================================= ====== ============= =============== ============= ================

Resets
------

================ ============ ======== ===================== ===========================================
Reset            Domain       Minimum  Clock that must run   Effect when asserted alone
================ ============ ======== ===================== ===========================================
``core_rst_n``   CORE_CLK     20 ns    ``core_clk``          The sequencer, ring, link, gather, lane
                                                             core sides and status registers reset.
                                                             CFG_CLK stops low. Every lane FIFO is
                                                             flushed, and the windows restart after
                                                             release.
``cfg_rst_n``    CFG_CLK      20 ns    ``core_clk``          The control registers return to their
                                                             defaults, and ``RUN`` = 0 is taken as a
                                                             control change.
``srx_rst_n``    SRX_CLK,     20 ns    none                  The SRX side of every lane resets and drops
                 all 8 lanes                                 rows up to its next plane start. The FIFOs
                                                             are flushed, and the windows restart.
================ ============ ======== ===================== ===========================================

All three resets are active low and asserted asynchronously, and each is
released through a synchronizer in its domain. Registers reset synchronously
behind the synchronizers, and you must therefore keep the clocks in the table
running while a reset is asserted. CFG_CLK is made from ``core_clk``, which is
why ``cfg_rst_n`` needs ``core_clk`` too. A sensor lane's clock may stop
during any reset. The lane's SRX side then resets at the first edges of its
clock after the release, and the core side of its FIFO stays flushed until the
clock has given two rising edges, so no row or error from before the reset is
taken. The 20 ns minimum covers 27 CORE_CLK, 13 CFG_CLK and 10 SRX_CLK cycles.

No order is required. Each reset can be asserted alone or with the others at
any time, and what each does alone is specified in *Rorqual-SWI
specification*, section Resets. At power-up, assert all three together for
at least 20 ns with the clocks running. The four-state reset check passes
that case from an unknown start on the RTL, the synthesized netlist and the
layout netlist of route-r17.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite ready and valid outputs are low while either the CFG_CLK or the
core domain is in reset, and ``m_axis_tvalid`` is low while the core domain
is. Note that a core reset alone does not reset the AXI4-Lite slave. For
eight CORE_CLK cycles after a core reset ends, the sequencer takes ``RUN``
and ``ROI_LANES`` as 0.

Scan shift
----------

In functional mode you must hold ``test_mode`` and ``scan_en`` at 0. For
scan shift, the test program must hold the pins as below from before the
first shift edge to after the last, as *Rorqual-SWI interface*, section
Clocks, resets and test, requires.

============================================ =========================================================
Pins                                         Value during shift
============================================ =========================================================
``test_mode``, ``scan_en``                   1
``scan_clk``                                 running, at most 100 MHz
``srx0_clk`` to ``srx7_clk``                 0
``srxk_data``, ``srxk_ctl``                  constant
``core_rst_n``, ``cfg_rst_n``, ``srx_rst_n`` constant
AXI4-Stream and AXI4-Lite inputs             constant
============================================ =========================================================

With ``test_mode`` at 1 each lane clocks its SRX registers from its own
``core_clk`` pin, which carries ``scan_clk``. The top's shift-mode
constraints hold the sensor clock pins at 0, so no sensor clock reaches a
register in this mode. The lane's shift-mode constraints drop the hold check
from the sensor pins to the D pins of the rising-edge capture flops, because
``scan_en`` keeps those scan flops on their scan input through every shift.
The falling-edge registers that take the sensor pins (the FIFO entries and the
parity toggle) keep their hold check, which they meet by half a period. This
exception is only valid while ``scan_en`` stays at 1 at every shift edge,
which the scan shift check asserts.

The scan shift check shifted a pattern through every chain of the layout
netlist of route-r25 and got it back after the latency of each chain, with
the sensor clocks at 0, the sensor pins and bus inputs at 0 and the three
resets held low. Every scan flop of the kit has only an inverted output, and
a chain with an odd number of flops returns the complement of what it took
in. The SRX chains lead with their falling-edge flops: a bit enters the first
of them, and passes from the last of them to the first rising-edge flop, half
a cycle after the edge before, so such a chain returns the pattern one cycle
before its flop count.

================================= ======== ============= ================== ============
Chains                            Flops    Latency       ``scan_out``       Registers
                                           (cycles)
================================= ======== ============= ================== ============
``4k`` (lane ``k``)               1,110    1,109         true               SRX side
``4k+1`` (lane ``k``)             1,111    1,110         inverted           SRX side
``4k+2``, ``4k+3`` (lane ``k``)   1,437    1,437         inverted           core side
32, 33                            1,022    1,022         true               top core
34                                1,023    1,023         inverted           top core
35, 36, 38                        973      973           inverted           ring halves
37                                974      974           true               ring halves
39                                1,076    1,076         true               gather, then CFG_CLK
                                                                            registers
================================= ======== ============= ================== ============

Estimates
---------

The kit ships only a typical timing view for the three SRAMs, and no layout
for them. The constraints give them a wider derate than the cells (10%
against 5%). The figures that rest on those views are estimates:

* every timing figure through an SRAM pin, among them the top's worst setup
  slack at SS, which ends at a ring SRAM's chip enable,
* the SS and FF timing views of the lane, whose arcs pass its counter SRAMs,
* the power figures and the IR drops of both levels.

The flow's own timing reads the router's extraction, which gives SRAM paths
up to 40 ps more slack than the sign-off's extraction (correlation-r1). The
hand-off parasitics and timing views come from that extraction. The GDS holds
the three SRAM cells empty, and neither DRC nor LVS has checked the inside of
the SRAMs.

Hand-off views
--------------

``make handoff RUN=name`` collects the views of each level (``swi_lane`` and
``rorqual_swi``) under ``build/handoff/LEVEL/``. Every file is copied from
what the flow has already built, so nothing is laid out or extracted again.
A manifest gives each file with its size and SHA-256, the commit, any
uncommitted changes and the run name. The hand-off of route-r17 is recorded
in handoff-r17.

================ ============================= ====================================================
View             Corners or modes              Notes
================ ============================= ====================================================
GDS                                            the lanes' own GDS included, SRAM cells empty
LEF                                            abstract of the routed level, the notch open and
                                               only M1 to M7 obstructed
Liberty          SS, TT, FF                    timing model of the routed level with its
                                               parasitics, written without port drivers
Netlist                                        routed, with scan, without fill and tap cells
SPEF             SS, TT, FF                    the router's extraction as the final report reads
                                               it
SDC              ``func``, ``shift``, each     the constraints as the report of that corner timed
                 at SS, TT and FF              them, with resolved delays and reference pins,
                                               sourcing no other file
Trunk table      SS, FF                        top only, with tap latency, leaf insertion and gate
                                               enable slack in both modes for each region
================ ============================= ====================================================

Before the manifest is written, each SDC is read back in a fresh session on
the hand-off netlist, parasitics and Liberty at its corner. The worst setup
and hold slack of every path group must then match the flow's final report
within 1 ps, and no endpoint that the report constrained may be left
unconstrained. There is one SDC for each mode and corner because the port
budgets count from the register nearest the clock's mean arrival, which the
timer chooses at each corner. Every group of both levels matched
(handoff-r17). The trunk figures are given in the README, section Status.

The lane's timing views agree with the lane's own timing at every corner to
0.1 ps in clock insertion and to 1.2 ps in the arcs of its ports (worst port
of each bus). Two differences remain:

* The view's ``core_clk`` minimum period of 704.2, 511.9 and 415.0 ps at SS,
  TT and FF holds for a clock edge as slow as the pin's ``max_transition`` in
  the view (241, 240 and 237 ps). The lane's registers need the same on such
  an edge, to within 0.1 ps, but only 683.7, 494.2 and 393.1 ps on a sharp
  edge, because a slow edge delays the branch of the tree that starts with a
  hold buffer and clocks ``u_fifo.read_select`` by 84 ps at SS, and the branch
  through the clock gate ``u_gate.u_icg`` that clocks ``u_step.head_row`` by
  only 19 ps.
* ``core_rst_n``, ``srx_rst_n`` and ``scan_in`` are timed against the clock in
  the view, while the lane's constraints put them under path exceptions, so
  your constraints must carry those exceptions at the level above.

Spare cells
-----------

Both levels carry spare cells for fixes in the metal layers alone
(``doc/plan.rst``, Spare cells): groups of two inverters, two buffers, two
NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an AO22 used as a multiplexer
and a tie cell of each value, and scan flops on their region's clock tree and
scan chain, with a falling-edge flop beside each in the lane's SRX region.
Every gate input is tied low and every gate output is open. ``make handoff``
delivers each level's ``spares.tsv`` with the level, region, type, name and
centre of every spare (756 in a lane, 6,450 at the top on route-r23). A lane's
table gives coordinates in the lane; each of the eight lane instances holds
the same spares at its own placement. The spare flops take part in the scan
chains, so the chain tables that the hand-off's netlists imply include them.

The lanes' scan inputs carry 40 ps of hold margin inside the lane
(``constraints/swi_lane.shift.sdc``), because at the top they come straight
from the top's ``scan_in`` ports, and flat timing of release 1.1 read that
hop 26.4 ps short of hold at FF. On route-r23 the hop reads +34.6 ps.

Open items
----------

Release 1.1 signed off both levels on route-r17, and release 1.4 signs
off both on route-r24. The lane's timing view states 80 ps as the
``max_transition`` of its clock pins, which the top must hold, and a minimum
period of 695.4 ps for ``core_clk``. The outline meets both area limits and
the top's own cells are 24.0% SLVT against 28%. The items below with a run
are listed with their figures in the sign-off's list of open items.

================================ ======================== ============ ================ ================================================
Item                             Figure                   Limit        Run              Cause and state
================================ ======================== ============ ================ ================================================
Utilization of the top           60.2% at the start       62%          route-r17        The column west of the notch (port strip, a
                                                                                        lane, trunk channel, ring row under the notch,
                                                                                        routing channel and three ring rows) sets the
                                                                                        core height. Narrower pin or row channels
                                                                                        overflowed at global route (grt-r11).
Lanes' SRX-side pins in the      320 endpoints not timed  none         route-r17        A hardened lane has one timing view per corner,
top's shift timing                                                                      which holds the functional mode, and the shift
                                                                                        constraints hold the sensor clocks at 0. Flat
                                                                                        shift-mode timing with every lane's netlist and
                                                                                        parasitics times these pins and passes.
Capture cycle                    not constrained or                                     ``test_mode`` at 1 with ``scan_en`` at 0 is not
                                 simulated                                              a mode of the constraints. No test patterns
                                                                                        have been generated.
Scan shift with resets released  not simulated                         route-r17        The scan shift check holds all three resets
                                                                                        low.
================================ ======================== ============ ================ ================================================
