eco-r1
======

The first layout of the stall counter ECO on release 1.1's routed top
(route-r17), made by ``make eco`` with the stage of commit 682789c. It was
reached in seven trial runs of the ECO stage on the same start, each judged on
the routed and extracted change before repair. The trials ran from scratch
copies of the stage script and are not in ``runs.csv``.

Trials
------

The first trial left the clock pins to the router's netlist update, which hung
all 33 new core flops of that RTL on one leaf of the ungated core tree (27 to
61 sinks): on global-route estimates the functional mode lost 36.1 ps of setup
and 29.7 ps of hold. The stage then joined each new flop to the nearest leaf
with room. With four new sinks a leaf, some flops sat 91 um from their leaf
buffer; eight a leaf and 35 sinks in all kept them within 15 um.

The routed repair with the frozen flow's options then added 2,972 cells and
left setup at -65.3 ps. Its electrical pass buffered every net near its slew
limit, although the layout had no slew or load miss, and its hold pass padded
every end that met the 15 ps hold margin narrowly, about 1,700 start paths
that the flow had padded to exactly 15 ps. The top's settings also carry a
30 ps setup margin, which the repair took as its target. The stage now
repairs without the electrical pass, to 15 ps of setup and 10 ps of hold (or
the start's own slack where lower), pads only ends that miss, and holds every
start cell during the repair.

The worst end left was the clear of the count. In shift mode the CFG_CLK
registers see ``scan_clk`` about 80 ps after the core leaves, so the clear
from ``u_regs.stall_clear`` into the 32 count bits missed hold by 69 ps at FF,
while the same paths had about 190 ps of setup to spare at SS in functional
mode. Twelve buffers ahead of the clear's fanout fixed the hold and broke
setup by 162 ps, since a buffer costs about 28 ps at SS for 7 ps at FF. Two
changes followed, both taken into the plan and the review (S5):

* The clear is taken into the core domain through one flop (``clear_q``), as
  ``PARITY_COUNT``'s clear is, so one path crosses and is padded.
* The new flops are scan flops on the chains, so shift mode holds their data
  paths by ``scan_en`` as for every other register.

Appended at a chain's end, the new flops made things worse: chain 32 ends on
the CFG_CLK divider, whose output then drove scan wire (setup -297.8 ps), and
``stall_clear`` at the end of chain 39 drove the long scan output wire with a
430 ps clock-to-output. Each unit's new flops now go in one run after the
chain's register nearest to them (3.5 um and 0.7 um away), and the next
register takes its scan input from the last new flop.

Result
------

================================= ============= =========== ============
Figure (flow's timing)            route-r17     trial 2     eco-r1
================================= ============= =========== ============
Setup, func, SS                   +21.0 ps      -65.3 ps    +15.9 ps
Hold, worst mode and corner       +15.1 ps      +15.6 ps    +12.4 ps
``m_axis_tready`` to the gather   +21.0 ps      n/a         +20.9 ps
Cells added / start cells removed --            2,972 / 110 311 / 129
Start cells moved or resized      --            0           0
Router markers                    0             0           0
CORE_CLK insertion, SS (ps)       580.7-629.4   --          580.5-629.4
CORE_CLK skew, SS                 48.7 ps       --          48.9 ps
CORE_CLK clock pin slew, SS       35.6 ps       --          45.7 ps
================================= ============= =========== ============

The 311 cells are the 35 new scan flops, the counter's incrementer and clear,
the new read select and decode of ``swi_cfg_regs``, and 12 hold buffers. The
129 removed cells are the old select and decode; three of them had their
names given to new gates elsewhere by the netlist update, which the stage
renames (``eco_gate_*``). The stage takes about 2.5 minutes on 8 threads, the
final stage and the three timing reports about 2 more.

The worst setup ends are in the new counter (``u_stall.count_q[30]``,
+15.9 ps) and the new read select (``u_regs.rdata_q[23]``, +16.0 ps). The
release's worst path, from ``m_axis_tready`` into the gather, lost 0.1 ps:
synthesis merged the stall flag's gate into the gate that already took the
port, so the port net has no new load.

The clock pin slew rose by 10 ps at the new flops farthest from their leaf
buffer (up to 15 um of new clock wire). The constraints set no clock-path
slew limit, and the sign-off's electrical check holds every pin to the
cells' own limits.

The sign-off of this layout is in ``runs/signoff-eco-r1.rst``.
