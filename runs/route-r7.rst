route-r7
========

Both levels laid out again after the flow began to hold each data port's net
to its one buffer (commits 082c7b8 and fbe6167). signoff-top-r1 had found eight
top-level inputs, ``m_axis_tready`` among them, on which the setup and hold
repairs had hung logic or hold buffers straight on the port.

The first try held every input but the functional clocks, ``scan_clk``
included, and stopped in the clock tree stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_clk

The clock ports of both modes are now left out: 850 port nets are held in the
lane and 721 in the top.

================================ ================= =================
Figure                           route-r6          route-r7
================================ ================= =================
Lane setup WNS, SS               +27.1 ps          +42.0 ps
Lane view's core_clk min period  745.1 ps          733.6 ps
Top setup WNS func, SS           +13.1 ps          +12.5 ps
Top hold WNS, worst corner/mode  +4.7 ps (TT sh.)  +6.7 ps (FF shift)
CORE_CLK insertion, SS           546 to 613 ps     567 to 638 ps
Overflow, DRC markers            0, 0              0, 0
================================ ================= =================

The lane's whole sign-off on this layout (signoff-lane-r2) then found 14 pins
over the slew limit, which led to route-r8.

The rebuilt top was laid out a second time in ``build/`` with the same inputs,
and its DEF and netlist came out byte for byte equal to the first.
