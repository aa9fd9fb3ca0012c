route-r21
=========

The first layout of release 1.3 that closed in the flow: both levels from the
RTL with ``STALL_COUNT``, the spare cells, the clock-path slew limit and the
extraction scaled to the sign-off's. It was reached in four layouts of both
levels (route-r18 to route-r21) and ten trials of the top's later stages in
scratch copies of the flow, which are not in ``runs.csv``. Route-r18 and
route-r19 extracted with the kit's rules as they stand, route-r20 and
route-r21 with the scaled rules, which read setup about 8 ps worse on
route-r17.

Route-r18 and route-r19
-----------------------

Route-r18 placed the spares in 25 um tiles and then in 20 um tiles (45 groups
and 55 flops in a lane, 435 groups and 248 flops at the top), started every
trunk run with a buffer, and read the 80 ps clock-path limit in both levels'
constraints. The lane closed (setup +30.4 ps, hold +15.2 ps at FF). The top
read -12.1 ps, and its ``core_clk`` skew rose from 48.7 to 103.9 ps: setup
repair after the tree had split the west ring's trunk run with two
``BUFx3`` buffers, which put 70 ps on every west ring register::

    trunk_ring_west_0/Y  (BUFx16f)   19.1
    load_slew64071/Y     (BUFx3_R)   50.0
    trunk_ring_west_1/Y  (BUFx16f)   22.4
    load_slew64089/Y     (BUFx3_R)   45.1

The trunk's and balancing buffers' nets are now held once the trees are
balanced. Route-r19 brought the skew back to 57.9 ps but read -11.5 ps: the
tree builder had taken the 80 ps limit as its target, with leaves of up to
60.5 ps against 35.6 ps on route-r17, and the repair on global routes added
13,726 buffers (1,193 ``load_slew`` buffers on route-r17, 12,256 here). The
worst path, from the sequencer to the west ring's enable register 394 um
away, went through twelve ``BUFx12f`` repeaters where route-r17 had five.

Trials
------

The trials ran the top's stages from 6_place or 7_cts in scratch copies, each
with one change, and were judged at global route and, where they got that
far, after the routed repair.

====== ==================================================== ============== ===============
Trial  Change against the working tree                      Global route   Routed,
                                                            after repair   extracted
====== ==================================================== ============== ===============
A      no spares at the top                                 -53.7 ps       -35.3 ps
B      no slew limit, kit extraction                        -77.5 ps       --
C      no start buffers on the trunk runs                   -53.6 ps       +7.8 ps
D      release 1.1's RTL, scripts and lane (commit 744a340) +11.7 ps       +21.0 ps (kit)
E      working top, release 1.1's lane views                -55.5 ps       --
F      release 1.1's top, the new lane views                -51.5 ps       --
G      repair on global routes aimed at 10 ps, not 60       -51.2 ps       -11.2 ps
H      no setup repair on global routes                     -42.9 ps       -15.0 ps
I      G, with area priced at 20% for 1% of period in the   --             -11.2 ps
       routed repair only
J      G, with that price from the global-route repair on   -51.2 ps       +10.8 ps
====== ==================================================== ============== ===============

Wherever the repair on global routes went wrong it added 11,800 to 13,700
buffers in a pass after its last reported row, and the router warned that
wires among the lanes could see edges over 71.3 ps (113.2 ps in trials D and
E, which read release 1.1's lane views). Which property of the new lane views
sets that figure was not found. The trials show that the margin of the repair
on global routes, not the spares or the trunk, decides the outcome: the
pessimistic global-route wires made a 60 ps aim cost about 100 ps once
extracted.

Route-r20 and route-r21
-----------------------

Route-r20 built the trees to 40 ps, half the limit (leaves 35.7 ps, skew
44.7 ps after balancing), and read -101.3 ps after the repair on global
routes had again added 13,679 buffers. Route-r21 repairs on global routes to
10 ps with the router's area priced at 20% of area for 1% of period
(``REPAIR_AREA_PER_PERIOD``), as trial J, and reproduced its figures:

================================ ============ ============ ============
Figure (flow, scaled extraction) route-r20    route-r21    Lane, r21
================================ ============ ============ ============
Setup at SS, func                -101.4 ps    +11.5 ps     +31.2 ps
Hold at SS / FF, func            15.5 / 15.1  15.6 / 15.1  34.7 / 15.1
Hold at SS, shift                15.5 ps      14.2 ps      37.9 ps
``core_clk`` insertion, SS       573 to 655   572 to 643   252 to 277
Clock pin slew, SS               40.5 ps      35.9 ps      31.7 ps
Unconstrained, shift             320          320          0
================================ ============ ============ ============

The flat timing of route-r21 passed at SS, TT and FF in both modes (setup
+11.8 ps, hold +15.8 ps at SS; shift hold +15.1 ps at FF), with every
register and SRAM clock pin clocked and no endpoint unconstrained. The lanes'
scan inputs, which missed FF shift hold by up to 26.4 ps on route-r17, read
+37.7 ps on route-r20 with the 40 ps held in the lane. The spare check passed
on both levels (22 and 8 items). The clock tree check failed its slew items:
each lane's ``clk_sensor_tap`` read 101.3 ps and ``clk_test_tap`` 93.9 ps at
SS, at the end of a 150 um run on the lane's M4 and M5, and the top's scan
clock tap 86.1 ps. The next layout cuts the runs to 120 um at the top and
75 um in the lane.

Not run on route-r21: the sign-off command, the scan shift, reset and
equivalence checks. The lane's whole sign-off was started on route-r21's lane
and is recorded with the release.
