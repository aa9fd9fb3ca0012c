route-r2
========

The runs that built the top's clock trunk, its taps and the trees below them,
against the targets of the plan: CORE_CLK at most 646 ps to any sink with
taps near 400 ps, CFG_CLK at most 765 ps with the divider near 500 ps. All
figures are late arrivals at SS with the constraints' derates, at the clock
stage.

Trunk latency
-------------

The first trunk had buffers every 90 um and brought the lane pins to 500 ps,
so that with 222 ps below the lane's pin the lanes' registers came at about
720 ps. Three faults were found in the arrivals along the trunk:

* the test mux (``AO22x2``) drove the first buffer of every branch and came
  out at 119 ps with a slew of 192 ps; a root buffer after it took that load;
* the last level of the lane branches put a buffer and then a tap buffer at
  the same place; the tap now ends the branch;
* the estimates priced the trunk on the platform's clock wire (51 ohm/um).
  With the trunk's nets kept to M6 and M7 they are priced there, which took
  36 ps off the lane taps.

============================ ======== ======== ========
Lane taps                    first    root     M6, M7
============================ ======== ======== ========
Mux output                   119 ps   53 ps    50 ps
Lane pins                    500 ps   386 ps   355 ps
Lanes' registers (mean)      720 ps   608 ps   577 ps
============================ ======== ======== ========

The gates first hung from the middle of the channel, which put the west
ring half's gate at 452 ps and its registers at 703 ps. Runs of their own
from the root, and taps balanced only to at least 300 ps, let the trees
below the gates and the ungated registers be delayed to the lanes' mean of
577 ps.

SRAM clock pins
---------------

With the SRAMs' clock pins taken off before the tree and each put on a leaf
buffer of its own beside the nearest register leaf, the ring SRAMs' pins saw
slews up to 199 ps and came up to 100 ps after their registers. With the
pins left on their nets, the tree builder put them on the registers' own
leaf nets: the ring halves' registers and SRAMs came within 569 to 585 ps,
with clock pin slews under 34 ps. The clock stage now fails if any SRAM is
clocked outside its registers' range.

CFG_CLK
-------

The divider by the clock root and the CFG_CLK registers by the AXI4-Lite
pins gave 1008 ps: the CFG_CLK mux drove the ``cfg_clk_out`` pin 300 um away
(158 ps, slew 191 ps), the tree builder held the small CFG_CLK tree back to
the others' latency (234 ps for 112 registers), and the divider's delay
line had been measured before the clocks were propagated. With the divider
and the mux by the AXI4-Lite pins, the forwarded clock and its reset moved to
that group, the forwarded clock leaving through a buffer of its own, and the
CFG_CLK tree built ahead of the others (80 ps), CFG_CLK came to 754 ps with
the divider at 487 ps.

================================ ========= ==========
Figure                           first     after
================================ ========= ==========
CORE_CLK, top's registers        528-802   493-586
CFG_CLK                          1008      754
Clock pin slew, worst            199 ps    34 ps
Setup WNS after repair           -210 ps   -11 ps
Worst hold after repair          -138 ps   +5 ps
================================ ========= ==========

The CFG_CLK divider's clock comes early by design, so a scan path from it
missed hold by 95 ps, which repair would not mend without taking setup: the
divider now ends its scan chain.
