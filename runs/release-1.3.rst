release-1.3
===========

Release 1.3 of Rorqual-SWI is the commit that adds this record. It lays out
both levels again from the RTL with ``STALL_COUNT`` in it, with spare cells,
the 80 ps clock-path slew limit, the flow's extraction scaled to the
sign-off's, and flat shift-mode timing of the registers behind clock gates.
Its layouts are route-r23, whose design files are those of commit e3c35b6;
the later commits renew the sign-off's record and the list of open items,
and commit 5b7bf46 mends comments in ``flow/clock_tree.tcl``,
``flow/rorqual_swi/settings.tcl`` and the lane's sign-off configuration
without changing a command or a value. The lane is signed off under the release bars; the top
is not: it fails one item of the sign-off's ``slack`` check, the minimum
period that the lane's timing view states.

What was run from a clean checkout placed beside the locked limits, so that
``lock`` is judged:

=================================== ========================================= ===================
Step                                Verdict                                   Record
=================================== ========================================= ===================
``signoff lock``                    LOCK PASS, 0 of 2 locked files missing    below
                                    or changed
``make -j2 signoff`` at commit      both levels rebuilt to GDS; the lane's    signoff-lane-r9,
7962f7c, ``SIGNOFF_THREADS=7``,     run failed ``crossings`` (an entry whose  not kept
``SIGNOFF_RECORD=--release``        pattern the spare flops left unmatched)
                                    and ``record``; stopped
``signoff run --record --only``     the lane's and the top's figures renewed  signoff-lane-r10,
on the figure checks                in ``runs/signoff.csv``; the top's        signoff-top-r8
                                    ``slack`` failed on the minimum period
``make -j2 signoff`` at commit      the top rebuilt with route-r23's          signoff-lane-r11,
37f56fc, then pulled to ba1acc5     settings, DEF identical to the working    signoff-top-r9
(record and open items only)        build's; lane SIGNOFF PASS, 29 checks
                                    (18 minutes); the top's run was killed
                                    by the kernel for memory after 24
                                    minutes, beside CI
``signoff run --release`` of the    SIGNOFF FAIL, 28 of 30 checks passed:     signoff-top-r9
top at ba1acc5                      ``slack`` on the lanes' minimum period
                                    and ``equiv`` on 7 undecided spare
                                    flops (71 minutes)
``make -j1 checks``                 scan shift, four-state reset, flat        below
                                    timing (26 of 26 at SS, TT and FF),
                                    equivalence, own drop (1.32% / 1.04%),
                                    spare test and the counter's proofs
                                    pass; clock tree, layout figures and
                                    spare cells open on their listed rows;
                                    run once more after the disk filled
                                    during the drop check
``make handoff``                    every readback group within tolerance,    handoff-r23
                                    with the spare tables (working checkout
                                    at 3c6b8b3, same layouts)
``.ci/run``, empty build and HOME   pass, 23.6 minutes on 15 cores beside     below
                                    the top's release run (commit 3c6b8b3)
=================================== ========================================= ===================

The lane's verdict::

    SIGNOFF PASS swi_lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top's verdict, and its two failing items::

    SIGNOFF FAIL rorqual_swi (not signed off): 28 passed; failed: equiv,
    slack; not applicable: frozen, antenna, rebuilt, faults
    fail min_period/func/SS: -0.003224 ns (at least 0), u_lane0/core_clk;
         8 of 8 endpoints miss, by 0.02579 ns in all
    error registers: 7 of 8052 registers' next states are undecided:
          spare_cfg_f0_flop_0, spare_cfg_f187_flop_0, spare_cfg_f1_flop_0,
          spare_cfg_f248_flop_0, spare_cfg_f34_flop_0 and 2 more

