correlation-r1
==============

The flow's final timing of route-r10 was compared with the top's sign-off on
the same layout (signoff-top-r3). Sign-off's five worst paths of each group
were timed again through the same pins in the flow's per-corner report
(``flow/report.tcl``) and in the final stage's two-corner session
(``flow/final.tcl``), setup at SS and hold at FF, in both modes. Each term
was then swapped for sign-off's own in turn: its parasitics, its reference
pins and its lane views. The SRAM derates and the lanes' views gave no
difference, so they are not treated below.

Reference pins chosen on bare pins
----------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick with ``at_mean_arrival`` as they are read. The
flow read them before any wire was loaded: the report read its SPEF after
both modes, the final stage before extraction, and the repair stages before
any estimate. On bare pins the pick was an SRAM clock pin
(``u_ring_east.gen_slot[12].u_ram.u_macro/clk``), which on the extracted
wires is clocked 28 ps ahead of the register that sign-off picks
(``u_ring_east.group_data[678]``). Every input on core_clk and scan_clk was
therefore launched 25 to 28 ps early::

    m_axis_tready -> u_gather.out_data[155]   sign-off +3.7 ps, flow +31.5 ps
    scan_in[34] -> u_link.gen_lane[4].new_q[46] (shift)   +6323.7, +6338.5 ps

The wires are now loaded before each mode's constraints are read:
``read_modes`` in ``flow/timing.tcl`` takes the command that loads them,
and uses placement estimates where none is given, so the repair stages that
call it (tree, global and detailed routing, recovery) pick on estimated
wires. The report passes its SPEF, and the final stage reads the functional
constraints again after extraction. With sign-off's parasitics loaded, the
flow's report then reads every input path within 0.1 ps of sign-off.

Extraction
----------

With sign-off's own SPEF in the flow's session, every register and SRAM
path of the table below agrees within 1 ps. With the router's extraction
the flow reads long nets faster. On the nets of these paths both files give
nearly the same resistance and capacitance, but sign-off's extractor merges a
straight wire into one resistor and puts all of its coupling at the far
node, while the router's spreads it along the wire. On the net from
``rebuffer57303`` the Elmore delay to ``rebuffer21512/A`` is 12.6 ps in the
flow's file and 20.3 ps in sign-off's (823 ohm with 16.8 fF of coupling at
its end). Paths through several such nets, such as the lanes' new data into
the east ring's SRAMs, read up to 40 ps better in the flow.

None of the router's extraction settings that were tried gives this
distribution. No change was made here: the final SPEF would have to come
from sign-off's extractor, which is a change to the make files and tools,
and the routed repair extracts with the router in any case.

Results
-------

Slack in ps. "After" is the flow with the changes above. "Sign-off wires"
is the same session with sign-off's SPEF, which shows what remains beside
the extraction.

========== ============================================= ======== ====== ====== ==============
Group      Path                                          Sign-off Before After  Sign-off wires
========== ============================================= ======== ====== ====== ==============
core_clk   ``new_q[26]`` to SRAM ``wd_in[154]``, SS      2.1      42.0   42.0   1.2
core_clk   ``new_q[48]`` to SRAM ``wd_in[240]``, SS      3.5      30.9   30.9   2.8
core_clk   ``m_axis_tready`` to ``out_data[155]``, SS    3.7      31.5   15.7   3.7
core_clk   ``m_axis_tready`` to ``out_data[136]``, SS    4.7      32.3   16.5   4.7
cfg_clk    ``active[3]`` to ``rdata_q[11]``, SS          88.6     102.7  102.7  88.7
path delay ``scan_lockup_39`` to ``read_addr[6]``, SS    201.3    201.8  201.8  201.4
srx0_clk   ``srx0_data[14]`` to ``u_lane0``, SS          81.6     81.6   81.6   81.6
shift      ``scan_in[34]`` to ``new_q[46]``, SS          6323.7   6338.5 6322.8 6323.8
shift      ``srx_rst_n`` to ``u_lane7``, SS              5145.4   5201.9 5186.2 5145.4
core_clk   ``new_q[60]`` to SRAM hold, FF                10.0     16.8   16.8   9.9
cfg_clk    ``rdata_q[7]`` to ``rdata_q[3]`` hold, FF     16.9     17.2   17.2   16.9
========== ============================================= ======== ====== ====== ==============

The other lanes' groups agree like ``srx0_clk``. The final stage's own
summary went from +30.9 to +15.4 ps of setup on the unchanged layout, and
its SPEF files are unchanged.

Over all endpoints within 120 ps of failing at SS, the flow after the change
reads SRAM ends 15 ps better than sign-off (median, 48 ps at most) and
register ends 11 ps better (32 ps at most). In the repair stages, which pick
the reference on placement estimates, the ``m_axis_tready`` paths read a
further 3 ps better (+4.2 ps with sign-off's wires, against +1.0 ps when
picked on them). The residue at SS is therefore 40 ps, plus 3 ps in the
repair stages, on the router's extraction, and about 1 ps (4 ps in the
repair stages) on sign-off's. At FF the flow reads hold up to 7 ps better
than sign-off on the SRAM write data, all of it from the extraction.

Open points
-----------

* Output ports that count from a reference pin are captured at its early
  arrival by the router's timer and at its late one by sign-off's, so the
  flow reads them 72 ps worse (``m_axis_tdata[162]``: 56.7 against
  128.3 ps) and 109 ps worse in shift mode. The AXI4-Lite inputs on cfg_clk,
  whose clock comes through the divider, read 88 to 97 ps worse
  (``s_axil_arvalid`` to ``rdata_q[16]``: 49.4 against 146.2 ps). Both are
  on the safe side, but they rank above the real worst paths in the flow's
  reports, and neither was explained beyond the timer's choice of edge.
* ``u_gather.recv_data[16]`` to ``scan_lockup_39`` in shift mode gets 31 ps
  less clock reconvergence credit than in sign-off. Its slack is 4.8 ns.
* The lane's report has the same reference pin fault. With the change, its
  worst input paths lie within 4 ps of signoff-lane-r4 (setup
  ``chain_in_data[165]`` 54.5 against 56.7 ps, hold ``ring_leave16[7]``
  24.0 against 21.9 ps), against 5 ps before. Its paths were not compared
  in full.
* On route-r10 both of the flow's sessions read the ``m_axis_tready``
  paths alike before the change (+31.5 ps), so the 15 ps between them that
  was seen on the earlier rebuild could not be reproduced. It fits the
  repair stages' pick on bare pins, which depends on the state of their
  database.
* The repair stages were not run again, so their effect on a new layout is
  unknown.
