Design review
=============

The plan was reviewed before the RTL by reading it against the requirements
and working concrete cases through it. A second set of cases was raised later
against the same plan. Each row gives the failing case, its severity, the fix
that the specification now carries (or the reason for none), the bench run or
flow run that covers it, and the state of that run. Bench runs are named by
their plusargs (``test=NAME``). A state of "passes" means that the run passes
on the RTL under the sign-off command's bench check, or that the named run
meets the row's figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - ``ROI_LANES`` goes from 0x0F to 0xFF in mid-stream. Lanes 4 to 7 keep
       power-up counts and the east ring columns were overwritten while the
       lanes were out, so their counts carry a fixed offset for good.
     - high
     - Every change of ``ROI_LANES`` or ``CTRL.RUN`` is taken at a plane start
       (or at once while idle or aligning) and restarts the windows of every
       lane.
     - ``test=roi``
     - passes
   * - F2
     - TREADY low for 150 ns at the peak; every FIFO fills at the same row and
       rows 10 to 45 are lost. Rows 46 to 255 are stepped as rows 10 to 219
       and the slot keeps stale rows, with no error.
     - high
     - The SRX side numbers rows from each plane start. An overflow, an early
       plane start or a 257th row marks the plane bad, raises a sticky error,
       and the next accepted start carries the lost flag, which restarts the
       windows.
     - ``test=stall``, ``test=length``
     - passes
   * - F3
     - ``srx_rst_n`` alone at the peak with write pointer 9, read pointer 6 and
       two steps in flight: the asynchronous pointer clear flips three Gray
       bits at once, the credit becomes 10 and steps pop an empty FIFO.
     - high
     - Both sides see an asynchronously asserted, synchronized flush flag
       before any pointer moves. The core side reports a write count of 0 and
       the sequencer holds its popped count at 0 and realigns. Output rows in
       flight leave with their completion flags cleared.
     - ``test=rst_srx``, ``test=rst_all``
     - passes
   * - F4
     - The CFG_CLK divider clocked at a leaf (646 ps) puts CFG_CLK at 775 ps at
       best, against 765 ps.
     - high
     - The divider's clock pin takes an early trunk point (about 500 ps), and
       the CFG_CLK tree is balanced to at most 765 ps. Paths from
       ``core_clk`` to ``cfg_clk`` registers get hold padding at FF.
     - insertion and trunk-table scripts after clock tree synthesis; hold at FF
       in sign-off
     - passes: CFG_CLK 698 to 700 ps at SS, divider point 431 ps
       (route-r10); hold at FF in signoff-top-r3
   * - F5
     - With the plain output order, rows 255 and 0 send on consecutive steps
       once every 16 planes. The second waits 14 cycles for a row buffer, which
       gives 2.0034 cycles per step.
     - medium
     - Rows leave in the order ``f(q)`` = 0, 2, ..., 14, 15, 13, ..., 1, so
       output steps are at least 14 steps apart.
     - ``row_step_cycles_x100`` in ``test=workload`` over 19 planes
     - passes (200)
   * - F6
     - With a 16-row FIFO, a steady lane-to-lane skew of 12 rows overflows the
       leading lane every plane.
     - medium
     - 32-row FIFOs. The specification states 16 rows of skew and 40 ns of
       TREADY stall at the peak; beyond them the loss is flagged, and the
       windows restart at the first plane start that every active lane holds
       once the lead or stall is back within its figure.
     - ``test=skew``, ``test=stall``
     - passes
   * - F7
     - A gate near the root sees the clock 85 to 110 ps after the root while its
       enable flop is a leaf at 646 ps: the enable misses setup by 50 to 75 ps.
     - medium
     - Every gate sits after the trunk's balancing delay (tap latency about
       400 ps, at least 300 ps), with its enable flop beside it.
     - trunk table with each gate's enable slack in both modes at SS and FF
     - passes: taps 319 to 392 ps at SS, enable setup slack at least 281 ps
       (route-r10)
   * - F8
     - ``cfg_rst_n`` stopping the divider cuts a CFG_CLK pulse to 350 ps, and
       ``RUN`` and ``ROI_LANES`` clear at an arbitrary instant.
     - medium
     - The divider is cleared only by the core reset, synchronously on
       CORE_CLK. ``cfg_rst_n`` never stops it. Control registers reset
       synchronously, and the core takes ``RUN`` and ``ROI_LANES`` only under
       the control change rules.
     - ``test=rst_cfg``, ``test=rst_core``, four-state reset simulation
     - passes
   * - F9
     - At 600 x 700 um the top reaches only 50% utilization, and a 62% outline
       leaves under the notch a strip too low for one ring macro row.
     - medium
     - The outline is derived from the first synthesis at 62%, with a macro
       row under the notch over lanes 3 to 7.
     - floorplan check at the first placement, global-route overflow at the
       macro pin channels
     - miss: 58.2% routed (route-r10), listed in ``signoff/pending``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - A TREADY stall fills every FIFO with rows 234 to 255 of plane ``p`` and
       rows 0 to 9 of ``p+1``; row 10 of ``p+1`` is lost. Restarting at the
       first common start (``p+1``) leaves rows 10 to 255 with old counts,
       sent later as complete.
     - high
     - The lost flag travels in the FIFO with the next accepted plane start,
       and the windows restart when that entry is stepped (at ``p+2``).
     - ``test=stall``
     - passes
   * - C2
     - Lane 0 leads by 10 rows and ``srx_rst_n`` ends between its start of
       ``p`` and the others'. Lanes 1 to 7 overflow while waiting, and lane
       0's ``p+1`` is paired with the others' ``p``, one plane later each
       time.
     - high
     - In ``ALIGN`` a lane whose head is a plane start but whose FIFO is full
       has that start dropped, so it realigns on its next plane.
     - ``test=skew``
     - passes
   * - C3
     - A restart after a plane with ``q`` = 8 sends row 255 and then row 0 on
       the next step. Row 0's capture replaces the eastern lanes' chain
       before row 255 has left.
     - high
     - An output step issues only when the previous one is at least 13 steps
       old, so the chain has shifted out.
     - ``test=roi``
     - passes
   * - C4
     - Lanes 4 to 7 go silent with ``ROI_LANES`` = 0xFF. A write of 0x0F or
       ``RUN`` = 0 waits for a plane start that never comes; ``ROI_LANES`` =
       0 leaves no lane to supply one.
     - high
     - A pending change is taken at once while the sequencer is idle or
       aligning, and after 4096 cycles of waiting for a row in ``RUN``.
     - ``test=silent``
     - passes
   * - C5
     - ``core_rst_n`` alone: the synchronizer's asynchronous assertion reaches
       the divider's clear and can make its flop metastable, giving a short
       or late CFG_CLK pulse.
     - medium
     - The divider clear passes two more CORE_CLK flops with no asynchronous
       input, and the minimum reset length covers them.
     - ``test=rst_core`` (CFG_CLK pulse widths)
     - passes

