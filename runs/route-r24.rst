route-r24
=========

The release candidate of release 1.4, laid out by ``make`` in a clean
checkout at commit 11399c6. It follows seven trials of single levels from
route-r23's placement (A to G) and three earlier builds in the same checkout.
It changes the lane's clock entry and timing views, the top's trunk and its
balancing, and the spare flops' spacing and chain order.

The lane's timing view
----------------------

Route-r23's view of the lane stated a minimum period of 743.9 ps for
``core_clk`` against the 740.7 ps clock. The view is written for the slowest
edge that the pin accepts (319 ps), and the lane's own timing showed why a
slow edge costs period: the pin drove four branches, the core tap through an
``HB4xp67`` delay cell and three ``BUFx2`` balancing buffers, the step gate's
tree through one ``BUFx2``, the chain's tap and the test clock's run. From an
80 ps to a 160 ps edge the delay cell's delay rose by 31 ps and the buffer's
by 4 ps, so the worst register pair (``u_fifo.read_select[3]`` to
``u_step.head_row[5]``) lost 27 ps of slack. The pin is the paths' common
point, so there is no common path to credit. The view takes in no port
paths: the writer moves the port delays aside, and the figure equals the
timer's register-to-register minimum period at that edge.

======================= ========== ========== ========== ==========
Edge at ``core_clk``    0 ps       80 ps      160 ps     319 ps
======================= ========== ========== ========== ==========
route-r23, four loads   675.6 ps   678.8 ps   705.4 ps   743.9 ps
route-r24, entry buffer 695.3 ps   695.3 ps   695.3 ps   695.4 ps
======================= ========== ========== ========== ==========

Trial A put one buffer (``clk_entry``, ``BUFx12f``) on the pin ahead of every
branch and wrote the views with the constraints' 80 ps clock-path limit as
``max_transition`` on ``core_clk`` and ``srx_clk``. The lane's latency below
its pin rose by 9 ps (264.0 to 283.7 ps at SS), its setup read +39.0 ps and
its hold +15.3 ps. Route-r24's lane is trial A's layout: the spare changes
below add no flop in the lane, and its placement is byte-identical.

The top's trunk and balance
---------------------------

Route-r23's lane taps came at 364 to 381 ps, where the path to lane 4 passed
twelve ``BUFx16f`` stages; five of them were the buffers that started each
run, about 20 ps each with hardly any wire. The trials ran the top's stages
from route-r23's placement with the new lane views.

====== ====================================================== ========== ============== =================
Trial  Change                                                 Setup, SS  Top registers  Other
====== ====================================================== ========== ============== =================
B      runs below the spine start at the buffer that ends     +15.8 ps   589.0 to       lane taps about
       the run above, trunk buffers sized for their wire;                631.3 ps       323 ps unpadded;
       taps padded to 360 ps, top 15 ps ahead of the lanes                              scan feeds up to
                                                                                        75.3 ps of slew
C      B, taps padded to 330 ps, no lead                      +26.7 ps   580.8 to       ring trees below
                                                                         639.7 ps       300 ps gate pads
                                                                                        held the top at
                                                                                        606.6 ps
D      C, taps 325 ps, gate pads 280 ps, 80 um scan feeds     +11.0 ps   575.5 to       lane pins 327 to
                                                                         630.0 ps       336 ps; sign-off
                                                                                        slack passes
E      D, top trees built to 55 ps of slew                    --         --             repair on global
                                                                                        routes ended at
                                                                                        -118.8 ps
====== ====================================================== ========== ============== =================

