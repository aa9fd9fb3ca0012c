route-r4
========

Both levels from RTL to GDS with a buffer at every port, as the sign-off
electrical check requires, and with hold kept on every port in shift mode.
Both meet setup and hold at SS, TT and FF in both modes, route with no
overflow and leave no DRC marker.

Port buffers at the top
-----------------------

With ``buffer_ports`` after global placement, the top missed setup at
placement by 819 ps. The buffers of the ports under the lanes had no row
nearer than the west channel, 300 um away, since the channels between the
lanes are too narrow for rows::

    srx4_data[1] (in)                        1739.1
    input45722/Y (BUFx6f_ASAP7_75t_SL)  280.7  2019.8
    u_lane4/srx_data[1] (swi_lane)      148.8  2168.6
    slack (VIOLATED)                          -818.7

The lanes now stand 4.32 um over the core's edge, and the strip of rows under
them holds those buffers (18 ps on the same path).

Shift mode in the lane
----------------------

With the SRX clock mux at the south edge, its test clock came by a 300 um run
from the north pin, so in shift mode the SRX registers were clocked at 381 ps
against 271 ps for the core registers (SS). The port budgets count from the
register nearest the mean arrival, which fell in either group from one session
to the next, and hold repair padded the ports for gaps that later closed:
2,114 hold buffers at the clock stage, four of them (145 ps) on
``chain_out_data[225]``, which then missed setup by 4.1 ps.

The mux now stands halfway up the column and takes ``srx_clk`` from the south
pin and ``core_clk`` from the north pin by runs of their own. In shift mode
the SRX registers come at 295 ps against 282 ps, and the clock stage adds
1,874 hold buffers. The SRX insertion rose from 225 ps to 290 ps, within its
380 ps.

The sensor inputs still carry up to 14 hold buffers (350 ps at SS), 326 ps
more than the final hold check needs. Each stage reads the constraints again
and can take another reference register, and the derates act on the whole of
both clock paths, which share only the pin. The lane's setup time at
``srx_data`` is 250 ps as a result, which leaves the top 15 ps on the sensor
paths.

Top floorplan and constraints
-----------------------------

* The AXI4-Stream outputs missed by 84 ps after routing. The farthest data
  pin lay 180 um over the gather's output registers. The pins are now packed
  on a pitch of 0.384 um just over ``core_clk``.
* At placement, with ideal clocks, the router takes the lane's own insertion
  (234 ps) off the capture at the lane's ``srx_clk`` pin, which the lane's
  setup times already count. The sensor clocks run from their ports straight
  to the lanes and are now propagated from placement on (placement WNS
  -239.8 ps before, +13.6 ps after). The strip of rows under the lanes makes
  the top's core 579.8 x 704.2 um.
* The lanes' timing views include their clock insertion in the arc to
  ``scan_out``, which ``-ignore_clock_latency`` cannot remove (734 ps from
  ``srx_clk`` in lane 7). The chains that leave a lane are bounded to one core
  period plus the SRX insertion budget, 1120 ps.
* The CFG_CLK divider is left out of the clock figures. It had set the low
  end of the top's CORE_CLK range, which also let the SRAM check pass an SRAM
  clocked 100 ps ahead of its registers.

Figures
-------

================================ ================== ==================
Figure                           route-r3           route-r4
================================ ================== ==================
Lane setup WNS func, SS          +6.5 ps            +27.1 ps
Lane hold WNS func, SS/TT/FF     +31.4/+16.6/+13.7  +32.8/+25.6/+15.3
Lane hold WNS shift, SS/TT/FF    +31.4/+22.7/+15.2  +50.4/+29.9/+15.3
Top setup WNS func, SS           +12.1 ps           +12.7 ps
Top hold WNS func, SS/TT/FF      +16.6/+16.8/+15.1  +10.9/+16.6/+8.9
Top hold WNS shift, SS/TT/FF     +16.6/+16.8/+15.1  +10.9/+14.7/+8.9
Gcell edges over capacity        0 / 0              0 / 0
Router DRC markers               0 / 0              0 / 0
Cells, lane / top                21,215 / 78,051    21,797 / 76,647
SLVT share, lane / top           5.6% / 25.3%       5.9% / 23.4%
Utilization, lane / top          65.1% / 59.3%      65.3% / 58.1%
================================ ================== ==================

Clock trees at SS, with the lanes' registers at their tap plus the insertion
below the lane's pin:

============== ============ ============== ============
Region         Tap          Registers      Skew
============== ============ ============== ============
Lanes 0 to 7   312-318 ps   570-598 ps     22 ps
Ungated core   352 ps       546-564 ps     18 ps
West ring half 340 ps       575-597 ps     22 ps
East ring half 334 ps       565-585 ps     20 ps
Gather         364 ps       594-619 ps     25 ps
CFG_CLK        divider 428  703-707 ps     4 ps
SRX_CLK        pin 16 ps    294-306 ps     12 ps
============== ============ ============== ============

CORE_CLK spans 546 to 619 ps over all its registers (73 ps of skew). The
lane taps match within 6 ps, and the worst clock pin slew is 38 ps at SS.

Open points
-----------

* The top's shift mode leaves 304 endpoints unconstrained at the lanes' SRX
  chain and sensor pins, as the lanes' timing views hold the functional mode
  only.
* The flat timing check of both levels (``checks/flat_timing.py``) reports
  -686 ps setup and -239 ps hold at SS. Every such path lies inside a lane,
  on crossings that the lane's own constraints bound (``u_fifo.read_gray`` to
  ``u_read_sync.stage1``, ``u_fifo.storage`` to ``u_ctrl.rpt_lost``,
  ``u_fifo.write_gray`` to ``u_write_sync.stage1``). At the top's own
  registers it finds no miss.
* The lane's timing views give ``core_clk`` a minimum period of 745 ps at SS,
  above the 740.7 ps period. No check reads it.
