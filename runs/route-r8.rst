route-r8
========

Both levels laid out with an electrical repair at 20% slew margin on the
global routes, ahead of the timing repair there, to clear the lane's slew
misses of signoff-lane-r2. The settings were not committed in this form.

The lane took it well (setup +32.7 ps, no slew over the limit). At the top the
repair resized the clock trunk and the balancing buffers along with the
data nets::

    flow: extracted: setup WNS -136.8 ps, TNS -50885.0 ps, worst hold 15.3 ps
    flow: extracted: core_clk insertion 594.3 to 726.8 ps, skew 132.6 ps
    flow: extracted: cfg_clk insertion 766.7 to 769.1 ps

================================ ================= =================
Figure                           route-r7          route-r8
================================ ================= =================
Lane setup WNS, SS               +42.0 ps          +32.7 ps
Lane view's core_clk min period  733.6 ps          742.6 ps
Top setup WNS func, SS           +12.5 ps          -137.0 ps
Top hold WNS shift, TT / FF      +7.5/+6.7 ps      -12.7/-17.4 ps
CORE_CLK insertion, SS           567 to 638 ps     594 to 727 ps
================================ ================= =================

The slew repair is now made in the lane alone, and the lane repairs with 30
ps of setup margin (60 ps on global routes), which brings its view's minimum
period back under the period (route-r9).
