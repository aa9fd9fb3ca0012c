grt-r11
=======

The third top outline (``doc/plan.rst``, Outline), with the lane at 64% at
the start (60.53 x 296.19 um, route of the lane clean with 0 overflow and
0 markers), taken to global route four times. Each attempt changed only what
the one before it showed.

================ ================================= ==========================================
Attempt          Outline                           Result
================ ================================= ==========================================
a                lane channels 2.11 um, pin        placement stopped: no free site for the
                 channels 17.28 um, trunk channel  clock root at the mid-west pin, where the
                 21.6 um, notch 40% of the height  row buffers stood, and the pin channels'
                                                   rows (12.96 um) were too short for taps
b                lane channels 2.97 um, pin        7,239 gcell edges over capacity, all at
                 channels 18.36 um, trunk channel  y 400 to 440 um, the 18.24 um channel
                 17.28 um, row buffers east of     between the row under the notch and the
                 the west channel                  lowest row west of it; setup -525 ps
c                as b, with a 29 um row channel    14 edges at the first global route, but
                 and the notch at 41%              the SRAMs' leaf clock buffers stood up to
                                                   260 um from their pins (clock slew 335 ps),
                                                   hold buffers went onto setup paths, and
                                                   repair ended at -688 ps with 6,967 edges
d                as c, with 19.44 um pin channels  0 edges, clock slew at most 37.6 ps,
                 and 4.27 um lane channels         setup -14.1 ps after repair on global
                                                   routes
================ ================================= ==========================================

Lines from the congestion report of attempt b::

    violation type: Horizontal congestion
    comment: capacity:9 usage:30 congestion:21
    bbox = (288.9900, 426.3600) - (289.5600, 426.9300) on Layer -

and from the tree of attempt c::

    net clknet_leaf_5__19232_ driver clkbuf_leaf_5__19232_ (BUFx24) at 227.5 429.7
    load u_ring_west.gen_slot[5].u_ram.u_macro clk at 223.5 688.5

The 18.24 um channel carries the east half's rows and the traffic between the
west end of the band and the east, over macros that leave only M6 for
horizontal wires, so it was widened to the 29 um that the second outline had.
Pin channels of 18.36 um keep rows of 14.04 um, enough for taps but not for
the capture flops and leaf buffers together, so they went back to 19.44 um.

The worst paths of attempt d were the AXI4-Stream ready into the gather's
output registers::

    m_axis_tready -> u_gather.out_data[7]    -14.1 ps
    m_axis_tready -> u_gather.out_data[15]   -12.1 ps

TREADY enables all 256 output data registers, and its pin stood at the top of
the 105 um run of stream pins. It now enters in the middle of the data pins
(route-r12).

In ``runs/runs.csv`` the attempts are rows grt-r11a to grt-r11d. Attempts b
and c ran with settings that were not committed on their own, between 68c32be
and 5fe579a, which holds those of attempt d. Their start utilization is the
floorplan's estimate, since their databases were not kept, and their hold
figure is the worst after repair on global routes.
