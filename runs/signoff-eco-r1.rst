signoff-eco-r1
==============

The first whole sign-off of the ECO's configuration (``signoff/rorqual_swi_eco.toml``)
on eco-r1 (``runs/eco-r1.rst``), with the patched RTL but the release's bench,
since the new tests were still being written. It failed three checks, and
every other check passed, ``frozen`` (129 start cells removed as listed, 35
flops added to the clock tree), ``equiv``, ``rtl``, ``crossings``, ``grid``,
``lvs``, ``placement``, ``macros``, ``electrical`` and ``power`` among them.

::

    FAIL  slack        41 of 42 items passed
            fail hold/func/FF: -0.00205 ns (at least 0),
            u_gather.row_count[28]$_SDFF_PP0_/QN to u_regs.rdata_q[28]$_DFFE_PP_/D;
            2 of 28335 endpoints miss, by 0.0021 ns in all
    ERROR mutants / FAIL gatesim
            run test=regs: read of 020 gave response 00, expected 10

The bench failures were expected: the release's ``regs`` run reads 0x020 as
unmapped. The hold miss was not. The flow's final timing had given the same
path +12.6 ps. Compared step by step, the data arrive within 1.5 ps of each
other in both analyses, while the capture clock at ``u_regs.rdata_q[28]``
comes 13.3 ps later at sign-off: the divider's clock pin, fed by the long
``trunk_divider`` wire, is 12.8 ps later, and every CFG_CLK register follows
it. Release 1.1's read paths held more padding; the netlist update rebuilt
the read select with fewer gates, so 12 read paths of the ECO came closer.

=================================== ============ ============
Hold at FF, u_regs.rdata_q[28]      Flow         Sign-off
=================================== ============ ============
Data arrival                        430.1 ps     428.6 ps
Capture clock at the register       408.7 ps     422.0 ps
Slack                               +12.6 ps     -2.0 ps
=================================== ============ ============

The ECO stage now repairs with 15 ps more hold uncertainty from ``core_clk``
to ``cfg_clk`` in functional mode (``flow/eco_route.tcl``), which pads the 12
read ends with 23 buffers. The flow's worst hold at FF is then +12.3 ps, at
the new ``u_regs.stall_clear`` (CFG_CLK to CFG_CLK), and the read paths into
``u_regs.rdata_q[28]`` and ``[29]`` have +35.6 ps and +31.4 ps at FF on the
flow's extraction of the final layout.

A first try of the uncertainty gave it in ns (0.025) where the session's unit
is the ps, which took the constraints' 10 ps off those paths instead of
adding 15; the final report showed +3.4 ps at ``rdata_q[29]`` and the value
was corrected before the next run, signoff-eco-r2.
