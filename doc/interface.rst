Rorqual-SWI interface
=====================

This page gives what is seen at the ports and registers of ``rorqual_swi`` and
at the boundary of the ``swi_lane`` partition, fully enough to write a
testbench from. Bit numbers count from 0. Times are at the ports.

Top-level ports
---------------

Sensor lanes
~~~~~~~~~~~~

Each lane ``N`` (0 to 7, west to east on the south edge) has 35 pins.

=================== ===== ==============================================================
Port                Dir   Description
=================== ===== ==============================================================
``srxN_clk``        in    forwarded clock, 512 MHz; one row per cycle
``srxN_data[31:0]`` in    columns ``64N+c``; rising edge: c = 0 to 31, falling edge:
                          c = 32 to 63 (bit i is column ``64N+i`` or ``64N+32+i``)
``srxN_ctl[1:0]``   in    rising edge: bit 0 row valid, bit 1 plane start;
                          falling edge: bit 0 even parity of columns 0 to 31, bit 1
                          even parity of columns 32 to 63 (of the same row)
=================== ===== ==============================================================

Data and control are centre-aligned about each edge, with at least 330 ps of
setup and 330 ps of hold at the pins. A row is the rising-edge half followed by
the falling-edge half of one cycle. The row is taken only when the rising-edge
``ctl[0]`` is 1; the falling-edge bits of a row that is not valid are
ignored. A plane is a row with the plane-start bit set followed by 255 rows
without it. Parity is even: the XOR of the 32 data bits and the parity bit
is 0. A row whose parity fails is used as received and counted in
``PARITY_COUNT``. The lanes need not be in phase; each has its own clock.

A row is written into the lane's FIFO, and its error events are raised, at the
falling edge that ends it. A lane's clock may therefore stop low after any
row, also while ``srx_rst_n`` or ``core_rst_n`` is low, and no reset needs an
edge of it. The lane's sensor side resets at its own clock edges and leaves a
sensor reset at the second rising edge after ``srx_rst_n`` is released, and a
core reset at the second rising edge after the third ``core_clk`` rising edge
that follows the release of ``core_rst_n``. Until two ``core_clk`` cycles
after that, the lane's core side stays flushed and takes no row or error
event. The rows on the rising edges in the reset and up to that edge are
dropped, and a parity error in such a row is not counted. These are the first
two edges after the release of ``srx_rst_n``, two to four after the release of
``core_rst_n`` at the sensor's rate, and the first two after the clock resumes
if it was stopped through the release. The lane then drops rows up to its next
plane start.

A row's parity, overflow and length events are lost when ``srx_rst_n`` is
asserted up to 1.48 ns after the row's falling edge, and counted when it is
asserted 2.23 ns or more after it, at 1.35 GHz and any lane rate. The third
``core_clk`` rising edge after the falling edge decides.

AXI4-Stream to the ISP
~~~~~~~~~~~~~~~~~~~~~~

On ``core_clk``, west edge.

======================= ===== =========================================================
Port                    Dir   Description
======================= ===== =========================================================
``m_axis_tdata[255:0]`` out   one beat of counter words
``m_axis_tvalid``       out
``m_axis_tready``       in
``m_axis_tlast``        out   last beat of a row
``m_axis_tuser[15:0]``  out   [7:0] row number; [8] count4 complete; [9] count8
                              complete; [10] count16 complete; [15:11] plane sequence
                              number mod 32
======================= ===== =========================================================

A row has three beats for each lane that was active when its step issued, in
lane order; beat ``b`` of lane ``k`` carries bits ``256b+255`` to ``256b`` of
lane ``k``'s counter word (pixel ``i`` of the lane at bits ``12i+11`` to
``12i``: count4 in [2:0], count8 in [6:3], count16 in [11:7]). TUSER is the
same on every beat of a row. The plane sequence number counts the planes that
the sequencer has stepped since the core reset, starting at 0. Window ``W`` is
complete when at least ``W`` planes, the current one included, have been
stepped since the windows restarted. A row whose output step issued less
than five ``core_clk`` cycles before ``srx_rst_n`` is asserted, or later,
leaves with all three flags cleared, and its counts are not defined.

Once ``m_axis_tvalid`` is high, it and TDATA, TLAST and TUSER hold until
``m_axis_tready`` is high at a rising edge of ``core_clk``. ``m_axis_tlast``
is 0 while ``m_axis_tvalid`` is 0. ``m_axis_tvalid`` is low while the core
domain is in reset, and it falls as ``core_rst_n`` is asserted, without
waiting for a clock edge. A row that is on the port at that moment is cut
short without TLAST, and you must discard it.

