route-r5
========

The top laid out again after its shift constraints changed (commit
242e115). The lane did not change.

In route-r4 the shift constraints defined ``cfg_clk_out`` as a clock forwarded
from the CFG_CLK mux. With that generated clock, the sign-off's shift-mode
timing sessions of the top ran for more than 45 minutes without a result, in
the early check as in the whole one. With the generated clock removed, the
same session ends in about two minutes. ``cfg_clk_out`` is now timed as a
shift-mode output of ``scan_clk``, like every other port.

A clock that leaves as data has no hold margin against the mean register
arrival, so the port misses hold in shift mode::

    u_clock_root.u_cfg_mux.u_mux/Y (AO22x2_ASAP7_75t_R)   551.7
    cfg_clk_out (out)                                      670.0
    data required time                                     760.2
    slack (VIOLATED)                                       -90.3

The repair after the new constraints also left one functional path 3.1 ps
short at SS.

================================ ================= =================
Figure (top)                     route-r4          route-r5
================================ ================= =================
Setup WNS func, SS               +12.7 ps          -3.1 ps
Hold WNS shift, SS / TT / FF     +10.9/+14.7/+8.9  -90.3/-61.5/-68.3
Hold WNS func, SS / FF           +10.9/+8.9        +21.5/+14.4
Overflow, DRC markers            0, 0              0, 0
================================ ================= =================

Both misses are listed in ``signoff/pending``. The forwarded clock needs a
constraint that the sign-off's timer can finish with, such as a generated
clock on a cell pin ahead of the port, which was not tried.
