Models
======

Three models stand beside the RTL. The reference model is the specification
in executable form: it takes the rows that the sensor sends on each lane, with
resets and register writes in between, and gives the AXI4-Stream rows and the
registers that the block must produce. Two small Murphi models, checked
exhaustively with rumur, cover what depends on timing: the step protocol
between the lanes and the sequencer, and the read-modify-write pipeline of the
ring and counter SRAMs. All three are in ``model/``.

Reference model
---------------

``model/swi_model.py`` works at the transaction level and has no clock. After
every event the sequencer does all that it can, so a step issues as soon as
every active lane holds a row. The counts are kept the way the hardware keeps
them, in a 16-slot ring and one counter word per lane and row, and the tests
compare every output row with window sums taken straight from the planes.

Running a stimulus
~~~~~~~~~~~~~~~~~~

You describe a run in a stimulus file and give it to the runner::

    python3 model/swi_run.py run.stim --beats run.beats --rows run.rows

``--beats`` writes the expected AXI4-Stream beats, one a line, as TLAST, TUSER
and TDATA in hexadecimal. ``--rows`` writes the stimulus expanded to one event
a line in the same language, which a testbench can drive as it stands. The
runner prints the steps and output rows, the planes at which the windows
restarted, and the registers at the end. A line that it cannot parse stops it
with exit status 2.

=================================== ===================================================
Stimulus line                       Event
=================================== ===================================================
``run N``                           ``CTRL.RUN`` written
``roi MASK``                        ``ROI_LANES`` written
``planes COUNT [options]``          COUNT planes of 256 rows on every lane
``plane [options]``                 one such plane
``row LANE START DATA [options]``   one row; DATA is 16 hexadecimal digits, bit ``i``
                                    is column ``i`` of the lane; options
                                    ``parity=LH``, ``full`` and ``invalid``
``core_reset [unsent=N]``           ``core_rst_n`` asserted; the last N output rows
                                    were still in the block and are lost
``core_release``                    ``core_rst_n`` released
``srx_reset [inflight=N]``          ``srx_rst_n`` asserted; the last N steps were in
                                    flight and their rows lose the completion flags
``srx_release``                     ``srx_rst_n`` released
``cfg_reset``                       ``cfg_rst_n`` pulsed
``timeout``                         the sequencer in RUN has waited 4096 cycles
``skew``                            the sequencer waited for one lane while another
                                    lane's FIFO was full
``clear_err MASK``                  W1C write of ``ERR``
``clear_parity``                    write of ``PARITY_COUNT``
=================================== ===================================================

The plane options are ``seed=S`` (random data from NumPy's default
generator), ``length=N``, ``skew=LANE:ROWS`` (that lane's rows arrive ROWS
rows late) and lists of ``LANE:ROW`` pairs: ``drop=`` (the row is lost on the
link), ``extra=`` (an extra row follows it), ``full=`` (it meets a full FIFO)
and ``parity=`` (its parity is wrong). Rows are interleaved lane by lane, and
the order of the lines is the order in which the block sees them.

Because the model has no clock, you give it the outcomes that depend on
timing. A FIFO is full in the model only when it holds 32 rows that the
sequencer cannot pop; in the RTL the rows in flight fill it sooner, so mark
the row that meets a full FIFO with ``full`` when the testbench knows it (from
``rpt_overflow``, for example). The steps in flight at a flush, the rows lost
with a core reset, the 4096-cycle wait and ``ERR.SKEW`` under backpressure are
given the same way.

Tests
~~~~~

The tests need pytest, which you install once into a virtual environment of
the build folder::

    python3 -m venv build/model/venv
    build/model/venv/bin/pip install pytest numpy

``make model-reference`` runs the 36 tests in ``model/tests`` (about 13 s),
then ``model/mutation_check.py``, which runs them against 40 faulty copies of
the model and the runner (about 2 minutes with four jobs). It fails unless
every copy is caught by some test and every test catches some copy.

Protocol models
---------------

``make model`` checks both Murphi models with rumur. The top Makefile takes
the target in with ``include model/model.mk``. Each file in ``model/checks``
is one check: the model, optionally a base check whose edits come first, the
``sed`` edits that set its sizes or plant a fault, and the outcome it must end
with, which is either ``pass`` or the message of the error it must find. A
check fails when the verifier ends any other way, when an edit no longer
matches the model, or when it runs longer than ``MODEL_TIMEOUT`` (600 s). The
verifiers use 4 threads and are compiled with ``-O2 -mcx16``. Logs, with the
error traces, are in ``build/model/rumur``. ``make model`` takes about 7
minutes, of which 5 are the runs in the tables below and most of the rest is
compiling.

