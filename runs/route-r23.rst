route-r23
=========

The release candidate of release 1.3, laid out by ``make`` from commit
e3c35b6. It follows route-r22 and four trials of the top's stages from
route-r22's placement. The lane is route-r22's.

Route-r22
---------

Route-r22 cut the trunk runs to 120 um at the top and 75 um in the lane,
after route-r21 had read 101 ps at each lane's ``clk_sensor_tap``, 94 ps at
``clk_test_tap`` and 86 ps at the top's scan clock tap. Every clock pin then
met the 80 ps limit at SS, TT and FF in both modes (worst 55.6 ps in
functional mode and 70.1 ps in shift mode at SS), and the lane closed with
setup +41.7 ps and hold +15.1 ps. The top read setup +18.7 ps, but the
longer trunk brought the lane taps to 370 ps, and 231 of the gather's
registers read up to 668.8 ps of insertion at SS against the 646 ps limit::

    clock_tree: SS.insertion.core_clk: FAILED (445.9 to 668.8 ps, limit 646 ps)

The top's regions are balanced to the mean of the lanes' registers, and the
gather's receive registers sat 35 ps over their region's mean after routing.

Trials
------

Each trial ran the top's stages from route-r22's 6_place in a scratch copy of
the flow.

====== =============================================== ============ ============== ===========
Trial  Change                                          Setup, SS    Insertion, SS  Hold, worst
====== =============================================== ============ ============== ===========
V1     150 um trunk runs, 100 um for the scan clock    +13.2 ps     580 to 646.4   +15.0 ps
V2     120 um runs, trees built to 25 ps of skew       +30.3 ps     599 to 657.1   +13.6 ps
V3     V2, top balanced 15 ps ahead of the lanes       +17.9 ps     584 to 631.7   +12.8 ps
V4     V1, top balanced 10 ps ahead of the lanes       not finished
====== =============================================== ============ ============== ===========

V1 kept route-r21's functional trunk, whose spine branches read up to 78.8 ps
of slew, and still missed the limit by 0.4 ps. V2's tighter trees took the
skew before routing from 51 to 26 ps but left the top's mean where it was.
V3 moves the top's mean 15 ps ahead of the lanes' registers, which the skew
over all ``core_clk`` sinks (120 ps allowed) can take, and was chosen.

Route-r23
---------

Route-r23 is trial V3 laid out from scratch, and reproduced it: the DEF of the
top is identical in the working build and in the clean checkout of the
release run. The lane is route-r22's.

============================== ============= ============= ==================
Figure                         Lane          Top           Sign-off of the top
                                                           (figure checks)
============================== ============= ============= ==================
Setup at SS, func              +41.7 ps      +18.2 ps      +15.7 ps
Hold at SS, func               +31.2 ps      +20.2 ps      +23.1 ps
Hold at SS, shift              +43.5 ps      +12.0 ps      +21.4 ps
Hold at FF, func / shift       15.1 / 15.1   12.8 / 9.4    6.6 / 6.6
``core_clk`` insertion, SS     --            584 to 632    --
Clock pin slew, SS             31.7 ps       35.6 ps       --
Unconstrained, shift           0             320 (listed)  --
============================== ============= ============= ==================

The flow's setup and functional hold at SS lie within 3 ps of the sign-off's
at the top (2.5 and 2.9 ps). Shift-mode hold at SS reads 9.4 ps lower in the
flow, on the ``m_axis_tready`` paths into the gather, where the timers read
one gate 5 ps apart on identical wires. The lane's setup at SS reads 8.8 ps
lower in the flow than at sign-off (+50.5 ps), on the ``rpt_rd`` output
ports.

The project's checks on route-r23: the flat timing passes at SS, TT and FF in
both modes (setup +3.5 ps at SS; hold +12.8 ps at FF); the scan shift, the
four-state reset, the equivalence of both levels' netlists (spares included)
and the spare test pass; the spare check is open on one register 40.4 um
from its nearest spare flop; the clock tree check is open on the insertion
of lanes 4 and 5 (648.6 ps) and on one scan clock buffer's slew (80.1 ps);
``signoff/pending`` lists all three with their trials.

The sign-off's slack check fails on the lanes' minimum period::

    fail min_period/func/SS: -0.003224 ns (at least 0), u_lane0/core_clk;
         8 of 8 endpoints miss, by 0.02579 ns in all

The lane's timing view states a minimum period of 743.9 ps for ``core_clk``,
taken for a clock edge as slow as the view allows at the pin (319.2 ps, the
limit of the lane's first clock buffer). With a sharp edge the lane's minimum
period is 675.6 ps, and 693.9 ps with its port paths (``make handoff``,
``liberty_swi_lane.txt``). Release 1.1's lane view stated 704.2 ps for an
edge of 240.8 ps, and route-r21's 736.1 ps. A ``set_max_transition`` on the
lane's clock ports did not change the view's edge. The top holds the lanes'
clock pins under 80 ps of slew, so the failing figure assumes an edge that
the layout does not have, but no run has shown the sign-off a view that
states that edge.