The minimum period is the one that the lane's timing view states for a
319 ps edge at its clock pin (``runs/route-r23.rst``). The equivalence proved
the top's 316 outputs, every register's clock and reset and every macro
input, and 245 of the 252 spare flops; the 7 left undecided are spare flops
of the CFG_CLK region, whose D is tied low. The project's own proof of the
top's layout netlist against its RTL passes (``make check-equiv``). Every
other check passed under the release bars: ``bench`` and ``gatesim`` (24 of
24 runs on RTL and on both netlists, the STALL cases among them),
``coverage`` (100%), ``mutants`` (26 of 30 and 17 of 20), ``crossings``,
``lvs``, ``drc``, ``grid``, ``ir`` (1.09% and 1.01% against 2%), ``power``
(506.0 mW), ``clocks``, ``sdc``, ``routing``, ``levels``, ``goals`` and
``record``. Setup is +15.7 ps at SS and hold +6.6 ps at FF.

Figures before and after (release 1.2: eco-r2, signoff-eco-r3; release 1.3:
route-r23, signoff-lane-r11, signoff-top-r8 and -r9, and the project's
checks on route-r23):

================================ =================== ===================
Figure                           release 1.2         release 1.3
================================ =================== ===================
Setup at SS, sign-off, top       +13.5 ps            +15.7 ps
Setup at SS, sign-off, lane      +61.9 ps            +50.5 ps
Hold, worst, sign-off, top       +8.7 ps (shift, FF) +6.6 ps (FF)
Hold, worst, sign-off, lane      +12.3 ps            +14.5 ps
Minimum period at the lane pins  704.2 ps            743.9 ps, open
Flat setup / hold, SS func       +19.3 / +17.2 ps    +3.5 / +20.4 ps
Flat hold, FF func / shift       +15.1 / +11.4 ps    +12.8 / +12.8 ps
Flat shift, gated registers      not timed           every clock pin
                                                     clocked, 0
                                                     unconstrained
Scan hop top to lane, FF hold    -26.4 ps (r17)      +34.6 ps
CORE_CLK insertion, SS           434 to 629 ps       442 to 649 ps, open
Skew over all CORE_CLK, SS / FF  49.0 / 69.1 ps      64.6 / 72.5 ps
Lane taps, SS                    346 to 363 ps       364 to 382 ps
Skew in a region, worst, SS      28.7 ps             28.9 ps
CFG_CLK insertion, SS            680 to 681 ps       686 to 689 ps
SRX_CLK insertion, SS            290 to 310 ps       282 to 310 ps
Skew per SRX_CLK, SS             19.8 ps             27.8 ps
Clock-path slew, worst, SS       45.7 ps, no limit   57.0 ps func,
                                                     80.1 ps shift, open
SLVT, lane / top / all           7.1 / 24.9 / 12.5%  6.7 / 21.7 / 11.2%
Utilization at the start, top    60.2%, open         60.2%, open
Spare cells, lane / top          none                756 / 6,450 (2.5% /
                                                     6.1% of cell area)
Power, workload at TT            503.3 mW            506.0 mW
Lane power                       39.6 mW             40.0 mW
Static drop, lane (sign-off)     0.40% / 0.45%       0.55% / 0.54%
Static drop, top (sign-off)      1.15%               1.09% / 1.01%
Cells synthesized, top           25,920              25,786
Mutants, lane                    26 of 30, 18 of 20  86.7%, 90%
Coverage                         100%                100%
================================ =================== ===================

Open items, each listed in ``signoff/pending`` with its figure and cause:
the top's starting utilization (60.2% against 62%), the 320 SRX-side lane
pins that the top's own shift timing leaves to the flat timing, the CORE_CLK
insertion of lanes 4 and 5 (648.6 ps against 646 ps), one scan clock buffer's
slew (80.1 ps against 80 ps) and one register's distance to its spare flop
(40.4 um against 40 um). The sign-off's minimum-period failure is not listed,
since the release bars allow nothing open, and it keeps the top from being
signed off.

Not done in this release: no trial fix was routed from the spares, and the
lane's view was not written for the 80 ps edge that the top gives its clock
pins, which is the fix that the minimum period needs.