Step protocol
~~~~~~~~~~~~~

``model/step_protocol.m`` holds two lanes and the sequencer and moves in step
slots of two CORE_CLK cycles. In each slot the sensor of each lane sends a
row, loses one on the link or sends nothing. The SRX side numbers the rows,
drops them after a fault up to the next plane start and sets the lost flag on
that start. A step or drop command issued in one slot acts at the lane in the
next. Each side of a FIFO sees the other's pointer one slot late, and the
sequencer sees a lane's report (write count, read pointer, and the plane-start
and lost flags at the read pointer) two slots late. The sequencer follows the
IDLE, ALIGN and RUN rules, the control change rules and the flush rules of the
specification. Every row carries ghost fields (its true plane and row, and
whether it follows a row lost on the link) that the checks use.

======================== =================================== ============
Size                     Model                               Block
======================== =================================== ============
Lanes                    2                                   8
FIFO                     2 entries (3 in the latency run)    32
Plane                    4 rows                              256
Sensor lead of a lane    1 row                               16 rows
Report latency           2 slots (3 in the latency run)      3 slots
Shortest reset           4 slots                             13 slots
Flags lookahead          4 entries                           4 entries
======================== =================================== ============

======================================================= ======================================
Assertion                                               Property
======================================================= ======================================
pop of an empty FIFO entry                              a row is popped once
row written over an entry not yet popped                the SRX side never overwrites a row
report shows more rows than the FIFO holds              write count and popped count agree
head beyond the flags lookahead                         the lookahead covers every pop in
                                                        flight
rows of different planes or rows stepped together       the rows of a step are one plane and
                                                        row in every lane, and that row is
                                                        the sequencer's; a step in a restart
                                                        plane, after a row lost on the link
                                                        or on a flushed lane is excused
windows not restarted after rows stepped out of line    after an excused step the next plane
                                                        start restarts the windows
step that met a flush is no longer in flight            such a step is at most 4 slots old
                                                        when the sequencer sees the flush
sequencer stalls although every lane holds a row        with a row in every lane, a step or a
                                                        drop issues within 3 slots
======================================================= ======================================

The full model is too large to finish in five minutes, so it runs as three
checks that each leave some events out.

======================== ====================================================== ========== =======
Check                    Events                                                 States     Time
======================== ====================================================== ========== =======
``step_faults``          rows lost on the link, sensor resets, core resets      3,603,750  60 s
``step_control``         ``RUN`` and ``ROI_LANES`` writes, the 4096-cycle wait  3,410,884  36 s
``step_report_latency``  sensor resets, with a 3-entry FIFO and 3-slot reports  9,731,589  109 s
======================== ====================================================== ========== =======

The model leaves out the ERR bits, the row data and the output path, extra
rows on the link, and more than one row lost on the link in one plane of one
lane. Control writes are never combined with resets or link faults in one
run. ``ROI_LANES`` takes only the values "both lanes" and "lane 0", because
the lanes are alike and an empty mask acts as ``RUN`` = 0. Both lanes enter
and leave a sensor reset in the same slot, as ``srx_rst_n`` is one port, and
the flush flag reaches both sides of a FIFO at once.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/rmw_pipeline.m`` follows one lane and one ring half edge by edge,
with the edge table of the specification: ring read captured at ``E+1``,
counter read at ``E+4``, update at ``E+6``, ring write at ``E+6`` and counter
write at ``E+7``. Steps issue on even edges and stall only where the
specification says: rows not present, the row-0 wait and the spacing of
output steps. Any step may start a restart plane, and a plane that is not cut
short by a restart has all its rows.

=========================== ============================================ ==============
Size                        Model                                        Block
=========================== ============================================ ==============
Ring                        4 slots                                      16 slots
Windows                     1, 2 and 4                                   4, 8 and 16
Plane                       3 rows                                       256
Pixels                      1, with data in one watched row              64 per lane
Output chain                6 positions, steps 4 slots apart             24, 13 slots
Row-0 wait                  4 slots                                      4 slots
=========================== ============================================ ==============

