signoff-lane-r4
===============

The lane signed off again on the copy of its layout that route-r10 and the
top's last sign-off read (commit 7c572ae), with ``--record``. It is the lane
of signoff-lane-r3 rebuilt from the committed files: the same DEF, netlist,
LEF and timing views, and a GDS written anew. It took 11 minutes, beside a
layout run of the top.

Verdict: ``SIGNOFF PASS swi_lane: 27 passed``, with the figures of
signoff-lane-r3 (setup +56.7 ps, hold +12.6 ps, 39.8 mW, IR drop 0.55%).
