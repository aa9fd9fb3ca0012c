route-r9
========

Both levels laid out with the lane's own repair settings (commit b4f0576):
an electrical repair at 20% slew margin on the lane's global routes, and 30
ps of setup margin in the lane's timing repair (60 ps on global routes). The
top keeps the common settings, without the slew repair.

================================ ================= =================
Figure                           route-r7          route-r9
================================ ================= =================
Lane setup WNS / hold WNS, SS    +42.0 / +15.1 ps  +48.7 / +27.2 ps
Lane view's core_clk min period  733.6 ps          735.5 ps
Lane pins over the slew limit    14 (sign-off)     0 (sign-off)
Top setup WNS func, SS           +12.5 ps          +9.5 ps
Top hold WNS, worst corner/mode  +6.7 ps           +11.2 ps (SS shift)
CORE_CLK insertion at the top, SS 567 to 638 ps    576 to 621 ps
CFG_CLK insertion, SS            696 to 698 ps     701 to 703 ps
Overflow, DRC markers            0, 0              0, 0
Utilization, lane / top          65.5% / 58.2%     65.6% / 58.2%
================================ ================= =================

The lane's whole sign-off on this layout passes (signoff-lane-r3). The
layout was laid out in a scratch build folder and copied into ``build/``; the
top's second whole sign-off (signoff-top-r2) reads it.
