signoff-top-r1
==============

The first whole sign-off of the top, on the layout of route-r5 (commit
ea22c1d), run as a baseline while the next layouts were made. It took 85
minutes, 64 of them in DRC (838 windows). The configuration was read at the
start, but the constraint files were read when the timing checks ran, after
commit a0d84d7 had changed the shift constraints. The timing figures are
therefore those of the route-r5 layout under the route-r6 constraints.

Verdict: ``SIGNOFF FAIL``, 20 checks passed. DRC, LVS, routing, grid, clocks,
corners, parasitics, exceptions, bench, coverage, gate simulation and mutants
(26 of 30) passed.

================ =====================================================================
Check            Report line
================ =====================================================================
structure        ``fail latch: 1 latches not listed under [[allow]] what = "latch":
                 scan_lockup_39``
crossings        ``fail unlisted/func: 70 crossings with no [[crossing]] entry``
                 (reset synchronizers, resets into the lanes, scan chains)
electrical       ``fail port_buffers: 8 ports meet logic with no buffer or pad
                 between: m_axis_tready, s_axil_araddr[6], ...``
slack            ``fail min_period/func/SS: -0.004391 ns, u_lane0/core_clk``,
                 ``fail setup/func/SS: -0.009549 ns, m_axis_tready to
                 u_gather.out_data[46]``, ``fail hold/shift/FF: -0.000176 ns``
power, ir        ``the workload test=workload runs srx0_clk at 1.476 ns, and the mode
                 func signs it off at 1.9531 ns``
sdc              ``fail uncertainty/shift: cfg_clk: no [[timing.clock]] gives
                 uncertainty_ns``
constrained      ``fail clock/shift: 8 register clock pins have no clock:
                 u_lane0/srx_clk, ...``
levels           ``fail swi_lane: build/signoff/swi_lane/report.json says FAIL``
record           ``runs/signoff.csv has no row for rorqual_swi``
================ =====================================================================

What followed
-------------

* The lockup latch is listed under ``[[allow]]`` and the top's crossings under
  ``[[crossing]]`` (commit 63f68f8). The shift-mode CFG_CLK, which the new
  constraints define, gets the scan clock's limits there too.
* The port buffers: hold and setup repairs had hung logic and hold buffers
  straight on eight input ports. The flow now holds each data port's net to
  its one buffer after the ports are buffered (commits 082c7b8, fbe6167).
* The minimum period comes from the lane's timing view, which gave core_clk
  745.1 ps at SS against the 740.7 ps period. The figure is 22 ps of setup
  uncertainty over 723.1 ps, and it follows the lane's layout (733.6 ps in the
  lane of route-r7, 742.6 ps in that of route-r8). Cutting the lane's
  crossings, SRAM paths, clock-gate enables, scan inputs, recovery checks or
  every port path in the view's session left it unchanged, so the path that
  sets it was not found. The lane now repairs with more setup margin.
* The power window: the workload's peak phase now outlasts its backlog phase,
  and the window covers whole planes at the signed-off SRX_CLK period
  (commit dfcb5f2).
* ``clock/shift`` is listed as a limit of the sign-off command, with flat
  timing standing in.
* The setup miss at SS is on ``m_axis_tready`` into the gather's 256 output
  registers, 9.5 ps here against 3.1 ps in the flow's own timing. route-r6 and
  later layouts meet it in the flow with 12 ps or more.
