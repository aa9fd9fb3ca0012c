release-1.2
===========

Release 1.2 of Rorqual-SWI is the commit that adds this record. It adds the
register ``STALL_COUNT`` as a functional ECO on release 1.1's routed top
(``doc/plan.rst``, Stall counter ECO). Its design files are those of commit
27a83b9. The frozen RTL, bench, constraints and layout scripts are release
1.1's; the ECO's change is ``eco/stall_count.patch`` and the stage
``flow/eco_route.tcl``.

What was run from a clean checkout of 27a83b9, placed beside the locked
limits so that ``lock`` is judged:

============================== ========================================= ===================
Step                           Verdict                                   Record
============================== ========================================= ===================
``signoff lock``               LOCK PASS, 0 of 2 locked files missing    below
                               or changed
``make -j3 signoff``, with     lane and top rebuilt to GDS with the      this record
``SIGNOFF_THREADS=7`` and      DEFs of route-r17, and the ECO with the
``SIGNOFF_RECORD=--release``   DEF of eco-r2, byte for byte; under the
                               release bars, lane SIGNOFF PASS, 29
                               checks (13 minutes); release 1.1's top
                               SIGNOFF PASS, 30 checks (71 minutes);
                               ECO SIGNOFF PASS, 31 checks (104
                               minutes, beside CI); the project's checks
                               on both tops pass or are open on listed
                               items; 132 minutes in all
``make handoff-eco``           every readback group within tolerance,    handoff-eco-r2
                               in the working checkout at 27a83b9 on
                               the same layouts
``.ci/run``, empty build and   pass, 31.0 minutes on 15 cores beside     below
HOME                           the two tops' sign-off runs (commit
                               a8069dc)
============================== ========================================= ===================

``make signoff`` ran its whole runs with ``--release``, so each of them is
the configuration's ``signoff run --release``: the lane (signoff-lane-r8),
release 1.1's top (signoff-top-r7) and the ECO (signoff-eco-r3). The runs
read ``runs/signoff.csv`` as commit 27a83b9 holds it, with the ECO's figures
from signoff-eco-r2. ``lock`` was judged in every run (``0 of 2 locked files
are missing or changed``), where the clean checkout of release 1.1 had found
no copy of the locked limits beside it.

The verdicts::

    SIGNOFF PASS swi_lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS rorqual_swi: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    SIGNOFF PASS rorqual_swi_eco: 31 passed; not applicable: antenna,
    rebuilt, faults

The ECO's goals held its budget (323 cells added of 450, 129 removed of 150,
0 moved, 750 nets rerouted of 900), and its frozen check found ports, pins,
pin order and outline unchanged and placement and clock tree changed only as
``signoff/rorqual_swi_eco.frozen.toml`` lists.

Figures of the top before and after the ECO (release 1.1: route-r17,
signoff-top-r6; release 1.2: eco-r2, signoff-eco-r3 and ``make checks-eco``):

================================ =================== ===================
Figure                           release 1.1         release 1.2 (ECO)
================================ =================== ===================
Setup at SS, sign-off            +13.1 ps            +13.5 ps
Worst path at SS                 TREADY to the       the same
                                 output register
Hold, worst, sign-off            +10.9 ps (FF)       +8.7 ps (shift, FF,
                                                     ``stall_clear`` to
                                                     ``clear_q``)
Hold, functional FF, sign-off    +10.9 ps            +11.0 ps
Flat setup / hold, SS func       +19.0 / +17.3 ps    +19.3 / +17.2 ps
Flat hold, FF func / shift       +15.2 / +11.1 ps    +15.1 / +11.4 ps
CORE_CLK insertion, SS           434 to 629 ps       434 to 629 ps
Skew over all CORE_CLK, SS / FF  48.9 / 69.2 ps      49.0 / 69.1 ps
Lane taps, SS                    346 to 364 ps       346 to 363 ps
Skew in a region, worst, SS      28.7 ps             28.7 ps
CFG_CLK insertion, SS            679 to 681 ps       680 to 681 ps
SRX_CLK insertion, SS            290 to 310 ps       290 to 310 ps
Skew per SRX_CLK, SS             19.8 ps             19.8 ps
Gate tap latency, SS             346 to 404 ps       346 to 404 ps
Clock pin slew, SS (flow)        35.6 ps             45.7 ps
SLVT share, top                  25.0%               24.9%
Utilization at the start, top    60.2% (open)        60.2% (open)
Die area, top                    371,457 um2         371,457 um2
Plain channels between lanes     4.27 um             4.27 um
Layers, top                      M1-M7               M1-M7
Top cell area                    10,836 um2          10,862 um2
Static drop, sign-off            1.15%               1.15%
Static drop, own check           1.38% / 1.03%       1.38% / 1.03%
Power, whole block               503.2 mW            503.3 mW
Synthesized cells, top           25,800              25,920
Registers, top                   7,765               7,800
Scan flops in the top's chains   48,151              48,186
Throughput / rows lost           200 / 0             200 / 0
Four-state reset                 pass                pass (patched RTL,
                                                     both netlists)
Scan shift, every chain          pass                pass
Coverage, lines and branches     100%                100%
Mutants, all / control           29 of 30 / 19 of 20 28 of 30 / 19 of 20
                                 (whole run)         (whole run)
Cells added / removed / moved    --                  323 / 129 / 0
Nets rerouted                    --                  750
================================ =================== ===================

The lane is unchanged (route-r17's, with its sign-off figures of release 1.1).

Under the release bars the mutants count each design's own bench alone: the
lane caught 26 of 30 and 18 of 20, release 1.1's top 27 of 30 and 17 of 20,
and the ECO's top 26 of 30 and 16 of 20, each over its bar. The ECO's own-bench
survivors are release 1.1's four (``gather_busy`` stuck at 1 in the gather's
gate enable, a lane gate's test enable inverted, ``u_seq.err_clear_q`` bit 15
at reset, and a ``u_seq.ring_hold`` bit stuck), which the gate probes of the
whole runs catch or no test can see, and bit 10 of the count's saturation
constant, on which the counter's proof fails (``make test-eco-proof``).

CI on a clean clone of a8069dc with an empty HOME (``.ci/run``) passed in
31.0 minutes on 15 cores while the two tops' sign-off runs held 14 threads.
Its RTL half took 116 and 111 s for the levels' benches and 340 s for the
ECO's, then 123, 363 and 593 s for the mutants; the flow half built both
levels and the ECO through detailed routing and final timing, with their
checks, the ECO's frozen exceptions, chains, proof and equivalence.

Still open: the top's starting utilization (60.2% against 62%) and the 320
SRX-side pins untimed by its own shift-mode timing, both in
``signoff/pending`` and neither a check of the sign-off command. The flat
shift-mode timing gives no arrival behind clock gates, so it does not time
those registers' shift paths; the sign-off and the top's own timing do.
