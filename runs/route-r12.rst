route-r12
=========

Both levels laid out from commit 3360729 with the third top outline, the lane
at 64% at the start, the Vt recovery stage, the lockup latch clocked one
buffer up its tree, TREADY in the middle of the stream pins, and the modes
read on extracted wires ahead of the repair after detailed routing.

Two fixes came from this run before it was final. On the first route the
final report read setup at SS as -6.0 ps, on ``u_core_rst_sync.stage2`` to
``m_axis_tvalid``, while the repair after detailed routing had read +25.6 ps.
That repair had read the modes on placement estimates, so its port budgets
counted from a register whose clock came about 31 ps later than the one that
the final report takes on extracted wires. The modes are now read on the
extracted wires before that repair (``flow/droute.tcl``). Without
``-for_timing`` the extraction was not seen by the timer and the repair
stopped with an internal error, so the first try of that fix failed.

============================== =================== ===================
Figure                         route-r10           route-r12
============================== =================== ===================
Lane die                       60.53 x 306.99 um   60.53 x 296.19 um
Top die                        584.12 x 708.48 um  535.73 x 693.36 um
Utilization at the start       lane 61.8%,         lane 64.0%,
                               top 54.4%           top 60.2%
Setup WNS func, SS (top)       +30.9 ps            +31.4 ps
Hold WNS, worst (top)          +15.0 ps            +14.0 ps (shift, SS)
Setup / hold (lane)            +48.7 / +15.3 ps    +36.8 / +15.4 ps
CORE_CLK insertion, SS (top)   561 to 615 ps       580 to 614 ps
SLVT of the top's own cells    31.0%               25.0% (28.5% before
                                                   recovery)
Overflow, DRC markers          0, 0                0, 0
============================== =================== ===================

The flow's setup figures at SS are read on the kit's extraction in the router
and are up to 40 ps better than the sign-off's on SRAM paths
(``runs/correlation-r1.rst``). The sign-off's slack and electrical checks on
this layout (``--only slack,electrical``) passed at both levels::

    rorqual_swi  PASS slack 42 of 42, setup 22.1 ps, hold 13.9 ps
    swi_lane     PASS slack 42 of 42, setup 61.9 ps, hold 12.3 ps

The recovery stage moved 2,557 of the top's cells from SLVT to RVT or LVT in
six rounds, with setup at 31.4 ps and hold unchanged, and cut the top's cell
leakage at SS from 3.71 to 3.30 mW. It swapped nothing in the lane, which is
at 7.1%.