Trial D's sign-off slack check (``--only slack``) read setup +10.8 ps and hold
+10.4 ps, and the lanes' minimum period passed; only the listed row for it
failed, because nothing failed under it. The first build in the clean
checkout (commit 57939d4, ``route-r24c1``, D's settings with the spare changes) read setup
+9.0 ps, but its lane pins came at 342 to 348 ps and its top registers at up
to 636.3 ps: each lane tap took one 14 ps balancing buffer where the trunk
came a few picoseconds under the 325 ps target. Two trials ran from that
build's placement:

====== ====================================================== ========== ============== =================
Trial  Change                                                 Setup, SS  Top registers  Other
====== ====================================================== ========== ============== =================
F      trunk nets at twice the width and spacing              -10.8 ps   592.2 to       dropped
                                                                         637.8 ps
G      lane taps unpadded (target 310 ps)                     +17.6 ps   570.0 to       lane pins 316 to
                                                                         630.1 ps       324 ps; east
                                                                                        ring gate tap
                                                                                        292.3 ps
====== ====================================================== ========== ============== =================

The second build (commit 2e6954c, ``route-r24c2``) kept G's lane taps, went back to the plan's
300 ps gate pads, and left a tree that comes later than its balancing target
as it is instead of lifting the others to it. It read setup +26.7 ps and top
registers of 564.6 to 604.1 ps, but the east ring's gate tap, balanced to
295.1 ps within the 8 ps tolerance, read 287.9 ps once routed. The third
(commit 810c7dd, ``route-r24c3`` in ``runs.csv``) padded the gate taps to
315 ps, the floor plus the tolerance and that difference, and read setup
+18.2 ps, hold +15.2 ps, gate taps of 306 to 378 ps and top registers of 580.6
to 609.3 ps. Its flat clock check passed, but the worst clock pin of the top,
at 73.8 ps in shift mode, was a chain of some twenty repair buffers hanging
from ``scan_clk`` that drove nothing: placement's repair had buffered the
scan clock to its two muxes while it was a data net of the functional mode,
and the trunk then moved the muxes onto runs of their own. Route-r24 removes
those buffers once the scan clock's runs stand (10 at that point). Its setup
came out 12 ps lower than the third build's, on paths inside the top, where
the routed repair ends within some 15 ps from one placement to the next.

Route-r24
---------

============================== ============= ============= ============== =============
Figure                         route-r23     route-r24     route-r23 top  route-r24 top
                               lane          lane
============================== ============= ============= ============== =============
Setup at SS, func              +41.7 ps      +39.3 ps      +18.2 ps       +6.2 ps
Hold, worst of both modes      +15.1 ps      +15.4 ps      +9.4 ps        +15.4 ps
View's minimum period, SS      743.9 ps      695.4 ps      --             --
Lane pins, ``core_clk``, SS    --            --            364 to 382 ps  323 to 330 ps
Gate and core taps, SS         --            --            346 to 384 ps  304 to 382 ps
Top registers, SS              --            --            584 to 632 ps  581 to 612 ps
Lane registers below the pin   253 to 277 ps 264 to 284 ps --             --
Worst clock pin slew, SS       31.7 ps       31.7 ps       80.1 ps        59.4 ps
Cell area                      3,495 um2     3,506 um2     10,789 um2     11,847 um2
============================== ============= ============= ============== =============

Figures are the flow's, except the lane pins, taps and the top's slew, which
are the flat clock check's. The top's cell area grew by 9.8%, with 16,089
hold buffers against 10,502. The lanes' registers no longer come 15 ps after
the top's, so the paths from the lanes into the top have that much less hold
to start from, which is the likely share of most of them; no run separated
the causes.

Sign-off
--------

Both levels were signed off under the release bars in the clean checkout
(``runs/release-1.4.rst``): the lane with setup +41.5 ps at SS and hold
+14.8 ps at FF (signoff-lane-r13), the top with setup +4.9 ps at SS, hold
+8.8 ps in shift mode at FF, every register proved equal, the CFG_CLK spares
among them, and the lanes' minimum period met (signoff-top-r11). At the top
the flow's setup at SS lies 1.3 ps above the sign-off's (+6.2 against
+4.9 ps). Its hold at SS reads lower than the sign-off's, by 11.1 ps in the
functional mode (+20.6 against +31.7 ps) and 9.8 ps in shift mode (+15.4
against +25.2 ps), on the safe side as release 1.3's 9.4 ps was; the paths
behind that difference were not examined. The lane's setup now reads 2.2 ps
apart (+39.3 in the flow against +41.5 ps), where release 1.3 read 8.8 ps.

Spare flops
-----------

The spares step now legalizes the level on trial and gives every register
more than 31 um from a spare flop of its region one of its own (none were
needed: the top's worst was 30.1 um, the lane's 20.0 um), then puts every
cell back. The top holds 428 spare groups and 269 spare flops. The CFG_CLK
spares end chain 39.

Flat timing and clock trees
---------------------------

The project's flat timing of both netlists with their parasitics passes at
SS, TT and FF in both modes: functional setup +6.1 ps at SS, on the same path
as the top's own worst (``u_link.gen_lane[3].new_q[49]`` into a west ring
SRAM, whose typical-only view makes it an estimate), and hold +15.4 ps at FF
in both modes, inside a lane. The scan hops at FF hold +16.6 ps within the
top, +49.0 ps from the top into a lane, +118.4 ps from a lane to the top and
+15.4 ps within a lane through a gated region.

