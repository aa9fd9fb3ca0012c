signoff-eco-r2
==============

The whole sign-off of the ECO's configuration on the layout that the fixed
ECO stage made (commit b609b79's stage, 323 cells added), run with
``--record``. Every check of the layout and of the netlists passed: 28 checks,
among them ``slack`` (42 of 42), ``frozen``, ``equiv``, ``rtl``, ``drc``,
``lvs``, ``ir``, ``gatesim`` (36 of 36), ``coverage`` and ``mutants``. Two
failed, neither on the design:

* ``design``: the design description then listed 18 bench runs, where at
  most 12 are allowed. The six new runs moved to ``[[extra_bench]]``
  entries of the configuration (``design`` and ``bench`` then passed, 24 of
  24 items, in a run of their own).
* ``levels``: the lane's GDS had been streamed again since its own run, so no
  lane run had judged it, and the top counted each lane at 0 W (power
  186.4 mW). The lane's whole run was repeated (SIGNOFF PASS, 29 checks),
  and the ECO's power then read 503.3 mW in a run of the power and levels
  checks, which renewed that figure in ``runs/signoff.csv``.

=============================== ================= =================
Figure                          signoff-top-r6    signoff-eco-r2
                                (release 1.1)     (ECO)
=============================== ================= =================
Setup, func, SS                 +13.1 ps          +13.5 ps
Hold, worst                     +10.9 ps          +8.7 ps (shift, FF)
Static drop (sign-off)          1.15%             1.15%
Power, workload at TT           503.2 mW          503.3 mW
Synthesized cells               25,800            25,920
Cells added / removed / moved   --                323 / 129 / 0
Nets rerouted                   --                750
Mutants caught, all / control   29 of 30 / 19     28 of 30 / 19
                                of 20             of 20
=============================== ================= =================

Three mutants survived. Two are release 1.1's (``u_seq.err_clear_q`` bit 15
at reset, and the ring slot's step condition). The third inverts bit 10 of
the saturation constant of ``u_stall.count_q``, so the count would stop at
0xFFFFFBFF: no simulation can reach it, and the counter's proof fails on that
copy (``make test-eco-proof``), which makes the proof the better test for it.
