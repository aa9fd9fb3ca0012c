signoff-top-r2
==============

Whole sign-off of the top on route-r9, stopped twice before its end.

The first start failed LVS seven minutes in::

    FAIL  lvs          1 of 3 items passed, 408 s
            fail gds/cells: 1 cells differ between the GDS and the database:
            swi_lane is not drawn as in its library

route-r9's top had been laid out in a scratch folder, but its scripts named
the lane's views and layout under ``build/`` by a fixed path. The top's GDS had
merged the lane's GDS from ``build/`` while that folder still held an older
lane. The top's GDS was merged again from the right lane and the run started
again. The scripts now find the lane under the build folder that make names
(commit 07b165e).

The second start was stopped after a rebuild of the committed files in CI
missed setup at SS by 7.5 ps (route-r10), which showed that route-r9 could not
be repeated from its commit. Lock, structure, design, equivalence, RTL,
coverage, crossings, bench and gate simulation had passed by then.