The clock check reads every ``core_clk`` sink at 442.1 to 612.3 ps at SS,
33.7 ps under the 646 ps limit, and the worst clock pin at 59.4 ps of slew at
SS in both modes (50.3 ps at TT, 49.9 ps at FF), 20.6 ps under the 80 ps
limit; the first candidate's 73.8 ps at the scan clock's dead repair buffers
is gone with them. Lane taps read 323 to 330 ps and the gate and core taps
304 to 382 ps (``runs/trunk_table_route-r24.rst``).

Kinds of path
~~~~~~~~~~~~~

The flat check now gives the worst slack of each kind of path, by where its
two ends lie (a port counts to the top). Route-r24, functional setup at SS and
hold at FF (shift-mode hold at FF in brackets where it differs):

================ ========== ================================================== ========== =================================================
Kind             Setup, SS  Worst setup path                                   Hold, FF   Worst hold path
================ ========== ================================================== ========== =================================================
Within the top   +6.1 ps    ``u_link.gen_lane[3].new_q[49]`` to a west ring    +16.6 ps   ``u_link.gen_lane[4].leave8_q[45]`` to
                            SRAM (``wd_in[241]``)                                         ``leave4_q[45]`` (scan input)
Top to lane      +109.1 ps  ``u_link.gen_lane[7].valid_q`` to                  +51.7 ps   ``u_link.gen_lane[0].leave16_q[63]`` to
                            ``u_lane7/u_ctrl.valid_stage[0]``                  (+49.0)    ``u_lane0/u_step.leave16[63]``
Lane to top      +168.3 ps  ``u_lane7/u_ctrl.rpt_overflow`` to                 +26.7 ps   ``u_lane0/u_chain.beat_data[40]`` to
                            ``u_link.gen_lane[7].overflow_q``                             ``u_gather.recv_data[40]``
Within a lane    +51.7 ps   ``u_lane0/u_step.update_word[694]`` to             +15.4 ps   ``u_lane0/u_fifo.storage[1815]`` to
                            ``u_lane0/u_chain.beat_data[694]``                            ``storage[1881]`` (scan input)
Lane to lane     +139.5 ps  ``u_lane4/u_chain.beat_valid[0]`` to               +77.0 ps   ``u_lane6/u_chain.beat_data[216]`` to
                            ``u_lane3/u_chain.beat_valid[2]``                             ``u_lane5/u_chain.beat_data[728]``
================ ========== ================================================== ========== =================================================

Route-r23's flat functional setup at SS was +3.5 ps, within the top, from
``m_axis_tready`` to ``u_gather.out_data[82]``, a path that the top's own
timing read at +18.2 ps and release 1.2's flat timing at +19.3 ps. The flat
session sets the AXI4-Stream input budget against the mean clock arrival of
every ``core_clk`` register, three quarters of them in the lanes, which the
top's own timing leaves out. Route-r23 balanced the top 15 ps ahead of the
lanes, so the lanes' registers came 19.0 ps after the top's (late means of
621.2 and 602.2 ps), and the budget's reference register 9.7 ps later than in
release 1.2; the gather register's capture clock also came 8.0 ps earlier,
and the data 3.5 ps quicker, for 15.8 ps in all (measured on route-r23 and on
release 1.2's flat sessions). Route-r24 balances the top to the lanes' mean,
and its flat setup is that of the top's own worst path.