Found in the design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - The sequencer must know whether the next row of every lane is a plane
       start before it issues. Asking the lane after each pop takes a round
       trip of about 8 cycles, and pausing at each plane start for it gives
       about 2.03 cycles per step with a backlog, over the limit of 2.
     - medium
     - Each lane reports its read pointer and the start and lost flags of the
       four entries at it every cycle. The sequencer picks the entry from its
       own popped count, so no round trip is needed.
     - ``test=workload`` (``row_step_cycles_x100``)
     - passes (200)
   * - D2
     - A step issued just before a flush pops a FIFO that the flush has
       emptied, so an output row in flight can carry a wrong bit while marked
       complete.
     - medium
     - Output steps issued in the 8 cycles before a flush is seen leave with
       their completion flags cleared.
     - ``test=rst_srx``
     - passes
   * - D3
     - A lane clock that stops low after a row: the row was written into the
       FIFO, and its overflow, length and parity events raised, only at a
       later rising edge, so the last row before the stop was not stepped
       (``STEP_COUNT`` 2303 of 2304 after nine planes), and a sensor reset
       while stopped lost it.
     - high
     - The row is written, its write pointer moved and its events toggled at
       the falling edge that ends it, with the falling half taken from the
       pins.
     - ``test=stop_row``, ``test=stop_row_srx``
     - passes
   * - D4
     - A core reset while the lane clocks are stopped reset the core side
       alone: the sensor side kept its write pointer and error toggles, so
       the next plane was lost with no error bit after 150 or 200 rows since
       the last flush, and ``PARITY_COUNT`` and ``ERR`` showed events from
       before the reset.
     - high
     - The core-side flush of each lane follows the sensor side's reset,
       whichever reset causes it, and ends two core cycles after the sensor
       side has left its reset at its own edges; error pulses stay masked
       for one more cycle.
     - ``test=rst_core_stopped``, ``test=rst_core_events``
     - passes

