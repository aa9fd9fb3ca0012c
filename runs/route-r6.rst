route-r6
========

The top laid out again after the shift constraints changed once more (commit
a0d84d7, recorded at 1865d5b with the same flow inputs). The lane was rebuilt
in the same run and came out equal to route-r4 (setup +27.1 ps, hold +15.3
ps).

In route-r5, ``cfg_clk_out`` was timed in shift mode as a data output of
``scan_clk``, and missed hold by 90.3 ps against the mean register arrival.
The constraints now define ``cfg_clk`` in shift mode on the CFG_CLK mux
output, with ``scan_clk`` as its master, and forward it on ``cfg_clk_out`` as a
generated clock of ``cfg_clk``, as the functional mode does. The earlier form,
a generated clock on the port sourced straight from the mux output, was
repeated in a timer session of the routed top. Its hold report had not ended
after four minutes, where the same report takes 13 s without it. With the
master clock on the mux output, the report ends in 19 s, and the sign-off's
early check of the placed top passes its constraint groups.

With the false hold miss gone, the repair on the extracted wires converged::

    Routed: setup slack -12.981, total -59.325, hold slack -5.027
    Round 2 kept: setup slack 9.875, total 0.000, hold slack 14.360
    Round 3 kept: setup slack 13.091, total 0.000, hold slack 15.020

In route-r5 every round but the second was undone, because each traded setup
for the hold miss that no repair could reach.

================================ ================= =================
Figure (top)                     route-r5          route-r6
================================ ================= =================
Setup WNS func, SS               -3.1 ps           +13.1 ps
Setup WNS func, TT / FF          +106.8/+134.4     +128.7/+143.1
Hold WNS func, SS / TT / FF      +21.5/+21.5/+14.4 +15.0/+17.5/+15.1
Hold WNS shift, SS / TT / FF     -90.3/-61.5/-68.3 +15.0/+4.7/+15.1
Unconstrained endpoints, shift   304               304
CORE_CLK insertion, SS           552 to 613 ps     546 to 613 ps
CFG_CLK insertion, SS            708 to 712 ps     706 to 709 ps
Overflow, DRC markers            0, 0              0, 0
Utilization (plan's definition)  58.1%             58.1%
================================ ================= =================

Hold in shift mode at TT has only 4.7 ps in hand, since the flow repairs at
SS and FF alone. The 304 unconstrained shift-mode endpoints at the lanes'
SRX pins remain, and are listed with their cause in ``signoff/pending``.
