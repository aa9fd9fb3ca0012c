release-1.4
===========

Release 1.4 of Rorqual-SWI is the commit that adds this record. Its layouts
are route-r24, whose design files are those of commit 11399c6; the later
commits renew the sign-off's record, drop the closed items from
``signoff/pending``, add the flat check's kinds of path and the lane view
check, and write records and documents. Commit 1cbc37a, after the
release, lets the lane view check share the flat check's wait for its timer
sessions and corrects a settings comment; the value is unchanged, and
``make test-flat-timing`` and the lane view test passed on route-r24 with it. The RTL is that of
the freeze at commit 34a9378.
Both levels are signed off under the release bars: SIGNOFF PASS for the lane
(signoff-lane-r13) and for the top (signoff-top-r11).

What was run from a clean clone of the repository, placed beside the locked
limits so that ``lock`` is judged. The steps of ``make signoff`` were
run one by one, so that the record could be renewed between them:

=================================== ========================================= ===================
Step                                Verdict                                   Record
=================================== ========================================= ===================
``make final-top views-lane`` at    both levels from the RTL to GDS; three    route-r24
commits 57939d4, 2e6954c, 810c7dd   candidates before route-r24
and 11399c6
``make record RUN=route-r24``       ``runs/runs.csv`` rows                    route-r24
``signoff run --record --only``     the figures of both levels renewed in     signoff-lane-r12,
on the figure checks                ``runs/signoff.csv``; the top's slack     signoff-top-r10
                                    check failed only on the listed row of
                                    the minimum period, which then went;
                                    the top's ``levels`` failed, since no
                                    whole run of the lane had judged its GDS
``signoff run --release``, lane     SIGNOFF PASS, 29 checks (22 minutes)      signoff-lane-r13
``signoff run --record``            the top's power renewed with the lanes'   signoff-top-r10
``--only power,levels``, top        share (508.8 mW)
``signoff run --release``, top      SIGNOFF PASS, 30 checks (95 minutes)      signoff-top-r11
``make checks``, target by target   scan shift, four-state reset, flat        below
                                    timing (32 of 32), clock tree (269 of
                                    269), equivalence, own drop (1.07% /
                                    1.05%), spares and their test, the
                                    counter's proofs and the checks' tests
                                    pass; layout figures and the lane view
                                    check open on their listed rows
``make handoff RUN=handoff-r24``    every readback group within tolerance     handoff-r24
``.ci/run``, empty build and HOME   pass, 27.3 minutes on 15 cores beside     below
                                    the top's release run (commit 3daf743)
=================================== ========================================= ===================

The checks of ``make checks`` were run target by target rather than in one
``make checks``, the flat sessions with the kinds of path and the lane view
check from commit 3daf743 on the same layouts, one corner at a time, beside
the top's release run. The top's release run read ``runs/signoff.csv`` as the
power record had renewed it in the checkout, which commit ecda958 then holds.

The top's verdict::

    SIGNOFF PASS rorqual_swi: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Setup is +4.9 ps at SS and hold +8.8 ps in shift mode at FF. The equivalence
proves every register of the top, the CFG_CLK spares among them, and
``slack`` passes the lanes' minimum period (695.4 ps against 740.7 ps).

Figures before and after (release 1.3: route-r23, signoff-lane-r11,
signoff-top-r8 and -r9; release 1.4: route-r24, signoff-lane-r13,
signoff-top-r11, and the project's checks on route-r24):

================================ =================== ===================
Figure                           release 1.3         release 1.4
================================ =================== ===================
Sign-off, top                    SIGNOFF FAIL, 28 of SIGNOFF PASS, 30
                                 30 checks           checks
Setup at SS, sign-off, top       +15.7 ps            +4.9 ps
Setup at SS, sign-off, lane      +50.5 ps            +41.5 ps
Hold, worst, sign-off, top       +6.6 ps (FF)        +8.8 ps (shift, FF)
Hold, worst, sign-off, lane      +14.5 ps            +14.8 ps
Minimum period at the lane pins  743.9 ps, open      695.4 ps
Equivalence, top                 7 of 8,052          every register
                                 registers undecided
Flat setup, SS func              +3.5 ps             +6.1 ps
Flat hold, FF func / shift       +12.8 / +12.8 ps    +15.4 / +15.4 ps
CORE_CLK insertion, SS           442 to 649 ps, open 442 to 612 ps
Skew over all CORE_CLK, SS / FF  64.6 / 72.5 ps      30.4 / 52.5 ps
Lane taps, SS                    364 to 382 ps       323 to 330 ps
Gate and core taps, SS           346 to 384 ps       304 to 382 ps
Skew in a region, worst, SS      28.9 ps             26.1 ps
CFG_CLK insertion, SS            686 to 689 ps       706 to 710 ps
SRX_CLK insertion, SS            282 to 310 ps       282 to 307 ps
Skew per SRX_CLK, SS             27.8 ps             25.4 ps
Clock-path slew, worst, SS       57.0 ps func,       59.4 ps in both
                                 80.1 ps shift, open modes
SLVT, lane / top / all           6.7 / 21.7 / 11.2%  6.2 / 24.0 / 12.0%
Utilization at the start, top    60.2%, open         60.2%, open
Spare flops, worst distance      40.4 um, open       30.1 um
Spare cells, lane / top          756 / 6,450         756 / 6,530
Cell area, top (routed)          10,789 um2          11,847 um2
Power, workload at TT            506.0 mW            508.8 mW
Lane power                       40.0 mW             40.0 mW
Static drop, lane (sign-off)     0.55% / 0.54%       0.55% / 0.54%
Static drop, top (sign-off)      1.09% / 1.01%       1.01% / 1.01%
Cells synthesized, top           25,786              26,701
Mutants, top                     26 of 30, 17 of 20  26 of 30, 17 of 20
Coverage                         100%                100%
================================ =================== ===================

The top's synthesis reads the lane's timing views, so the new views gave it
915 more cells.

Open items, each listed in ``signoff/pending`` with its figure and cause:
the top's starting utilization (60.2% against 62%), the 320 SRX-side lane
pins that the top's own shift timing leaves to the flat timing, and the lane
view check's scan ports and ``srx_rst_n``, which the lane bounds with
``set_max_delay -ignore_clock_latency`` and a timing view cannot.

Not done in this release: the flow's hold at SS reads 9.8 to 11.1 ps below
the sign-off's at the top, on the safe side, and its paths were not
examined; no trial fix was routed from the spares.
