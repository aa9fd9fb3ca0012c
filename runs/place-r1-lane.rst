place-r1-lane
=============

The first placement of the lane at full size: 15,146 synthesized cells, six
counter macros, 5,064 flops swapped to scan flops. The stage ran timing-driven
global placement, electrical repair and legalization, without setup repair.

Result
------

The placement missed the target of -37 ps by 8 ps. The worst path ran from a
leaving-bit flop through the 5-bit window-16 update of one pixel
(``count16 + new - leave16``) to the update flop:

.. code-block:: text

   u_step.leave16[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     100.5  100.5
   rebuffer1913/Y (INVx1_ASAP7_75t_R)                     109.1  209.7
   rebuffer1914/Y (INVx2_ASAP7_75t_R)                     100.9  310.6
   _24902_/CON (FAx1_ASAP7_75t_R)                         117.3  427.8
   ...
   _24910_/SN (FAx1_ASAP7_75t_R)                           73.6  712.5
   u_step.update_word[515]$_DFF_P_/D                              -44.7 slack

Two slow inverters carry the leaving bit from its input flop, which sits by
the north pins, down to the update flops by the macros. The second failing
endpoint was ``ring_new[5]``, whose flop also drives ``new_bits`` across the
column.

Fix
---

A setup repair at SS (``repair_timing -setup``) and a second legalization
were added to the placement stage. They resize and rebuffer these paths
without changing the floorplan.

========================= ============ ============
Figure                    place-r1     place-r2
========================= ============ ============
Setup WNS at SS           -44.7 ps     +47.8 ps
Setup TNS                 -65.1 ps     0
Worst hold (ideal clocks) -7.7 ps      -7.7 ps
========================= ============ ============

Cell area and utilization were not recorded for this run.
