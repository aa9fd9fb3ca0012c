route-r10
=========

The top laid out from the committed files with 30 ps of setup margin in its
timing repair (60 ps on global routes), commit 7c572ae. The lane is the one of
route-r9, rebuilt from the same files with the same DEF, netlist and views.

A clean rebuild in CI of the files that route-r9 was laid out from missed
setup at SS by 7.5 ps. route-r9 itself had been laid out in a scratch folder
while its top read the lane's views from ``build/``, which then held another
lane's views for part of the run, so it could not be repeated. The rebuilt
top's worst paths were the AXI4-Stream ready into the gather's output
registers::

    m_axis_tready -> u_gather.out_data[188]   -7.5 ps
    m_axis_tready -> u_gather.out_data[128]   -6.7 ps

The repair's own session, which holds SS and FF together, had read the same
layout as met by 7.9 ps. Two margins were tried on copies of the rebuilt
build:

================================ ================= ================= =================
Figure (top, per-corner report)  CI rebuild        setup margin 30   30, and 60 on
                                                                     global routes
================================ ================= ================= =================
Setup WNS func, SS               -7.5 ps           +24.8 ps          +30.9 ps
Hold WNS, worst corner/mode      +15.1 ps          +15.1 ps          +15.0 ps
Cell area                        10,790 um2        10,686 um2        10,790 um2
================================ ================= ================= =================

The second was kept. Laid out again in ``build/`` from the commit, it gave the
same DEF and netlist as the trial.

============================= =================
Figure                        route-r10
============================= =================
Setup WNS func, SS / TT / FF  +30.9 / +116.4 / +154.2 ps
Hold WNS, worst               +15.0 ps
CORE_CLK insertion, SS        561 to 615 ps (the top's registers)
CFG_CLK insertion, SS         698 to 699 ps
Overflow, DRC markers         0, 0
Utilization (plan's)          58.2%
============================= =================

Project checks on this layout (``make checks``)
-----------------------------------------------

================================ ============================================
Check                            Result
================================ ============================================
Reset from an unknown start      RTL, synthesized and layout netlists pass
Scan shift                       4 lane chains and 40 top chains pass
Flat timing, func                setup +13.9 ps (SS), hold +14.6 ps (SS),
                                 +15.0 ps (FF)
Flat timing, shift               hold +43.4 ps (SS), -17.1 ps (FF, open)
Clock tree                       178 items pass; CORE_CLK insertion 653.0 ps
                                 at the lockup latch's falling edge (open)
Layout figures                   SLVT 31.0% at the top (open), utilization
                                 58.2% at the top (open); lane and channel
                                 figures pass
Equivalence with the RTL         both levels proved
================================ ============================================
