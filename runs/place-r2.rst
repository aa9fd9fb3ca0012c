place-r2
========

Both levels at full size, placed with timing-driven global placement,
electrical repair, setup repair at SS and legalization, and timed with the
functional constraints (derates of 5%, 10% on the SRAM macros, and the
specification's uncertainties) on ideal clocks. Both meet the target of
-37 ps.

Results
-------

==================================== ================ ================
Figure                               swi_lane         rorqual_swi
==================================== ================ ================
Synthesized cells (plan)             15,146 (27,000)  25,803 (36,000)
SLVT share after synthesis           2.5%             1.8%
Placed cells, taps included          20,509           81,763
Setup WNS after electrical repair    -44.7 ps         -464.6 ps
Setup WNS placed                     +47.8 ps         +12.0 ps
Setup TNS placed                     0                0
Worst hold (ideal clocks)            -7.7 ps          +48.3 ps
Cell area                            3,104 um2        9,296 um2
Utilization, plan's definition       65.6%            56.0%
Floorplan check                      16 passed        23 passed
==================================== ================ ================

The top's repair added about 36,000 buffers on the 256-bit ring and chain
buses between the lanes, the ring rows and the gather. Its SLVT share rose
to 26% of the placed cells, under the limit of 28% but with little to spare.

Worst paths and their RTL
-------------------------

In the lane the worst path is the FIFO's head read, from the one-hot read
select through the 32-entry AND-OR of each bit to ``head_row`` at E+3. The
select flops drive 66 bits each across the south band into the logic column:

.. code-block:: text

   u_fifo.read_select[13]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)   76.4   76.4
   rebuffer849/Y, rebuffer850/Y, rebuffer851/Y               162.6  239.0
   _18467_/Y (OA332x1) ... _18477_/Y (AND4x1)                293.8  532.8
   _18478_/Y (OAI22x1_ASAP7_75t_L)                             39.4  632.6
   u_step.head_row[49]$_DFFE_PP_/D                                   +47.8 slack

At the top the worst path is in the sequencer, from the rows-popped count
through the subtraction from the reported write count and the compare to the
per-lane start and full flags, in one cycle:

.. code-block:: text

   u_seq.popped[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)       70.7   70.7
   _40320_/CON ... _54561_/SN (FAx1, three carries)           381.8  452.5
   _54567_/Y (OR5x1) ... _54572_/Y (NOR2x1)                   153.4  605.9
   u_seq.lane_start[1]$_SDFF_PP0_/D                                  +12.0 slack

Both margins are at placement with estimated wires and ideal clocks. The
clock tree, the router's detours and the hold padding of the SRAM inputs will
take part of them. If either closes, the paths above are where the RTL would
have to give: a registered difference ``rpt_rows - popped`` per lane in the
sequencer, and a head register that is loaded one cycle ahead from the
entry after the read pointer in the FIFO.

Open points
-----------

* Routing overflow and DRC markers come with routing, which these runs do not
  reach, so ``runs.csv`` leaves them empty.

* The top's margin rests on estimating long nets on M4 to M7; global routing
  must put them there.
* Hold is not repaired at placement, and the FF corner is not timed yet.
* Scan chains are not stitched; the scan inputs of 5,064 lane flops and
  7,755 top flops are open.
