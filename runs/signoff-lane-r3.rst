signoff-lane-r3
===============

The third whole sign-off of the lane, on the lane of route-r9 (commit
b4f0576), run with ``--record``. It took 9 minutes.

Verdict: ``SIGNOFF PASS swi_lane: 27 passed``.

============================ ==================== ============================
Figure                       signoff-lane-r2      signoff-lane-r3
============================ ==================== ============================
Setup slack, func SS         +50.3 ps             +56.7 ps
Hold slack, func SS          +29.9 ps             +12.6 ps (worst of all)
Pins over the slew limit     14                   0
core_clk minimum period      733.6 ps (view)      735.5 ps (view), 0.584 ns
                                                  slack at the SRAM's own pin
Power, workload at TT        39.7 mW              39.8 mW
Static IR drop, VDD / VSS    0.55% / 0.53%        0.55% / 0.53%
Mutants, all / control       26 / 18              26 / 18
============================ ==================== ============================

Report lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS swi_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

The lane was laid out again from the committed files in CI and in
``build/``, and came out with the same DEF, netlist, LEF and timing views. Its
GDS has the same size and differs in 960 bytes, which fits the time stamps
that GDS records carry (not checked byte by byte). The lane was therefore
signed off once more on the copy that the top's last run reads
(signoff-lane-r4).
