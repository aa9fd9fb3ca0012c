route-r3
========

Both levels from RTL to GDS with both modes timed in every repair, the
shift clock's own feeds balanced, and each corner timed afterwards in a
session of its own, as sign-off times it. Both meet setup and hold at SS, TT
and FF in both modes, route with no overflow and leave no DRC marker.

Shift mode
----------

Timed for the first time in the repairs, the shift mode showed three faults:

* In the lane, the SRX clock mux took its test clock at the end of 300 um of
  unbuffered wire (219 ps), so in shift mode the SRX registers came 180 ps
  after the others. A run of buffers of its own now feeds it.
* At the top, the CFG_CLK registers took the scan clock straight from their
  mux, 400 ps ahead of the trunk. Their feed now runs the trunk's way to the
  middle of the channel and back, so that it scales with the trunk from
  corner to corner, and is delayed to the ungated registers. A delay line of
  small buffers alone had matched at SS and missed by 270 ps at FF.
* Hold at the ports. Each session takes as reference the register nearest
  the mean clock arrival at every corner loaded, so a repair with SS and FF
  loaded and a report with one corner set the port budgets up to 45 ps apart.
  Padding the inputs for it put seven hold buffers on ``chain_in`` paths and
  cost the lane 700 ps of TNS. In shift mode only the scan inputs carry data,
  the others feed data pins of scan flops, which then take their scan inputs,
  so the shift constraints now drop hold from them, as they do from the
  resets.

The shift analysis also showed that ``worst_slack`` and arrivals without a
scene mix the modes, and that parasitics read before the shift scenes exist
do not reach them. The flow now reads the modes first and measures by scene.

Paths and figures
-----------------

The CFG_CLK divider's output passes an inverter and the mux, about 160 ps at
SS, so the divider takes its point at 420 ps instead of the plan's 500 ps to
keep CFG_CLK under 765 ps. Each scan chain now ends on a buffer beside its
last flop, since the divider had driven the scan output's wire itself.

================================ ================= =================
Figure (SS unless named)         swi_lane          rorqual_swi
================================ ================= =================
Setup WNS func, SS               +6.5 ps           +12.1 ps
Hold WNS func, SS / TT / FF      +31.4 / +16.6 /   +16.6 / +16.8 /
                                 +13.7 ps          +15.1 ps
Hold WNS shift, SS / TT / FF     +31.4 / +22.7 /   +16.6 / +16.8 /
                                 +15.2 ps          +15.1 ps
Gcell edges over capacity        0                 0
Router DRC markers               0                 0
Cells, fill and taps aside       21,215            78,051
SLVT share of cells              5.6%              25.3%
Utilization, plan's definition   65.1%             59.3%
CORE_CLK at the registers        261-279 ps        426-636 ps
CFG_CLK                                            687-690 ps
SRX_CLK                          220-233 ps
Clock pin slew at TT, worst      25.8 ps           32.6 ps
================================ ================= =================

The top's CORE_CLK range starts at the CFG_CLK divider (426 ps), which comes
early by design; the lane's includes its pin's driver, 22 ps.

Flat, with every lane's netlist and parasitics under its instance, the
registers of CORE_CLK came within 558 to 636 ps at SS (357 to 405 ps at FF),
the CFG_CLK divider aside, which is 78 ps of skew over all of them:

============== ============ ============== ============== ============
Tap            Tap at SS    Registers, SS  Below the tap  Skew
============== ============ ============== ============== ============
Lanes 0 to 3   325-326 ps   561-586 ps     236-260 ps     23 ps
Lanes 4 to 7   336 ps       569-596 ps     233-260 ps     23 ps
Ungated core   338 ps       558-581 ps     220-243 ps     23 ps
West ring half 357 ps       585-602 ps     228-245 ps     17 ps
East ring half 347 ps       575-588 ps     228-241 ps     13 ps
Gather         409 ps       605-636 ps     196-227 ps     31 ps
CFG_CLK        divider 426  688-690 ps                    2 ps
============== ============ ============== ============== ============

The lane taps match within 11 ps. The taps come at 325 to 409 ps, earlier
than the plan's 400 ps for most, because the lane's own tree takes 260 ps
below its pin, which leaves that much of the 646 ps to the trunk. SRX_CLK
came within 221 to 235 ps in every lane (skew 13 ps), and the worst clock
pin slew was 35 ps at SS.

Open points
-----------

* At the top, shift mode leaves 304 endpoints unconstrained: the lanes'
  sensor pins and the scan pins of their SRX chains. The lanes' timing views
  come from their functional constraints, which time those pins against
  ``srx_clk``; in shift mode the SRX registers take the lane's ``core_clk``,
  which a view of the lane's shift constraints would show.
* The lane's setup margin at SS is small (+6.5 ps) and moved by up to 50 ps
  between runs, with the detailed router's detours in the logic column.
* The top's cells are 2.2 times its plan's own 36,000, most of them repair
  buffers on the 256-bit ring and chain buses.
