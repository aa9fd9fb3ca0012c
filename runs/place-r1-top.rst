place-r1-top
============

The first placement of the top level at full size, with the eight lanes as
hardened blocks from the views of place-r2-lane, 32 ring macros and two row
buffers. The outline was 539.8 x 734.4 um, the ring row under the notch set
the height, and the lanes started at the west edge of the core.

Result
------

The placement missed the target by far: WNS -577.6 ps, TNS -92,276 ps. The
failing endpoints fell into four groups:

========================================= ========= ==========================================
Endpoints                                 Worst     Cause
========================================= ========= ==========================================
``u_lane*/srx_rst_n``                     -577.6 ps a bound of one core period on a reset that
                                                    runs from the west edge to every lane
``u_ring_east.gen_slot*.u_macro/wd_in``   -297.5 ps ring write data from the link flops at
                                                    the lanes to east-half macros in the top
                                                    row, up to 790 um away
``u_ring_east.group_data*``               -344.0 ps first selection stage over macros in two
                                                    rows far apart
``u_gather.recv_data*``                   -228.8 ps lane 0's chain output runs up the west
                                                    edge to the gather
``u_lane*/core_rst_n``                    -294.5 ps timed against the SRX clocks, below
========================================= ========= ==========================================

The lanes' ``core_rst_n`` pins were timed against the SRX clocks, since the
lane's timing view carries the check of its SRX-side flush synchronizer.

The repair buffered every long net at about 30 ps a stage because wires were
estimated with the kit's mean over all layers (32 ohm/um), where the
router takes long top-level nets on M4 to M7 (12 to 20 ohm/um).

Fix
---

* ``srx_rst_n`` is bounded by one SRX period (1953 ps), and the lanes'
  ``core_rst_n`` by one core period to the SRX clocks, with hold dropped, as
  the lane's own constraints do.
* The east half moved to the row west of the notch next to the row under it,
  and the west half to the two rows above.
* A channel of 15.12 um with rows west of lane 0 takes the gather's receive
  flops.
* The top estimates signal wires on M4 to M7 (``SIGNAL_WIRE_LAYERS``).

========================= ============ ============
Figure                    place-r1     place-r2
========================= ============ ============
Setup WNS at SS           -577.6 ps    +12.0 ps
Setup TNS                 -92,276 ps   0
Worst hold (ideal clocks) +40.4 ps     +48.3 ps
========================= ============ ============

The wire estimate holds only if global routing puts the long nets on M4 to
M7. Routing is not part of these runs, so that is unchecked.
