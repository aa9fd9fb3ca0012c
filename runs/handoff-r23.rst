handoff-r23
===========

The hand-off views of route-r23, collected by ``make handoff
RUN=handoff-r23`` in the working checkout at commit 3c6b8b3, whose design
files are those of the release candidate (the later commits change records
and the list of open items). The DEF of the top is identical to the one that
the clean checkout of the release built. Each level's folder now carries the
flow's table of its spare cells (``spares.tsv``: level, region, type, name
and location of each of the lane's 756 and the top's 6,450 spares) beside
the GDS, LEF, netlist, Liberty, SPEF and SDC of every mode and corner, and
the top's carries the trunk table.

Read back on the hand-off netlist, SPEF and Liberty in fresh sessions, with
one SDC for each mode and corner, every path group of both levels matched the
flow's report at SS, TT and FF::

    readback_swi_lane.txt     readback: every group within tolerance
    readback_rorqual_swi.txt  readback: every group within tolerance

The lane's views state a minimum period for ``core_clk`` of 743.9 ps at SS,
for an edge as slow as the clock pin's ``max_transition`` in the view
(319.2 ps), against 675.6 ps with a sharp edge and 693.9 ps with the port
paths (``liberty_swi_lane.txt``). The top's sign-off compares the first with
the 740.7 ps period and fails (``runs/route-r23.rst``).