Window 4 reads the slot that the step then overwrites, as window 16 does. Three
rows is the shortest plane at which window 1 reads a ring row that an earlier
plane wrote, because a ring row written at ``E+6`` may be read again from
``E'+1`` with ``E'`` at least ``E+6``. The watched row, which the checker
chooses in every way, carries a random bit in every plane while the other rows
stay 0, so a read of the wrong row or plane shows in some run. The model
checks that a ring read returns the bit of plane ``p-W`` (the slot is read
before it is overwritten), that a counter read returns the last write of its
row, that the written counts equal the window sums, that no macro is read and
written on one edge, that the output chain is never loaded before its last
shift, and that steps keep issuing (a rumur liveness property). It leaves out
the selection flops at ``E+2`` and ``E+3``, the second ring half, the row
buffers and TREADY.

============================ =================================== ========== ======
Check                        Setting                             States     Time
============================ =================================== ========== ======
``rmw_pipeline``             as specified                        6,581,559  35 s
``rmw_without_row0_wait``    no row-0 wait                       7,899,175  46 s
============================ =================================== ========== ======

Planted faults
~~~~~~~~~~~~~~

Every assertion is seen to fail. These checks plant one fault each and pass
only when the verifier stops with the expected error.

=================================== ==============================================================
Check                               Fault
=================================== ==============================================================
``rmw_issue_on_any_edge``           steps may issue on odd edges
``rmw_ring_written_before_read``    ring write at ``E+2``, read at ``E+5``
``rmw_counter_written_late``        counter write at ``E+11``
``rmw_output_gap_short``            output steps 3 slots apart
``rmw_leaving_bit_early``           leaving bit taken from ``n = W - 1``
``rmw_counter_kept_at_restart``     counter not read as 0 in a restart plane
``rmw_ages_in_steps``               the waits count issued steps (see below)
``step_flush_unseen``               a reset too short for any report to show it
``step_flush_keeps_count``          popped count not held at 0 during a flush
``step_lookahead_two``              2-entry lookahead, with 3-slot reports
``step_lost_flag_ignored``          lost flag does not restart the windows
``step_full_check_late``            SRX side takes a row into a full FIFO
``step_taint_window_short``         flags cleared only for steps up to 2 slots old
``step_align_keeps_non_starts``     ALIGN does not drop non-start rows
=================================== ==============================================================

What the models found
---------------------

Each finding below comes with a directed testbench case. For cases 3 to 5
the reference model gives the exact expected output from the stimulus lines
shown. Plane numbers count the planes of the stimulus from 0.

1. Waits must count time. The row-0 wait and the output step spacing are
   given as "steps old". If the sequencer counts issued steps, it hangs: after
   a restart right behind an output step of row 0, the only step that can
   issue is again row 0, which waits for steps that never come
   (``rmw_ages_in_steps`` fails its liveness property). Counted in step slots
   of two cycles, both waits end.
   *Case:* with the block running, cut two planes in a row after their first
   row on every lane (the next plane start follows at once), then send full
   planes. Each cut plane restarts the windows and its row 0 is an output
   step. Expect the second of these rows to step 26 cycles after the first and
   the following planes to run normally.

2. The row-0 wait is never needed. A counter is read only in a plane with
   ``n >= 1``, which follows a complete plane, so the last write of the row is
   at least 255 steps old. ``rmw_without_row0_wait`` passes. The wait costs
   nothing and can stay.

3. An overflow in one lane costs two planes. After lane 5 overflows at row 50
   of plane 2, it holds no row until its next plane start. The other lanes
   stop behind it, fill, overflow as well, and meet their next start with a
   full FIFO, so plane 3 is lost too. The windows restart at the start of
   plane 4 with ``ERR`` = 0x300FF (every OVERFLOW bit, ALIGN and SKEW).
   *Case:* ``run 1``, ``planes 2 seed=9``, ``plane seed=10 full=5:50``,
   ``planes 3 seed=11`` (1074 steps), or in the RTL a lane 5 that leads the
   others by more than its FIFO in plane 2.
   Entering ALIGN when an active lane's FIFO is full while another active lane
   holds no row would fix this. With that rule the same run sets only
   OVERFLOW[5] and SKEW and restarts at plane 3 (1330 steps), and the step
   protocol model still passes.

