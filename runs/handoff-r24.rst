handoff-r24
===========

The hand-off views of route-r24, collected by ``make handoff
RUN=handoff-r24`` in the clean checkout of the release at commit 93c102b,
whose design files are route-r24's. Each level's folder carries the GDS, LEF,
netlist, Liberty, SPEF, the SDC of every mode and corner and the flow's table
of its spare cells (``spares.tsv``: the lane's 756 and the top's 6,530), and
the top's carries the trunk table.

Read back on the hand-off netlist, SPEF and Liberty in fresh sessions, with
one SDC for each mode and corner, every path group of both levels matched the
flow's report at SS, TT and FF::

    readback_swi_lane.txt     readback: every group within tolerance
    readback_rorqual_swi.txt  readback: every group within tolerance

The lane's views state their clock pins' ``max_transition`` as 80 ps, and
``liberty_swi_lane.txt`` compares their minimum period for an edge of that
slew with the lane's own timing: 695.4 ps against 695.3 ps at SS (695.2 ps
with a sharp edge, 696.1 ps with the port paths), and 432.1 ps against
430.2 ps at FF. The manifests name the commit with ``runs/signoff.csv``
modified, since the sign-off's record was being renewed in that checkout;
the record is that of commit ecda958.
