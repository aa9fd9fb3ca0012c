release-1.5
===========

Release 1.5 of Rorqual-SWI is the commit that adds this record. Its layouts
are route-r25, whose design files are those of commit b36d622: the lane's
sensor side writes each row at the falling edge that ends it, and its
core-side flush follows the sensor side's reset. The later commits add a
bench test for a mutant that the lane's own bench missed, renew the
sign-off's record, and write records and documents; none changes a design
file. The top's RTL, the floorplan, pins and power grid are release 1.4's.
Both levels are signed off under the release bars: SIGNOFF PASS for the lane
(signoff-lane-r16, 29 checks) and for the top (signoff-top-r15, 30 checks).

What was run, in a checkout beside the locked limits, on the
layouts of route-r25:

=================================== ========================================= ===================
Step                                Verdict                                   Record
=================================== ========================================= ===================
``make final-top views-lane``       both levels from the RTL to GDS, three    route-r25
                                    builds (``runs/route-r25.rst``)
``make record RUN=route-r25``       ``runs/runs.csv`` rows                    route-r25
``signoff run --record``, lane      SIGNOFF PASS, 28 checks; figures renewed  signoff-lane-r14
                                    in ``runs/signoff.csv``; its mutation
                                    check showed 25 of 30 caught by the
                                    lane's own bench, under the release bar
``signoff run --record --only``,    figures renewed; 8 checks pass, and the   signoff-top-r12,
top, figure checks, then ``power``  power with the lanes' share (505.2 mW)    signoff-top-r13
bench test ``lost_lookahead``       catches the survivor (commit 286129d)     --
``signoff run --release``, lane     SIGNOFF PASS, 29 checks; mutants 26 of    signoff-lane-r15
                                    30 and 17 of 20 by the lane's own bench
``signoff run --release``, top      stopped after ``mutants`` failed: 25 of   signoff-top-r14
                                    30 by the top's bench (83.3%, bar 85%);
                                    the 17 checks judged by then passed,
                                    ``power`` among them
bench test ``rst_srx_no_edge``      catches the new survivor (commit          --
                                    9261e70)
``signoff run --release``, lane     SIGNOFF PASS, 29 checks; mutants 26 of    signoff-lane-r16
                                    30 and 17 of 20 by the lane's own bench
``signoff run --release``, top      SIGNOFF PASS, 30 checks; mutants 26 of    signoff-top-r15
                                    30 and 17 of 20
project checks, target by target    flat timing 32 of 32, clock tree 269 of   route-r25
                                    269, scan shift, spares, four-state
                                    reset, equivalence and layout checks
                                    pass; layout figures and the lane view
                                    check open on their listed rows
``.ci/run``, empty build and HOME   pass, 28.6 minutes on 15 cores beside     below
                                    the top's release run (commit 9261e70)
=================================== ========================================= ===================

The top's last release run started together with the lane's last; the
lane's earlier whole runs on the same GDS and RTL (signoff-lane-r14 and
-r15) had passed by then. The bench changed twice during these runs, each
time by a test that a mutant of the draw needed, and each release run above
judged the bench of its own commit.

