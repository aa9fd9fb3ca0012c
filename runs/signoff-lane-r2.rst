signoff-lane-r2
===============

The second whole sign-off of the lane, on the lane of route-r7 (commit
fbe6167) with the bench's power window (commit dfcb5f2), run with
``--record``. It took 9 minutes.

Verdict: ``SIGNOFF FAIL``, 26 checks passed, electrical and record failed.

Since signoff-lane-r1, crossings, power, IR drop and mutants pass:

============================ ==================== ============================
Figure                       signoff-lane-r1      signoff-lane-r2
============================ ==================== ============================
Setup slack, func SS         +38.2 ps             +50.3 ps
Hold slack, func SS          +14.3 ps             +29.9 ps
Power, workload at TT        not judged           39.7 mW
Static IR drop, VDD / VSS    not judged           0.55% / 0.53% (limit 1%)
Mutants, all / control       24 of 30 / 18 of 20  26 of 30 / 18 of 20
Crossings                    2,327 unlisted       pass
============================ ==================== ============================

The failures::

    fail slew/func/SS: 14 pins over; worst rebuffer4228/A 0.3548 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row swi_lane:record: remove the row

The slew misses sit on one net, an INVx1 that the timing repair left driving
seven inverters. The routed repair's own estimate held every pin under its
limit (``pins at or over limits 0``), so the lane now runs an electrical repair
with a 20% slew margin on its global routes. The record row was stale once
``--record`` had run, and is removed.

The lane's layout changed again after this run (route-r9), so the row that it
wrote to ``runs/signoff.csv`` was not kept.
