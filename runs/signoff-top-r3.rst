signoff-top-r3
==============

The whole sign-off of the top on route-r10 (commit 7c572ae), with the lane of
signoff-lane-r4, run with ``--record``. It took 77 minutes, and DRC ended 11
minutes after the other checks.

Verdict: ``SIGNOFF FAIL rorqual_swi (not signed off): 27 passed; failed: ir;
open: constrained``.

================================ ==================== ====================
Figure                           signoff-top-r1       signoff-top-r3
================================ ==================== ====================
Setup slack, func SS             -9.5 ps              +2.1 ps
Hold slack, worst                -0.2 ps (shift FF)   +10.0 ps
Minimum period at lane pins      -4.4 ps              +5.2 ps
Ports without a buffer           8                    0
Power, workload at TT            not judged           504.5 mW
Static IR drop, VDD / VSS        not judged           12.1% / 12.2%
Mutants, all / control           pass                 26 of 30 / 17 of 20
Coverage, lines / branches       pass                 100% / 100%
DRC, LVS                         pass                 pass
Levels (lane's run on this GDS)  fail                 pass
================================ ==================== ====================

Report lines::

    PASS  slack        42 of 42 items passed
        setup/func/SS 0.002051 ns, u_link.gen_lane[6].new_q[26] to
        u_ring_east.gen_slot[1].u_ram.u_macro/wd_in[154]
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 12.098 % (at most 2), 84.7 mV at u_lane2 (191.796, 159.982)
        fail drop/VSS: 12.16 % (at most 2), 85.1 mV at u_lane5 (406.74, 159.968)
    OPEN  constrained  18 of 19 items passed
        fail clock/shift: 8 register clock pins have no clock: u_lane0/srx_clk, ...

The worst setup path ends at an SRAM's write data, whose timing view is a
typical one only, so that slack is an estimate.

The drop analysis shows each lane as one node on M1 at its centre
(``u_lane2,VDD,M1,191.7960,159.9820,0.615312`` in ``ir/VDD.voltage.csv``), and
the largest currents in the grid are the M6 to M7 vias on the strap through
that point (8.9 mA each). Each lane's 57 mA therefore enters the top's grid at
one place. In the layout each lane draws its current over eleven full-height
M5 supply straps per net, which the top's M6 straps cross every 10.8 um, and
the lane's own drop over its pins is 0.55%. The item is listed as a limit of
the sign-off command in ``signoff/pending``. No own check of the top's drop
with the lanes' current spread over their pins has been written, so the top's
true drop is not known.
