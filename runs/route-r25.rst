route-r25
=========

The layout of the lane mend of commit b36d622: each sensor row is written
into the lane FIFO, with its error events, at the falling edge that ends it,
and the core-side flush of each lane follows the sensor side's reset. The
top's RTL is unchanged; its synthesis reads the lane's timing views and gives
26,665 cells (route-r24: 26,701), and its layout was redone on them. Both
levels were laid out by ``make final-top views-lane`` with eight threads, in a
checkout whose design files equal those of b36d622.

Builds
------

Three builds ran, each from the RTL. The first two decided a constraint each;
the third is route-r25.

===== ======================================================== =================================
Build Constraints                                              Outcome
===== ======================================================== =================================
1     the new crossing from the sensor side's reset            lane +31.7 ps, top +23.3 ps at
      synchronizers to the core-side flush synchronizer        SS; the early sign-off of the
      bounded and its removal dropped in both modes            lane passed 8 checks, but noted
                                                               the shift-mode exception as a
                                                               false path inside one clock
2     that exception dropped from the shift mode, where both   layout unchanged; the clock
      ends are on ``scan_clk`` and the path is timed as it     check could not read the
      stands                                                   functional constraint, which
                                                               named its cells through a Tcl
                                                               variable
3     the cells named in the constraint itself                 route-r25
===== ======================================================== =================================

The three lanes are the same layout (setup +31.7 ps, hold +15.1 ps), and
builds 2 and 3 took the top of build 1, whose lane views did not change.

The lane
--------

Synthesis gives 14,944 cells and 5,034 registers against route-r24's 15,047
and 5,070: the capture's falling-edge data, parity and check registers go.
The 2,112 FIFO entry flops, the write pointer, the row count, the drop state
and the error toggles are now falling-edge flops. They lead the SRX scan
chains (1,110 and 1,111 flops, each returning the pattern one cycle before
its length). The flow's clock figures count rising-edge registers, as the
sign-off does, so the SRX clock's figure covers 72 registers where route-r24's
covered 2,205; the tree itself still drives every entry.

Each sensor data pin now loads the 32 FIFO entries and the parity tree
directly. In the flat timing the worst sensor input at SS is ``srx4_data[0]``
into ``u_lane4/u_fifo.storage[626]``, +34.0 ps; it is now the worst path from
the top into a lane, where route-r24's was a step command at +109.1 ps.

============================== ============= ============= ============== =============
Figure                         route-r24     route-r25     route-r24 top  route-r25 top
                               lane          lane
============================== ============= ============= ============== =============
Setup at SS, func              +39.3 ps      +31.7 ps      +6.2 ps        +24.4 ps
Hold, worst of both modes      +15.4 ps      +15.1 ps      +15.4 ps       +4.5 ps
                                                                          (shift, SS)
Cell area                      3,506 um2     3,457 um2     11,847 um2     11,466 um2
Utilization, routed            68.4%         68.2%         65.0%          64.7%
============================== ============= ============= ============== =============

Figures are the flow's (``runs/runs.csv``). The top's setup moved by 18 ps on
paths inside the top, with the top's RTL and floorplan unchanged; the routed
repair there swings by that much between near-identical placements, as
route-r24's candidates showed.

Project checks
--------------

Run on route-r25 with the checks of this release:

============================== ==========================================================
Check                          Result
============================== ==========================================================
``check-layout``               lane 26 of 26, top 26 of 26; the top's shift mode leaves the
                               listed 320 endpoints untimed at every corner, matched by name
Flat timing                    32 of 32: functional setup +28.1 ps at SS within the top,
                               +34.0 ps from the top into a lane; hold +14.2 ps at FF
Clock tree                     269 of 269: every ``core_clk`` sink 444.9 to 625.4 ps at SS;
                               lane taps 312 to 323 ps; gate and core taps 307 to 390 ps;
                               worst clock pin 60.0 ps in both modes
                               (``runs/trunk_table_route-r25.rst``)
Scan shift                     lane 11 of 11, top 83 of 83
Spares                         22 of 22
Reset from X                   RTL, synthesized and layout netlists pass
Equivalence with the RTL       both levels proved
Layout figures                 open on the listed utilization row (60.2% at the start)
Lane view                      see below
============================== ==========================================================

Lane view
~~~~~~~~~

``make check-lane-view`` (12 passed, 4 open): the ``srx`` group, now judged
apart from ``srx_rst_n``, agrees within +0.2 ps at setup and +1.6 ps at hold
at SS and within +0.1 / +0.7 ps at FF, with the worst sensor path at +34.1 ps
(view) and +34.0 ps (flat) at SS. Every other judged group agrees within
0.7 ps. The two listed groups read higher with the view: ``scan``, 32 of 64
ports, up to +281.5 ps at SS and +185.0 ps at FF (route-r24: 48 ports,
+255.7 / +196.1 ps), and ``srx_rst``, every lane, up to +265.4 ps at SS and
+179.7 ps at FF (route-r24: +238.6 / +147.5 ps); ``srx_rst_n`` now reaches
the core-side flush synchronizer through the sensor side's reset
synchronizer, inside the same bound.

Sign-off
--------

Both levels were signed off under the release bars (``runs/release-1.5.rst``):
the lane with setup +25.5 ps at SS and hold +12.8 ps (signoff-lane-r16), the
top with setup +20.9 ps at SS, hold +13.0 ps in shift mode at SS, every
register proved equal and the lanes' minimum period met at 709.0 ps
(signoff-top-r15). At the top the flow's setup at SS lies 3.5 ps above the
sign-off's (+24.4 against +20.9 ps) and its hold 8.5 ps below (+4.5 against
+13.0 ps in shift mode), on the safe side; at the lane the flow reads setup
6.2 ps above (+31.7 against +25.5 ps). The top's static drop on VDD is 1.86%,
at lane 7's pins (see the release record).