Figures before and after (release 1.4: route-r24, signoff-lane-r13,
signoff-top-r11; release 1.5: route-r25, signoff-lane-r16, signoff-top-r15, and the
project's checks on route-r25):

================================ =================== ===================
Figure                           release 1.4         release 1.5
================================ =================== ===================
Sign-off, lane                   SIGNOFF PASS, 29    SIGNOFF PASS, 29
Sign-off, top                    SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup at SS, sign-off, top       +4.9 ps             +20.9 ps
Setup at SS, sign-off, lane      +41.5 ps            +25.5 ps
Hold, worst, sign-off, top       +8.8 ps (shift, FF) +13.0 ps (shift, SS)
Hold, worst, sign-off, lane      +14.8 ps            +12.8 ps
Minimum period at the lane pins  695.4 ps            709.0 ps
Flat setup, SS func              +6.1 ps             +28.1 ps
Flat hold, worst                 +15.4 ps            +12.7 ps (SS)
Worst sensor input, flat, SS     --                  +34.0 ps
CORE_CLK insertion, SS           442 to 612 ps       445 to 625 ps
Skew over all CORE_CLK, SS / FF  30.4 / 52.5 ps      53.8 / 61.4 ps
Lane taps, SS                    323 to 330 ps       312 to 323 ps
Gate and core taps, SS           304 to 382 ps       307 to 390 ps
SRX_CLK insertion, SS            282 to 307 ps       305 to 339 ps
Clock-path slew, worst, SS       59.4 ps             60.0 ps
SLVT, lane / top / all           6.2 / 24.0 / 12.0%  7.7 / 23.9 / 12.8%
Spare flops, worst distance      30.1 um             31.9 um
Cell area, lane / top (routed)   3,506 / 11,847 um2  3,457 / 11,466 um2
Cells synthesized, lane / top    15,047 / 26,701     14,944 / 26,665
Power, whole block / lane        508.8 / 40.0 mW     505.2 / 39.6 mW
Static drop, lane (sign-off)     0.55% / 0.54%       0.71% / 0.78%
Static drop, top (sign-off)      1.01% / 1.01%       1.86% / 1.25%
Mutants, lane, own bench         26 of 30, 18 of 20  26 of 30, 17 of 20
Mutants, top                     26 of 30, 17 of 20  26 of 30, 17 of 20
Coverage                         100%                100%
================================ =================== ===================

The top's verdict::

    SIGNOFF PASS rorqual_swi: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The equivalence proves every register of the top (8,036 next states, 7,800
clocks and resets). ``slack`` passes the lanes' minimum period (709.0 ps,
31.7 ps under the clock; route-r24's view stated 695.4 ps, and the lane's own
setup fell from +41.5 to +25.5 ps, on a path inside the step unit).

The top's static drop on VDD rose from 1.01% to 1.86% (limit 2%), with its
worst at lane 7's VDD pins. Each lane is fed as one 39.6 mW load, as before
(40.0 mW), so the feed itself changed: the lane came out one row (0.27 um)
shorter, since its south band is sized from its cell count (295.92 um against
296.19 um), which moves its pin middles against the top's M6 pair that the
grid centres on them (``runs/ir-r13.rst``: 1.47% for a centred pair against
0.76% / 1.93% for a pair off centre, lumped). This is inferred and was not
tried in a run; holding the lane's height, or placing the pair from the
lane's pins, is left for a later release. The lane's own drop rose from 0.55%
to 0.71% (VDD) and from 0.54% to 0.78% (VSS) at the same power; that was not
examined either.

Mutant survivors under the release bars, each design's own bench alone:

* Lane (4 of 30, 3 of 20): the reset value of ``rpt_rows`` (bit 3), the
  FIFO flags loaded while ``entry_ready[0]`` is held at 1, the step gate's
  enable with the core reset inverted, the chain gate's enable held at 1,
  bit 1 of the chain's shift count at load, the lane's registered core reset
  held at 1, and the step gate's enable with ``|valid_stage`` held at 1. The
  bench run with the gate and report probes (``test=gates``) catches every
  one but the registered core reset. By reasoning, not proof, none of them
  changes what the block's ports show.
* Top (4 of 30, 3 of 20): ``gather_busy`` held at 1 in the gather's gate
  enable, a lane chain gate's test enable inverted, bit 10 of the stall
  counter's saturation constant (which fails the counter's proof), the reset
  value of ``err_clear_q`` bit 15 (a clear of a bit that the reset has
  cleared), and in control logic a ring gate's hold and busy flags held at 1
  and the ring slot loaded on a step inverted.

Open items, each listed in ``signoff/pending`` with its figure and cause:
the top's starting utilization (60.2% against 62%), the 320 named endpoints
that the top's own shift timing leaves to the flat timing, and the lane view
check's scan ports and ``srx_rst_n``.

Not done in this release: the flow's hold at the top reads lower than the
sign-off's (+4.5 ps against +13.0 ps in shift mode at SS), on the safe side,
and its paths were not examined; the hand-off views were not collected again
(``make handoff``; last on route-r24).
