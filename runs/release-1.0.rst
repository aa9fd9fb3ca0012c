release-1.0
===========

Release 1.0 of Rorqual-SWI is the commit that adds this record. Its design
files are those of commit 23f0f56, from which a clean checkout ran
``make signoff SIGNOFF_RECORD=--record`` (``runs/signoff-r12.rst``); later
commits change only documents, records, the floorplan check's handling of
open items and the tests of the checks.

What was run from the clean checkout:

============================= ========================================= ===================
Step                          Verdict                                   Record
============================= ========================================= ===================
Flow, both levels, to GDS     route-r12 again: 0 overflow, 0 markers    route-r12
Sign-off, lane                SIGNOFF PASS, 27 checks                   signoff-r12
Sign-off, top                 SIGNOFF OPEN, 27 checks pass, IR open     signoff-r12
Project checks (make checks)  pass, or open on listed items: top        signoff-r12
                              utilization 60.2%, own drop check 2.74%
CI (make ci), clean clone,    pass, 23.6 minutes with the flow already  beb0e8a
empty HOME                    built in that clone
============================= ========================================= ===================

Every figure of the README's target table was compared with those runs and
with the project's checks on the same build, and each matches.

Figures that changed since the last records (route-r10, signoff-lane-r4,
signoff-top-r3):

============================== =================== ===================
Figure                         before              release 1.0
============================== =================== ===================
Lane die                       18,583 um2          17,930 um2
Top die                        413,836 um2         371,457 um2
Utilization at the start       lane 61.8%,         lane 64.0%,
                               top 54.4%           top 60.2%
Top setup / hold at sign-off   +2.1 / +10.0 ps     +22.1 / +13.9 ps
Lane setup / hold at sign-off  +56.7 / +12.6 ps    +61.9 / +12.3 ps
CORE_CLK insertion, SS         653 ps (latch fall) 632 ps
Top's own cells SLVT           31.0%               25.0%
Flat shift hold at FF          -17.1 ps            +14.9 ps
Mutants, lane / top            26 / 26 of 30       30 / 29 of 30
Top static drop, sign-off      12.1% / 12.2%       7.08% / 5.39%
Top static drop, own check     none                2.74% / 2.69%
============================== =================== ===================

The release bars (``signoff run --release``) are run on this commit at each
level, and their verdicts are recorded below as they come out.

``signoff run signoff/swi_lane.toml --release`` on 683ecb2, 18 minutes::

    SIGNOFF PASS swi_lane: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

``signoff run signoff/rorqual_swi.toml --release`` on 683ecb2, 60 minutes::

    SIGNOFF FAIL rorqual_swi (not signed off): 28 passed; failed: ir;
    not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's static drop, which is
open on a limit of the sign-off command (7.08% and 5.39% with each lane
lumped), fails the release run. Every other check passes, ``record`` among
them against the figures of signoff-top-r4. Release 1.0 therefore hands off
a signed-off lane and a top that is not signed off.
