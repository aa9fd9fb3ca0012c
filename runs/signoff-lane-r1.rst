signoff-lane-r1
===============

The first whole sign-off run of the lane partition, on the routed lane of
route-r4 (commit 1a075e6) with the bench of commit cd01235. It took 22
minutes with four threads.

======================= ======== ================================================
Check                   Result   Figure or cause
======================= ======== ================================================
lock, design, bench     pass     12 runs through ``dut.u_lane0`` and its copies
coverage                pass     lines and branches over 90%
gatesim                 pass     24 of 24 on the synthesized and final netlists
size, structure, equiv  pass     15,047 synthesized cells
rtl                     pass
placement, macros, grid pass     core 18,188 um2
routing, drc, lvs       pass     no marker
corners, parasitics     pass
slack                   pass     setup +38.2 ps, hold +14.3 ps
clocks, electrical      pass
sdc, constrained        pass
exceptions              pass
crossings               fail     2,327 crossings had no entry
mutants                 fail     24 of 30 (needs 26)
power, ir               fail     workload SRX_CLK at 1.476 ns, not 1.953 ns
record                  fail     no row in ``runs/signoff.csv`` yet
======================= ======== ================================================

The crossings were the lane's FIFO pointers and error toggles, the FIFO words
read on the core side, the reset and flush synchronizers, and the last flop
of two scan chains. Each now has a ``[[crossing]]`` entry with its scheme in
``signoff/swi_lane.toml``; ``--only crossings`` then passed 6 of 6.

The power check wants the workload run to clock every sensor lane at the
signed-off period. The workload's backlog phase raises the SRX_CLK rate to
1.476 ns on purpose, to keep a backlog in front of the sequencer for 19
planes, so the workload needs a window or a run of its own for power. The IR
check follows from it.

The bench gained a test of a core reset at 20 sensor write-pointer values and
a lost start read at the far end of the lookahead (commits cd01235 and
58bca95), which raised the mutant figure to 25 of 30 on a scratch copy of the
configuration. The survivors left are clock-gate enables held open, which
change only power, a reset synchronizer's first stage, a flag load enable that
matters only while the FIFO is empty, and a report value during the lane's own
reset cycle.

The top level has not had a whole run yet.