Outline review
--------------

The third top outline and the lane outline at 64% (``doc/plan.rst``, Outline)
were reviewed against the requirements before they were laid out. The first
draft of the outline had 2.11 um lane channels, 17.28 um pin channels and a
21.6 um trunk channel. The rows below answer that draft, and the last two
come from its first layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1
     - With ``ROI_LANES`` = 0x80, the gates of lanes 0 to 6 close. If each
       lane's output chain stage ran on its lane's gated clock, lane 7's
       counts could not cross lanes 6 to 0 to the receive flops.
     - high
     - None needed: the chain stage runs on the ungated clock with a fine gate
       of its own, which opens while a row is in the chain.
     - ``test=roi``
     - passes
   * - O2
     - The farthest sink (lane 7's band) is about 850 um of clock path from the
       mid-west root, so the tree is at least 570 ps long, and an output
       register 120 ps earlier leaves 449 + 50 + 330 + 22 = 851 ps for the
       AXI4-Stream output against 740.7 ps.
     - high
     - None needed: the port budgets count from the register nearest the
       clock's mean arrival, as the constraints state, not from the pin.
     - sign-off slack and port checks
     - see the runs
   * - O3
     - Insertion to lane 7 is 569 to 738 ps by the wire estimate, against
       646 ps.
     - medium
     - The trunk runs on M6 and M7 with buffers placed by the flow, and the
       clock tree check measures every sink at SS.
     - ``checks/clock_tree.py``
     - see the runs
   * - O4
     - The output chain crosses a 2.11 um channel between lanes, so its hold
       at FF rests on the lanes' own port budgets, with no room for hold
       buffers in the channel.
     - medium
     - The lanes' chain ports keep their half-period budgets, and the channel
       is 4.27 um in the outline as laid out.
     - flat timing at FF, sign-off hold
     - see the runs
   * - O5
     - Four facing pairs of 2 x 33.25 + 17.28 um are 335.12 um only if back to
       back pairs abut without a halo.
     - medium
     - Back to back pairs abut, since those edges carry no pins. The plan says
       so.
     - floorplan check
     - passes
   * - O6
     - The lane starts at 64.05% and the top at 62.16%, slightly over the
       targets.
     - low
     - None: a start at or just over the target is taken as met, and the die
       stays within its limit.
     - ``checks/layout_figures.py``
     - passes (lane)
   * - O7
     - The row under the notch spans lanes 2 to 7, not 3 to 7, and the notch
       keep-out is not stated.
     - low
     - The plan gives the span and the keep-out on every layer.
     - floorplan check
     - passes
   * - O8
     - The 18.24 um channel between the row under the notch and the lowest row
       west of it overflowed 7,239 gcell edges at global route.
     - high
     - A 29 um row channel, with the notch at 41% of the height.
     - global route of route-r12
     - passes (0 overflow)
   * - O9
     - With 18.36 um pin channels the rows filled, and the SRAMs' leaf clock
       buffers landed 260 um from their pins (335 ps clock slew).
     - high
     - Pin channels of 19.44 um, as in the second outline.
     - clock pin slew in the flow's tree summary
     - passes

Power grid review
-----------------

The top's power grid (``doc/plan.rst``, Power grid) was reviewed against the
requirements, the grid script and the lane's abstract after its first layout
(route-r13). The rows below are the faults that the review could show.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - A lane pin's feed, 2.2 ohm in series at 5.14 mA, gives 11.4 mV
       (1.63%), over the 1.5% that the first budget gave the feed into a lane.
       With the parallel paths it is 2.0 ohm and 10.5 mV (1.50%), with no
       margin.
     - medium
     - The budget counts from the block's M7 pins, which the analyses hold
       ideal, so the feed into a lane may take the top's 2%, with 1.5% as the
       aim. The plan states both estimates.
     - sign-off ``ir`` and ``make check-ir`` (lumped feed)
     - passes (1.15% and 1.00% in signoff-top-r6, 1.02% lumped)
   * - P2
     - The specification lists the drop among the SS targets (0.63 V), while
       both analyses run at TT (0.7 V). At a fixed power the drop in percent
       rises by 23% at 0.63 V.
     - medium
     - The plan states the basis. The workload's power is nearly all
       dynamic, so its current falls with the supply and its drop in percent
       stays the same; only fixed SRAM powers draw 11% more current.
     - plan, Power grid
     - stated
   * - P3
     - The plan's current table loads the SRAMs at the sign-off's 3.8 mW,
       not at the specified 3.0, 1.8 and 1.2 mW, and does not say what
       "active" means.
     - low
     - The plan says which analysis uses which figure. The project's check
       loads every SRAM as active at the specified powers.
     - ``make check-ir``
     - passes
   * - P4
     - Above the lanes' north and south edges the top's 5.4 um M5 straps lie
       over or beside 28 of each lane's M5 signal pins, so those pins cannot
       leave on M5.
     - high
     - None in the grid: the router reaches those pins from M6. The plan
       states it.
     - detailed route of route-r13 and route-r15 (0 markers); sign-off
       ``routing``, ``drc`` and ``lvs``
     - passes (route-r17, signoff-top-r6)
   * - P5
     - At a pin channel's edge the rails stop at the macros, so a row's end
       can lie up to 4.6 um from an M5 strap, about 12 mV at the worst row's
       load of route-r12, over the 1.5% aim.
     - medium
     - The plan states it. The drop check reads every cell of the layout.
     - ``make check-ir`` (top cells)
     - passes (1.38% on route-r17)
   * - P6
     - An M7 pair on 5.4 um takes 27% of the M7 tracks with its spacing, not
       20%.
     - low
     - The plan gives 27%.
     - global and detailed route of route-r13
     - passes (0 overflow, 0 markers)
   * - P7
     - Neither analysis loads a lane pin between two M6 pairs: the top feeds
       a lane at the crossings or at the pins' middles, and the lane's own
       analysis holds its pins ideal. For an even load that stretch adds about
       1 mV (0.14%).
     - low
     - The budget carries it as an estimate.
     - plan, Power grid
     - estimate
   * - P8
     - The chip's feed into the M7 pins has no stated pitch. An M7 pin
       carries about 7.3 mA over 689 um.
     - low
     - The integration notes ask the chip to join every M7 pin at least every
       60 um of its length.
     - integration notes
     - stated

Stall counter ECO review
------------------------

The change's plan (``doc/plan.rst``, Stall counter ECO) and the register's
specification (``doc/interface.rst``, Registers) were reviewed against the
requirements before the patch was written, by working cases through them.
The rows below are the faults that the review could show, with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Copying the new netlist's cones of the 32 ``rdata_q`` bits would drop
       release 1.1's hold padding and sizing on the read paths of every
       core-domain register, and the budget counts neither the padding again
       nor the cells removed.
     - high
     - The router's netlist update keeps every start cell that still serves,
       the padding at the ``rdata_q`` inputs among them, and removes only the
       select and decode cells that the new netlist no longer uses (129). Hold
       is repaired to 10 ps in the flow at every end that misses it, and the
       stage lists every cell added and removed.
     - ECO stage (``eco.changes.rpt``); sign-off ``slack`` at FF
     - passes (hold +8.7 ps, signoff-eco-r3)
   * - S2
     - The new gate load on ``m_axis_tready`` may land on the root of its
       buffer tree, which the release's worst path (+13.1 ps) shares, and
       ``m_axis_tready`` to ``stall_q`` is a new hold end.
     - medium
     - Synthesis merged the stall gate into an existing gate on the port, so
       the port net takes no new load. The budget holds the path at +10 ps at
       sign-off. The new end is repaired to 10 ps of hold in the flow.
     - ECO stage timing; sign-off ``slack``
     - passes (+13.5 ps, signoff-eco-r3)
   * - S3
     - A four-bit word index maps 16 words where 9 exist. Depending on the
       decode, 0x024 to 0x03C return OKAY, 0x020 returns SLVERR, or 0x420
       clears the count.
     - medium
     - The specification states the decode: 0x000 to 0x020 with address
       bits [11:6] at 0, every other address SLVERR.
     - bench ``stall_regs``
     - passes (signoff-eco-r3)
   * - S4
     - The bench cannot reach saturation (3.2 s of stall), so the
       saturation branch stays uncovered and a wrapping mutant survives.
     - medium
     - A formal proof on ``swi_stall_count`` shows that the count never
       wraps and stays at 0xFFFFFFFF until a clear. A deposit into the
       register is not used, because the bench also runs on the netlists,
       which have no such name. The uncovered branch is listed.
     - ``make eco-proof``
     - proved; branch listed
   * - S5
     - Off the chains, the new flops' faults are reached only by register
       reads, which cannot see the upper count bits, and the release's scan
       patterns must be simulated again anyway.
     - medium
     - The new flops are scan flops in chains 32 and 39, each run inserted
       after the chain's register nearest to it. This also takes their data
       paths out of shift-mode hold.
     - ``make checks-eco`` (scan shift)
     - passes (eco-r2)
   * - S6
     - The clock tree changes where new sinks join leaf nets, and the budget
       held only the region skew, not the insertion limit, the skew over all
       CORE_CLK sinks, the clock slew, the trunk table or the gate enable
       slack.
     - medium
     - The plan says the leaves change, at most eight new sinks a leaf. The
       ECO's clock figures and trunk table are measured again.
     - ``make checks-eco`` (clock tree); final report
     - passes (eco-r2)
   * - S7
     - The rule that gives each end release 1.1's gap between the flow's and
       the sign-off's slack does not hold for ends whose paths are new, and
       no hold margin was given.
     - medium
     - New and changed paths are repaired to 15 ps of setup, over the
       largest gap of 8.8 ps, and to 10 ps of hold. The ECO's sign-off run
       decides on its own extraction.
     - ECO stage; sign-off ``slack``
     - passes (signoff-eco-r3)
   * - S8
     - The plan named no sign-off configuration with a [frozen] table and
       goals, no equivalence of the edited layout with the patched RTL, and
       no CI for the ECO.
     - medium
     - ``signoff/rorqual_swi_eco.toml``, ``make checks-eco`` (equivalence)
       and ``make ci`` cover them.
     - sign-off ``frozen``, ``equiv``, ``rtl``; CI
     - passes (signoff-eco-r3, CI)
   * - S9
     - No reset test was planned. A core reset in the CFG_CLK cycle of a
       clearing write leaves the clear pending while CFG_CLK is stopped.
     - medium
     - The specification states the case. The bench resets each domain
       alone in mid-traffic with stalls and accesses the register in the
       first cycle after.
     - bench ``stall_rst_core``, ``stall_rst_cfg``, ``stall_rst_srx``
     - passes (signoff-eco-r3)
   * - S10
     - The text promised counts while the gather's gate is closed, which
       cannot happen, gave the TLAST case twice, and the release twice. A
       write with only ``wstrb[2]`` or ``wstrb[3]`` clears nothing.
     - low
     - Text mended. The write rule stays that of ``PARITY_COUNT``, with the
       reason given.
     - specification
     - done

Spare cells review
------------------

The plan's Spare cells section was reviewed against the requirements and
the interface specification alone, before the first layout with spares.
The rows below are the faults found, with what was done. The plan text that
the rows refer to is the reviewed draft; the section now carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - The 40 um spacing had no bound: a group at the centre of a tile's logic
       could sit 25 um off the tile centre or land on a macro, and cells
       added after the spares (repair, hold and clock buffers) have no group.
     - high
     - Tiles of 20 um, each group at the logic cell nearest the tile's
       centre. The distance is measured on the final layout from every
       logic cell, the buffers added later included.
     - ``checks/spares.py`` on the final layout
     - open: gates within 31.8 um, one register 40.4 um from its spare flop (route-r23)
   * - P2
     - The count was not tied to reach: with 25 um tiles only about five
       groups lie within 40 um of a fix.
     - high
     - 20 um tiles put about 8 groups within a 40 um diamond where the logic
       is dense; the count is derived from that.
     - plan; spare table
     - done
   * - P3
     - The mix had no margin: 8 NAND2 and 8 flops against a need of 8, and
       reset gating of 8 flops needs 8 NOR2.
     - medium
     - Two NAND2 and two NOR2 a group. The 8-bit counter case is stated as
       the largest of its kind.
     - plan; spare table
     - done
   * - P4
     - The lane's outline cannot grow, and the section gave no area.
     - medium
     - The spares are placed after the outline is set from the synthesized
       netlist, so they take room inside it. Their share of cell area is
       reported beside the starting utilization.
     - ``check-floorplan``; layout figures
     - done (route-r23: 2.5% and 6.1% of cell area)
   * - P5
     - The lane's ``core`` region has three trees; a spare flop on the
       chain's gate cannot replace a register clocked every cycle, and
       mixing trees in a chain could need lockups.
     - medium
     - The three trees already share the core chains without lockups. A
       spare flop takes the tree of most registers in its tile, and a fix
       that needs another tree moves its clock pin to that tree's leaf net,
       which is a metal change.
     - scan shift check; flat shift timing
     - passes (route-r23)
   * - P6
     - Small regions (SRX, CFG, gather) have fewer than 8 tiles, and only
       groups were topped up.
     - high
     - Flops are topped up to 8 in each region as well.
     - spare table; ``checks/spares.py``
     - passes (route-r23)
   * - P7
     - Spares placed before the tree change the frozen scripts that release
       1.2's ECO stands on.
     - note
     - Release 1.3 is a new layout of both levels with the register in the
       RTL; release 1.2's ECO stays at its own commit.
     - README
     - done
   * - P8
     - The rule that assigns a gate to a region is undefined for scan-enable
       and reset buffer trees and for logic driven by SRAMs.
     - medium
     - Gate spacing is measured from every logic cell of the level, with no
       region; flop spacing from the region's registers.
     - ``checks/spares.py``
     - done
   * - P9
     - Spare flops without dont_touch can be resized or moved by later
       repair.
     - low
     - Kept free: hold repair must be able to buffer their scan inputs, and
       a held flop refuses new connections. A resized spare flop still
       serves.
     - spare table
     - done
   * - P10
     - The project's equivalence check may see the spare flops as unmatched.
     - medium
     - The check runs on the final netlists with the spares in.
     - ``check-equiv``
     - passes (route-r23)
   * - P11
     - One ``TIELO`` drives 22 gate inputs.
     - low
     - 22 inputs load the tie cell with about 12 fF, which its Liberty
       limits allow; the sign-off's capacitance and fanout checks judge it.
     - sign-off ``electrical``
     - passes at the lane (signoff-lane-r11)
   * - P12
     - ``m_axis_tvalid`` falls as ``core_rst_n`` is asserted, which a spare
       register with gated D cannot rebuild.
     - low
     - Stated in the plan: such a fix cannot be made from spares.
     - plan
     - done
   * - P13
     - The SRX capture takes half its columns at the falling edge, and every
       spare flop was rising-edge.
     - medium
     - A falling-edge ``SDFLx1`` stands beside each spare flop of the SRX
       region.
     - spare table
     - passes (route-r23, 16 a lane)
   * - P14
     - The share of added sinks was not supported by a figure.
     - low
     - Skew, insertion and the trunk table are measured with the spares.
     - ``check-clock-tree``
     - passes (route-r23)
   * - P15
     - The check must fail on a bad table and on a missing one, and the
       lane's table must map onto the eight lane instances.
     - medium
     - The check fails on a missing or empty layout or table and is seen to
       fail with one region's spares removed. The lane is checked on its own
       layout, which every instance copies.
     - ``checks/spares_test.py``
     - passes (route-r23)
   * - P16
     - No figure backs the claim that the router closes the new wires; the
       lane routes on M1 to M5 only.
     - note
     - Left as stated; a trial fix is not part of this release.
     - none
     - open
   * - P17
     - Each spare flop inverts and lengthens its chain.
     - note
     - The chain table gives the order and inversions with the spares, and
       the scan shift check reads it.
     - scan shift check
     - passes (route-r23)
   * - P18
     - All spares are RVT; a metal fix cannot change the flavor.
     - note
     - Stated in the plan.
     - plan
     - done
   * - P19
     - Groups dropped in after global placement raise density where it is
       highest.
     - note
     - Legalization and routing are judged on the run with spares.
     - global route overflow; DRC
     - passes (route-r23: no overflow, no marker)
   * - P20
     - Spare flops on free-running trees draw clock power.
     - note
     - Counted in the sign-off's power and drop.
     - sign-off ``power``, ``ir``
     - done (signoff-top-r8)
   * - P21
     - A spare flop's tied D pin could show as an unconstrained endpoint.
     - medium
     - The flow's report counts unconstrained endpoints in both modes and
       the layout check fails on any.
     - ``check-layout``
     - passes (route-r23)
   * - P22
     - Spare gates serve every region but carry a region in their names.
     - note
     - Kept: the name gives the region whose fix the group was counted for.
     - spare table
     - done
   * - P23
     - A CFG_CLK spare flop inside chain 39 drives the scan input of a CFG_CLK
       register. The sign-off's equivalence left the next state of 7 of the
       8 such spares undecided (signoff-top-r9); on an edited copy of the
       layout, a spare whose output reaches only ``scan_out`` was proved.
     - medium
     - The chain planner ends the CFG_CLK group, the last on chain 39, with
       the region's spare flops.
     - sign-off ``equiv``; scan shift check
     - passes (signoff-top-r11: ``equiv`` 6 of 6, every register proved)
   * - P24
     - Legalization and repair moved a core register of the top 40.4 um
       from its nearest spare flop (route-r23): global placement leaves
       cells on macro halos, and legalization moved registers by up to
       38 um and spare flops by up to 32 um.
     - medium
     - The spares are measured on a trial legalization, and a register more
       than 31 um from a spare flop of its region gets one of its own. The
       31 um leaves 8.4 um for the most that a register and a spare flop
       moved from there to the routed layout.
     - ``check-spares``
     - passes (route-r24: 30.1 um at most on the trial legalization, no flop
       added; ``check-spares`` passes)