4. A restart can step two different planes together. ALIGN and RUN match
   plane starts by their flag only. When two lanes lose different starts, for
   example when one lane's start of plane 3 meets a full FIFO while the other
   lane takes its start and overflows on the next row, the restart steps
   plane 3 in one lane with plane 4 in the other
   (``step_strict_alignment_faults`` and ``step_strict_alignment_control``,
   which check alignment without excusing restart planes). The next step
   disagrees, ``ERR.ALIGN`` is set and the windows restart again. The rows
   sent in between are in a restart plane and carry no completion flag, which
   the main runs check.
   *Case:* ``run 1``, ``planes 3 seed=1``, ``plane seed=2 full=1:0,0:1``,
   ``planes 4 seed=3``. Expect ``ERR`` = 0x300FF, restarts at plane sequence
   numbers 3 and 4, and row 0 of sequence number 3 with lane 1's word taken
   from stimulus plane 4, the other lanes' from plane 3, and all flags clear.

5. A row lost on the link shifts the lane. The lane finds the loss only at
   the next plane start (``ERR.LENGTH``). Until then its later rows are
   stepped one row early, and output rows of that plane keep their completion
   flags. The block cannot see this sooner, since the link carries no row
   number.
   *Case:* ``run 1``, ``planes 2 seed=8``, ``plane seed=9 drop=3:10``,
   ``planes 1 seed=10``. Expect ``ERR`` = 0x10800 (ALIGN and LENGTH[3]) and a
   restart at the next plane.

6. A lost plane start can go unseen. If a lane loses rows and the next plane
   start on the link, so that exactly 256 rows reach it between two starts,
   no length error is raised and the windows run on with the rows shifted
   (``step_merged_planes``).
   *Case:* on every lane, drop row 100 of plane P, the start of plane P+1 and
   rows 2 to 255 of plane P+1. Expect no error and no restart.

7. Alignment relies on the FIFO being small against a plane. When a FIFO and
   the lead of one lane hold a whole plane, a sensor reset can leave the lanes
   one plane apart for good, with no error
   (``step_planes_as_short_as_the_fifo``, planes of 2 rows). In the block, a
   lane that holds the start of the wrong plane fills its FIFO long before the
   other lane's next start arrives (32 rows plus 7 in flight plus a 16-row
   lead is far below 256), and ALIGN then drops that start.

8. The lookahead and the flush window have a margin of one. With the
   three-slot report path, up to 2 pops are in flight when the sequencer reads
   the flags, so a lookahead of 3 entries is the least that works
   (``step_lookahead_two`` fails, and a 3-entry lookahead passes). A step that
   meets a flushed FIFO is up to 3 slots old when the flush is seen, against
   the 4 slots (8 cycles) in which output rows lose their flags
   (``step_taint_window_short``).

9. The sequencer's rule for a row beyond 255 without a plane start cannot be
   reached from the pins, because the SRX side drops the 257th row first. The
   reference model keeps it, and no test reaches it.

Decisions
---------

Where the specification leaves a choice open, the models take these:

* ``ERR.SKEW`` is set in RUN only. In ALIGN the sequencer waits for plane
  starts, not rows.
* A parity error is counted for every valid row that a lane takes outside
  reset, also when the row is then dropped or the lane is inactive.
* ``ERR.LENGTH`` and ``ERR.OVERFLOW`` are set for inactive lanes too, as the
  SRX side does not know ``ROI_LANES``. Length errors are not checked while
  the SRX side drops rows.
* A write that leaves ``RUN`` and ``ROI_LANES`` as taken is not a change, and
  a value written and restored before it is taken is never taken. A change
  pending when the sequencer enters ALIGN is taken at once.
* In ALIGN a step wins over dropping the start of a full FIFO when every
  active lane holds a start.
* A flush seen in IDLE leaves the sequencer in IDLE.
* The row-0 wait and the spacing of output steps count step slots of two
  CORE_CLK cycles, whether or not steps issue (see finding 1).
* The plane sequence number counts plane-start steps; the first plane after a
  core reset is 0. ``STATUS`` bit 2 is set in RUN from ``n`` = 15.
* When ``ROI_LANES`` adds a lane, its rows until the change is taken are
  dropped as an inactive lane's. The windows restart at the first plane start
  that the new lane still holds, so this can be one plane later than the
  change.
