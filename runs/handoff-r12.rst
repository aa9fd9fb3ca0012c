handoff-r12
===========

The hand-off views of route-r12, collected by ``make handoff RUN=route-r12``
in 1 min 49 s. The first try failed its own readback: with one SDC for each
mode, chosen at SS, the lane's functional constraints read back at TT gave
``core_clk`` setup 15.7 ps away from the flow's report, because the timer
picks the register nearest the mean clock arrival again at each corner. The
report now writes the constraints at each corner, and the hand-off carries one
file for each mode and corner. Read back on the hand-off netlist, SPEF and
Liberty in fresh sessions, every path group of both levels then matched the
flow's report at SS, TT and FF::

    readback_swi_lane.txt     readback: every group within tolerance
    readback_rorqual_swi.txt  readback: every group within tolerance

The lane's timing views against the lane's own timing (``liberty_swi_lane.txt``):

========================= ======== ======== ======== ================================
Figure                    SS       TT       FF       Note
========================= ======== ======== ======== ================================
core_clk minimum period,  704.2 /  511.9 /  415.0 /  the view's figure is 18 to 22 ps
view / own                683.7 ps 494.2 ps 393.1 ps over the lane's own
srx_clk minimum period,   1558.4 / 1106.1 / 870.1 /
view / own                1558.4   1106.1   845.1
Clock insertion           equal    equal    equal    to 0.1 ps
Input and output arcs     within   within   within   worst port of each bus
                          1.2 ps   1.2 ps   1.2 ps
========================= ======== ======== ======== ================================

Ports under a path exception (``core_rst_n``, ``srx_rst_n``, ``scan_in``)
differ by design, because a view times them against the clock and leaves the
exception to the level above. The view's ``core_clk`` minimum period stays
under the 740.7 ps period at SS, but it is 18 to 22 ps above what the lane's
own registers need, and its source was not found. The top's own
``core_clk`` minimum period matches its view (701.6 ps at SS).

The first manifests named commit 58d00ee with the hand-off scripts
uncommitted. The views were collected again on the release commit 683ecb2,
whose manifests list no uncommitted change, and every readback group of both
levels was again within 1 ps of the flow's report.
