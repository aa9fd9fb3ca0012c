signoff-r12
===========

The whole sign-off of route-r12 at both levels, from a clean checkout with
``make signoff`` (lane signoff-lane-r5, top signoff-top-r4). The flow rebuilt
both levels from the committed files and gave the layout of route-r12.

It took four starts:

* The first lane run failed ``crossings``: the crossing entry for the scan
  outputs named the chain ends of route-r10's lane, and the new layout's
  stitching ends the SRX chains at ``u_capture.rise_data[0]`` and a FIFO word
  (ca6237f)::

      fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_capture.rise_data[0] (srx_clk) to scan_out[0] (core_clk)

* The second failed only ``record``, on the new outline's areas and the new
  shift exception, which had moved from the figures in ``runs/signoff.csv``::

      fail die_area_um2: 17930, recorded as 18583 (within 372)
      fail exceptions: 25, recorded as 24 (within 0.02)

  ``make signoff`` now takes ``SIGNOFF_RECORD=--record`` (23f0f56), and the
  third start recorded the lane with ``SIGNOFF PASS``.
* The top's run of that start stopped in its power check when the disk
  filled (``no space left on device``), with scratch copies of earlier runs.
  They were removed, and the top's run was started again with its own command
  (``signoff run signoff/rorqual_swi.toml -j 8 --record``) on the same
  checkout and build, followed by ``make checks``.

Lane, signoff-lane-r5: ``SIGNOFF PASS swi_lane: 27 passed``.

============================== =================== ===================
Figure                         signoff-lane-r4     signoff-lane-r5
============================== =================== ===================
Die                            18,583 um2          17,930 um2
Setup / hold slack             +56.7 / +12.6 ps    +61.9 / +12.3 ps
Power, workload at TT          39.8 mW             39.6 mW
Static IR drop, VDD / VSS      0.55% / 0.53%       0.40% / 0.45%
Mutants, all / control         26 of 30 / 18 of 20 30 of 30 / 20 of 20
Mutants by the own bench alone 86.7% / 90.0%       86.7% / 90.0%
============================== =================== ===================

The mutants that the own bench misses are caught by the second bench, which
binds probes to the clock gates and the lanes' report ports.

Top, signoff-top-r4 (61 minutes at ``-j 8``): ``SIGNOFF OPEN rorqual_swi
(not signed off): 27 passed; open: ir``.

============================== =================== ===================
Figure                         signoff-top-r3      signoff-top-r4
============================== =================== ===================
Die                            413,836 um2         371,457 um2
Setup slack, func SS           +2.1 ps             +22.1 ps
Hold slack, worst              +10.0 ps            +13.9 ps
Power, workload at TT          504.5 mW            502.5 mW
Static IR drop, VDD / VSS      12.1% / 12.2%       7.08% / 5.39%
Mutants, all / control         26 of 30 / 17 of 20 29 of 30 / 19 of 20
Mutants by the own bench alone 86.7% / 85.0%       90.0% / 85.0%
DRC, LVS, levels, goals        pass                pass
============================== =================== ===================

Report lines::

    PASS  slack  setup/func/SS 0.022056 ns, u_seq.ring_use16$_SDFFE_PP0P_/QN
          to u_ring_west.gen_slot[1].u_ram.u_macro/ce_in
    OPEN  ir     fail drop/VDD: 7.078 % (at most 2), 49.5 mV at u_lane3
                 fail drop/VSS: 5.3889 % (at most 2), 37.7 mV at u_lane2
    PASS  goals  die_area_um2: 3.7146e+05 (at most 3.819e+05)

The worst setup path ends at an SRAM pin, whose view is typical only, so that
figure is an estimate. The flow's report read +31.4 ps for the layout, and
sign-off 9.3 ps less, inside the residue measured in correlation-r1.

The project's checks (``make checks``) on the same build all pass or are open
on listed items. The top's own drop check reads the lane pins at 0.38% on
both rails and fails on one ring pin channel's cells::

    ir_drop: VDD worst cell: 2.74% (0.6808 V) at rebuffer18301 (210.519, 478.170)
    ir_drop: VDD worst lane pin: 0.38% (0.6973 V) at u_lane0 VDD pin 7
    ir_drop: VSS worst cell: 2.69% (0.0189 V) at rebuffer54817 (210.330, 478.440)

That channel's rows reach the M5 straps, which stand on a 10.8 um pitch,
through one via column per net. The miss is listed in ``signoff/pending``;
mending it needs a new layout, which was not run. The surviving mutants are
``u_seq.err_clear_q``'s reset bit 15, which acts only while ``ERR`` is still
0, and the inverted condition of the ring slot update, which moves rows 1 to
255 of every plane to the next slot for both reads and writes. Neither can be
seen at the ports.