AXI4-Lite
~~~~~~~~~

On ``cfg_clk`` (forwarded on ``cfg_clk_out``), west edge. Addresses are byte
addresses; only 32-bit aligned accesses are defined (``awaddr[1:0]`` and
``araddr[1:0]`` are ignored). There is no PROT.

========================= ===== ====================================================
Port                      Dir   Description
========================= ===== ====================================================
``s_axil_awaddr[11:0]``   in
``s_axil_awvalid``        in
``s_axil_awready``        out
``s_axil_wdata[31:0]``    in
``s_axil_wstrb[3:0]``     in    byte enables of the write
``s_axil_wvalid``         in
``s_axil_wready``         out
``s_axil_bresp[1:0]``     out   OKAY (00), or SLVERR (10) for an address that is
                                not a writable register
``s_axil_bvalid``         out
``s_axil_bready``         in
``s_axil_araddr[11:0]``   in
``s_axil_arvalid``        in
``s_axil_arready``        out
``s_axil_rdata[31:0]``    out
``s_axil_rresp[1:0]``     out   OKAY (00), or SLVERR (10) for an unmapped address
``s_axil_rvalid``         out
``s_axil_rready``         in
========================= ===== ====================================================

A write is accepted when ``awvalid`` and ``wvalid`` are both high and no write
response is waiting: ``awready`` and ``wready`` are then high together for one
cycle, starting in the next cycle, and the response follows in the cycle after
that. A read is accepted when ``arvalid`` is high and no read response is
waiting: ``arready`` is then high in the next cycle, and the data follow in
the cycle after that. One write and one read can be outstanding at once. While
the CFG_CLK domain or the core domain is in reset, ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` are low, from the assertion of either
reset, without waiting for a clock edge. ``bresp`` and ``rresp`` are 00 while
their valid is low.
A core reset alone does not reset the AXI4-Lite slave: a write response or
read data that is waiting when it asserts is held and delivered after it. A
cfg reset drops a waiting write response or read data, which is never
delivered. The write has taken effect by the time its response is raised.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ==========================================================
Port                    Dir   Description
======================= ===== ==========================================================
``core_clk``            in    1.35 GHz, mid-west
``cfg_clk_out``         out   CFG_CLK, core_clk divided by 2 (scan_clk in test mode)
``core_rst_n``          in    asynchronous, active low, at least 20 ns
``cfg_rst_n``           in    asynchronous, active low, at least 20 ns
``srx_rst_n``           in    asynchronous, active low, at least 20 ns, all eight lanes
``scan_clk``            in    100 MHz, shift mode only
``test_mode``           in    1 selects ``scan_clk`` at every clock mux
``scan_en``             in    1 shifts the chains and opens every clock gate
``scan_in[39:0]``       in    chains 0 to 31: lane ``k`` has chains ``4k`` to ``4k+3``;
                              chains 32 to 39: top level
``scan_out[39:0]``      out   chain outputs, in the same order
======================= ===== ==========================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode the test
program holds ``test_mode`` and ``scan_en`` at 1 from before the first shift edge
to after the last, holds ``srx0_clk`` to ``srx7_clk`` at 0, and keeps the sensor
data and control pins constant. What each reset does alone is given in the
specification's reset table.

Registers
---------

================= ======== ====== ============ =========================================
Name              Offset   Access Reset        Fields
================= ======== ====== ============ =========================================
``ID``            0x000    RO     0x53574901   block identifier
``CTRL``          0x004    RW     0x00000000   [0] RUN
``ROI_LANES``     0x008    RW     0x000000FF   [7:0] lane ``k`` active when bit ``k`` is 1
``STATUS``        0x00C    RO     0x00000000   [0] RUN taken; [1] aligning; [2] windows
                                               full (16 planes since the restart),
                                               in RUN from n = 15, 0 in IDLE and
                                               ALIGN; [15:8] lanes taken as active
                                               (0 while RUN taken is 0)
``ERR``           0x010    W1C    0x00000000   [7:0] OVERFLOW per lane; [15:8] LENGTH per
                                               lane; [16] ALIGN; [17] SKEW
``PARITY_COUNT``  0x014    RO/WC  0x00000000   [15:0] rows with a parity error,
                                               saturating; a write clears it
``STEP_COUNT``    0x018    RO     0x00000000   [31:0] steps issued, wrapping
``ROW_COUNT``     0x01C    RO     0x00000000   [31:0] output rows sent (TLAST beats),
                                               wrapping
``STALL_COUNT``   0x020    RO/WC  0x00000000   [31:0] CORE_CLK cycles with ``m_axis_tvalid``
                                               high and ``m_axis_tready`` low,
                                               saturating; a write clears it
================= ======== ====== ============ =========================================

Unused bits read 0 and ignore writes. A write applies only the bytes whose
``wstrb`` bit is set. A write to ``PARITY_COUNT`` or ``STALL_COUNT`` clears
it whatever the data, but only when ``wstrb[0]`` or ``wstrb[1]`` is set. With
neither set it changes nothing and still returns OKAY. A read of any other
address returns 0 with SLVERR; a write to any other address, or to ``ID``,
``STATUS``, ``STEP_COUNT`` or ``ROW_COUNT``, changes nothing and returns
SLVERR.

``STALL_COUNT`` exists from release 1.2 on (the ECO build of release 1.2,
and the RTL from release 1.3). Release 1.1 has no register at 0x020: a read
there returns 0 with SLVERR and a write returns SLVERR. With the register,
the offsets 0x000 to 0x020 are mapped when address bits [11:6] are 0, and every
other address returns SLVERR on read and write (0x024 to 0x03C, and 0x420,
which shares the low bits of 0x020, among them). The clear follows the rule of
``PARITY_COUNT``, so that software clears both counters with the same write,
and a write that sets only ``wstrb[2]`` or ``wstrb[3]`` clears nothing.

A CORE_CLK rising edge at which ``m_axis_tvalid`` is 1 and ``m_axis_tready``
is 0 is a stall edge, and each stall edge counts once in ``STALL_COUNT``, also
while the TLAST beat of a row is held. The counter stops at 0xFFFFFFFF (3.2 s
of stall at 1.35 GHz) until it is cleared. It counts on the ungated CORE_CLK,
so a clear takes effect whether or not the output gather's clock gate is
open. A read returns the stall edges up to and including the CFG_CLK rising
edge before the one that transfers the read address (``arvalid`` and
``arready`` both high). Whether it also holds the stall edge one CORE_CLK
cycle later is not defined: a zero-delay simulation counts it, and the timed
layout does not. A clearing write discards the stall edges up to and including
the CFG_CLK edge after the one that transfers the write (``awready`` and
``wready`` high), and counting starts again at the next CORE_CLK edge. A read
whose address is transferred at that CFG_CLK edge returns either the count
from before the clear or 0.

A read of any other register returns the register as it stands at the
CFG_CLK rising edge that transfers the read address. As for ``STALL_COUNT``,
a change at the CORE_CLK edge that coincides with that edge is seen in a
zero-delay simulation and not in the timed layout. A step counts in
``STEP_COUNT`` at the CORE_CLK edge that issues it (edge ``E`` under `Lane
partition boundary`_). A row counts in ``ROW_COUNT`` at the CORE_CLK edge
after the one that transfers its TLAST beat, so a row whose TLAST beat is held
by a low TREADY is not counted yet. A row's overflow or length error sets its
``ERR`` bit at the sixth CORE_CLK rising edge after the row's falling edge,
and a parity error counts in ``PARITY_COUNT`` at the seventh.

``CTRL``, ``ROI_LANES`` and the write side of ``ERR``, ``PARITY_COUNT`` and
``STALL_COUNT`` are reset by ``cfg_rst_n``. ``STATUS``, ``ERR``,
``PARITY_COUNT``, ``STEP_COUNT``, ``ROW_COUNT`` and ``STALL_COUNT`` hold
core-domain state and are reset by ``core_rst_n``. A ``cfg_rst_n`` alone
leaves ``STALL_COUNT`` counting and keeps its value; ``srx_rst_n`` alone does
not touch it.
``RUN`` and ``ROI_LANES`` act through the sequencer's control change rules
(specification, `Control changes`): a new value is taken at the next plane
start, or at once while the sequencer is idle or aligning or has waited 4096
cycles for a row, counted from the start of the wait, so that a change
written later in a longer wait is taken at once; ``STATUS`` shows what was
taken. For eight CORE_CLK cycles
after a core reset ends, the sequencer takes both as 0, because CFG_CLK is
stopped during the reset and the registers are defined only after its first
edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================== ===========================================
Case                                        Outcome
=========================================== ===========================================
Write and read of one register accepted in  The read returns the value from before the
the same cycle                              write.
An ``ERR`` bit set by the hardware in the   The bit stays 1 (set wins).
cycle in which a W1C write clears it
A parity error counted in the cycle in      The counter ends at 0 (the clear wins, and
which a write clears ``PARITY_COUNT``       that error is not counted).
AW without W, or W without AW               Nothing is accepted until both are valid.
``RUN`` or ``ROI_LANES`` written mid-plane  The sequencer keeps the old value to the
                                            next plane start, then takes the new one
                                            and restarts the windows there.
``ROI_LANES`` written close to a plane      With rows stepped as they arrive, a change
start                                       accepted up to 3 ns after the plane start's
                                            rising edge in the last active lane is
                                            taken at that plane start, and one
                                            accepted 9 ns or more after it at the next.
                                            In between the order is free.
``RUN`` or ``ROI_LANES`` written, then      Nothing is taken and the windows do not
written back to the value in force before   restart. Only the value held when the
it is taken                                 sequencer takes a change counts.
``RUN`` or ``ROI_LANES`` written while an   The new value is taken once the sequencer
active lane is silent                       has waited 4096 cycles for a row, counted
                                            from the start of the wait; the lanes that
                                            are then active restart at their next
                                            common plane start.
``ROI_LANES`` written to 0                  Taken at the next plane start; every lane's
                                            rows are then dropped and no row is sent.
TREADY low with a row pending               TVALID stays high with the beat held; rows
                                            collect in the two row buffers, then steps
                                            stop at the next output step, and the lane
                                            FIFOs take the backlog.
TREADY low while the TLAST beat of a row    The beat holds, and ``ROW_COUNT`` does not
is presented                                count the row until the beat is
                                            transferred. Each such edge counts in
                                            ``STALL_COUNT``.
A core reset while a row is on the stream   TVALID falls at once and the row ends
                                            without TLAST.
A cfg reset while a write response or read  The response is dropped. The write has
data waits                                  taken effect.
A sensor or core reset while the sensor     Each lane's core side stays flushed until
clocks are stopped, with or without a       its clock has given two rising edges after
rising edge in it                           the release. The rows on those edges are
                                            dropped, and the windows restart at the
                                            next plane start.
A ``PARITY_COUNT`` write with neither       Nothing is cleared, and the response is
``wstrb[0]`` nor ``wstrb[1]`` set           OKAY.
A stall edge in the cycle in which a write  The counter ends at 0 (the clear wins).
clears ``STALL_COUNT``                      The stall edges up to the CFG_CLK edge
                                            after the write's transfer edge are not
                                            counted.
A ``STALL_COUNT`` write with neither        Nothing is cleared, and the response is
``wstrb[0]`` nor ``wstrb[1]`` set           OKAY.
``STALL_COUNT`` cleared while the output    The clear takes effect.
gather's clock gate is closed
A core reset in the CFG_CLK cycle of a      ``STALL_COUNT`` returns to 0 and stays 0;
clearing write                              the clear may stay pending while CFG_CLK
                                            is stopped, and ends at its first edge.
A core reset while ``m_axis_tvalid`` is     ``STALL_COUNT`` returns to 0 and TVALID
high and TREADY low                         falls, so nothing is counted in the reset.
``STALL_COUNT`` at 0xFFFFFFFF with TREADY   It stays at 0xFFFFFFFF until a write
low                                         clears it or a core reset.
A plane start in one active lane and not    ``ERR.ALIGN`` is set; lanes drop rows to
in another at the same step                 their next plane start and the windows
                                            restart there.
Two output steps closer than 13 step slots  The second waits.
(only after a restart)
=========================================== ===========================================

Lane partition boundary
-----------------------

All of these are on ``core_clk`` unless stated. Every lane output is driven by
a flop, and every core-domain input is taken by a flop in the lane. The budget
of each core-domain port is half the period on each side (370 ps input and
output delay).

========================= ===== ==============================================================
Port                      Dir   Description
========================= ===== ==============================================================
``core_clk``              in    tap of the trunk, north edge
``core_rst_n``            in    synchronous to ``core_clk``, from the top's synchronizer
``srx_rst_n``             in    raw asynchronous sensor reset
``srx_clk``               in    sensor lane, south edge, as at the top
``srx_data[31:0]``        in
``srx_ctl[1:0]``          in
``test_mode``             in    test controls
``scan_en``               in
``scan_in[3:0]``          in    lane chains
``scan_out[3:0]``         out
``step_valid``            in    pop the head and step it (lane active)
``step_drop``             in    pop the head without a step
``step_row[7:0]``         in    row of the step
``step_first``            in    first plane after a restart: read the counters as 0
``step_out``              in    output step (sent to every lane, active or not)
``ring_leave4[63:0]``     in    leaving bits of windows 4, 8 and 16 for the step's row
``ring_leave8[63:0]``
``ring_leave16[63:0]``
``ring_new[63:0]``        out   the popped row, to the ring
``rpt_rows[5:0]``         out   synchronized FIFO write count, mod 64; 0 while flushing
``rpt_rd[5:0]``           out   FIFO read pointer, mod 64
``rpt_start[3:0]``        out   plane-start flag of FIFO entries ``rd`` to ``rd+3``
``rpt_lost[3:0]``         out   lost flag of the same entries
``rpt_flush``             out   the FIFO is flushed: the core side is in reset, or the
                                sensor side is in reset or left it less than three
                                cycles ago
``rpt_overflow``          out   one-cycle pulse for each row lost to a full FIFO
``rpt_length``            out   one-cycle pulse for each plane-length error
``rpt_parity``            out   one-cycle pulse for each row with a parity error
``chain_in_data[255:0]``  in    from the east neighbour's ``chain_out``; 0 at lane 7
``chain_in_valid``        in
``chain_out_data[255:0]`` out   beat at this lane's west end
``chain_out_valid``       out
========================= ===== ==============================================================

Step command timing. The sequencer issues a step at edge ``E`` and a link
flop in the top drives the step ports from edge ``E+1``; the lane takes them
at ``E+2``. At ``E+3`` a lane with ``step_valid`` or ``step_drop`` advances its
read pointer; with ``step_valid`` it takes the head row and launches the
counter read of row ``step_row``. It drives ``ring_new`` with the row from
``E+4``. The top drives ``ring_leave*`` from ``E+4`` and the lane takes them at
``E+5``; a window whose leaving bit is forced to 0 arrives as 0. The lane
writes the updated word at ``E+7``. Steps come at most once every two cycles.
``step_valid`` and ``step_drop`` are never both 1.

Report timing. The reports are registered every cycle. ``rpt_rows`` minus the
sequencer's count of rows popped is the number of rows that the sequencer may
still pop. ``rpt_start`` and ``rpt_lost`` bit ``j`` belong to entry
``rpt_rd + j``, and are valid where ``j`` is less than ``rpt_rows -
rpt_rd``. Outside the lane's core reset, bit ``j`` changes only at an edge
after which it is valid, so a flag is never taken from an entry that the
sensor side may still be writing. ``rpt_rows`` is 0 whenever ``rpt_flush``
is 1.

Output chain. For an output step every lane loads its chain at ``E+7`` with
its updated word (valid when ``step_valid`` was 1), and shifts it west one
beat on each of the edges ``E+8`` to ``E+31``. A shift moves beat 1 to beat 0,
beat 2 to beat 1 and the east neighbour's beat 0 into beat 2. ``chain_out`` is
beat 0. Lane 0's ``chain_out`` thus presents the 24 chain positions in lane
and beat order on the 24 cycles that follow ``E+7``.

Clock gates
-----------

Each lane, each ring half and the output gather has its own clock gate, and
each lane's output chain has a fine gate of its own. Every gate is open while
the core domain is in reset, and passes no edge from the sixth ``core_clk``
edge after ``core_rst_n`` is released until its block is next used.
``scan_en`` opens every gate. Outside reset a gate is closed in the cases
below, so a power-aware testbench can count the edges that each one passes.

================= ==================================================================
Gate              Closed while
================= ==================================================================
Lane step gate    the lane has no step with ``step_valid`` in flight, for example
                  while ``ROI_LANES`` excludes the lane or ``RUN`` is 0
Lane chain gate   no output step is in flight (load and shifts, ``E+7`` to ``E+31``)
Ring half gate    no step has issued for 6 cycles, and from then on while none of
                  its four lanes is active (lanes 0 to 3 west, lanes 4 to 7 east)
Gather gate       no output step has issued for 40 cycles, both row buffers are
                  empty and no beat is on the port
================= ==================================================================
