route-r1
========

The first runs of the lane past placement: scan chains stitched, clock trees
from the gates at the pin, global and detailed routing. They decided the
width of the logic column and the gap between stacked counter macros.

Logic column
------------

With the column at 20 um, which the 64% target gives, global routing left
overflow on 394 gcell edges. Almost all were horizontal edges of capacity 0
just inside the macro columns (x from 10 to 17 um and 37 to 40 um): nets of
the column, such as the update word's path down to the output chain, had
gone over the macros on M5 for want of vertical tracks in the column, and
paid for it at the macros' edges, where M1 to M4 are blocked.

.. code-block:: text

   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can
   fill, up to 154% near (36.5, 189.2) um. With 17517 tracks over 115% and
   398 gcell edges short of free tracks ...

The column carries the 768 bits of the update word from the step flops to the
chain in the south band, besides the counter words at each macro, on about
970 vertical tracks of M3 and M5 at 20 um. At 26 um the band is held at its
density limit of 60%, the core becomes 59.45 x 305.91 um, and the
utilization falls from 64% to 61.8%. Global routing then left one gcell
edge over capacity, and none once the clock taps had settled.

Stacked macros
--------------

Detailed routing then ended with four markers, all M4 spacing at the lowest
pin (``rd_out[0]``) of the three macros that stand on another one, whose
obstruction reaches to the common edge:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_05199_ inst:gen_ram\[0\].u_ram.u_macro
           bbox = (17.2360, 131.5200) - (17.2600, 131.5680) on Layer M4

A gap of 0.96 um (20 M4 tracks) between stacked macros cleared all four, and
the same gap went into the top's stacked rows of ring macros.

=================================== ============= =============
Figure                              20 um column  26 um, gap
=================================== ============= =============
Gcell edges over capacity           394           1
Router DRC markers                  not routed    4, then 0
Utilization                         64.0%         61.8%
Setup WNS, extracted, SS            not reached   +30.2 ps
Worst hold, extracted               not reached   +3.6 ps
=================================== ============= =============

The global-route estimate of the column's long nets came out up to 90 ps
apart from extraction in either direction in the runs that followed, because
the detailed router takes longer ways there: -53.7 ps on global routes
against +30.2 ps extracted in this run. The flow therefore repairs with 40 ps
more setup margin on global routes, and again on extracted wires after
detailed routing.
