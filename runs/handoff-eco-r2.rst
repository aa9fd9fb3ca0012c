handoff-eco-r2
==============

The hand-off views of the ECO's top (eco-r2) and the lane, collected by
``make handoff-eco`` in the working checkout at commit 27a83b9, whose ECO and
lane layouts have the same DEFs, byte for byte, as those that the release's
clean checkout built. The manifests name commit 27a83b9 with no uncommitted
change, under the run name the make was given (``handoff-eco-try``). The
views are the ECO's GDS, LEF, netlist, Liberty and SPEF of each corner, and
one SDC for each mode and corner, in ``build/handoff-eco``.

Read back on the hand-off netlist, SPEF and Liberty in fresh sessions, every
path group of both levels matched the flow's report at SS, TT and FF, and lay
within the flow's own distance from the ECO's sign-off (signoff-eco-r2)::

    readback_swi_lane.txt     readback: every group within tolerance
    readback_rorqual_swi.txt  readback: every group within tolerance

The ECO's own timing views against its own timing (``liberty_rorqual_swi.txt``):

========================= ======== ======== ======== ================================
Figure                    SS       TT       FF       Note
========================= ======== ======== ======== ================================
core_clk minimum period,  720.9 /  562.1 /  485.0 /  release 1.1's top: 717.0, 562.2
view / own                720.9 ps 562.1 ps 484.9 ps and 485.0 ps
Input and output arcs     within   within   within   worst port of each bus
                          6.6 ps   6.6 ps   6.6 ps   (``m_axis_tuser``)
========================= ======== ======== ======== ================================

As for release 1.1, ports under a path exception (``cfg_rst_n``,
``core_rst_n``, ``srx_rst_n``) differ by design, and the view's clock
insertion counts the lanes' registers, which the top's own timing leaves to
the lanes. The trunk table of the ECO's layout goes with the top
(``trunk_table.rst``, as ``runs/trunk_table_eco-r2.rst``).
