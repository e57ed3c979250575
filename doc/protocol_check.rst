Protocol check
==============

Joined rows leave in probe order because of three rules. Results return to the
spine in stream order, so the order queue lists the probes with matches in the
order in which they were accepted. Each slice allocates its reorder slots, and
grants them, in probe order. The join merger pulls rows from one slice at a time,
in order-queue order. In between, pairs are sorted by build page, runs are
merged, beats return in any order, and credits keep every queue from
overflowing. We check this protocol with two Murphi models run by rumur, before
the RTL of the ROB, the merger and the join merger is trusted.

``make model`` builds and runs both models, and each planted fault listed below,
under ``build/model/``. It fails when a clean model reports an error, when a
planted fault is not reported with its expected message, or when a checker runs
longer than 300 s. The checkers run one at a time on ``MODEL_THREADS`` threads
(4 by default). Compiling a checker of the message model takes about 2.5 min,
so the whole target takes about 16 min with ``make -j4``.

Message model
-------------

``model/hj_order.m`` has one rule for each step of each unit, and any enabled
rule may fire next. A step that has not fired yet therefore stands for a stall
of any length. It covers:

* the input, where a record is first presented and then accepted once its
  slice has the credits, so that a waiting record blocks the records behind it
  (``tvalid`` cannot be withdrawn);
* dispatch with slot and pair credits, the result return in stream order, and
  the order queue;
* slot allocation in probe order at the compare stage, with the probe ID, match
  index and last flag of every slot;
* the pair queue, with its pair credit returned when a pair leaves it, and the
  open batch, which closes when full, on ``tlast`` and on age;
* sorting and run writing, where a run can come out in any order because pages
  are abstract;
* the merger, which takes the two oldest closed runs (or one alone after the
  age limit) and merges them to the end, taking either head in any step;
* gather credits, two spine entries per slice, and the issue of bursts;
* beats in any order, first or second, of any outstanding burst;
* the write buffer, where a beat that arrives with a pull is buffered, and
  grants limited to buffered beats plus granted rows below the depth;
* pulls by the join merger in order-queue order, and the release check.

Keys, pages and payloads are abstract. A probe is presented with its slice, its
number of matches and its ``tlast``. A build row stands for the pair it was
fetched for, so a payload that lands in the wrong slot is seen at the output. A
build record, or a record of unknown kind, appears only as a record with
``tlast`` that takes no credits.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - ``order``
     - ``order_deep``
   * - slices
     - 8
     - 2
     - 1
   * - reorder slots per slice
     - 64
     - 2
     - 4
   * - matches per probe, at most
     - 4
     - 2
     - 2
   * - pair queue places (pair credits)
     - 16
     - 2
     - 2
   * - sort batch
     - 8
     - 2
     - 2
   * - closed runs held in the merge buffer
     - 32 of 8 pairs
     - 2
     - 4
   * - write buffer depth
     - 4
     - 2
     - 2
   * - gather entries per slice
     - 2
     - 2
     - 2
   * - probes between dispatch and result
     - 4
     - 2
     - 2
   * - probe identifiers (order queue depth)
     - 512
     - 4
     - 4

The worst case of four matches is scaled to two, and everything sized from it
follows. A probe takes two slot and two pair credits, the pair queue holds one
probe's pairs, and the write buffer depth equals the match count, as in the
design, so that all rows of one probe can be granted ahead. The order queue and
the probe identifiers cover every slot. At two slots per slice a probe takes
every slot credit of its slice, so the pair credits never limit dispatch there.
The ``order_deep`` size gives one slice four slots, which is needed for the
pair credits to matter, for three runs to wait in the merge buffer at once, and
for grants to overlap with beats of other slots.

Input is unbounded. Probe identifiers and slices are scalarsets, and the
symmetry reduction is what keeps the ``order`` run near 5 million states (an
earlier version without it explored 69 million states in 21 min).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - slot ownership
     - allocating a slot in use is an error (``slot given twice``), and so are
       a gather request, burst or beat for a slot that is not waiting
   * - data
     - every released row must carry the payload fetched for its own probe and
       match index, and the right last flag
   * - probe order
     - a reference list of accepted probes with matches, kept at the input,
       must equal the released rows in order
   * - no lost pair or beat
     - invariants that every slot in use holds its pair in exactly one place
       and that every beat of a requested slot is waiting, in flight, buffered
       or written; credit invariants for slot and pair credits; overflow
       errors on the pair queue, write buffer, gather entries and order queue
   * - merger fairness
     - no pair may wait behind the pairs of more than one younger run
   * - deadlock
     - rumur's deadlock detection, and a drain check described below

The drain check works through an ``input stops`` rule, after which no new
record is presented. With the input stopped every rule moves a record, pair,
beat or row forward, so those states form no cycle, and a state that cannot
reach the drained state ends in a state without successors, which deadlock
detection reports. The drained state enables ``input resumes``, so it is not a
deadlock itself. rumur's own ``liveness`` property gave the same answer but
took about 10 min on 2.9 million states, so it is not used.

Pipeline model
--------------

``model/hj_release.m`` follows the grant, pull and write buffer loop of one
slice cycle by cycle. One rule firing is one ``clk`` cycle, and every variable
is a register. The memory controller, the allocator and the spine's choice to
pull are free inputs of each cycle. The loop has these registers:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - the slice grants the next complete slot
   * - 1
     - ``rel_avail`` register
   * - 2
     - the spine's input register
   * - 3
     - the spine's counter of granted rows includes it, and the spine may pull
   * - 4
     - ``rel_pull`` register
   * - 5
     - the slice's input register holds the pull, both macros are read, and a
       beat in the ``rd_`` register is buffered
   * - 7
     - the row is on ``rel_valid``

In a cycle without a pull the oldest buffered beat is written, and the beat in
the ``rd_`` register is written to its macro if that macro is free and is
buffered otherwise. A grant needs the next slot complete (both beats written,
not buffered) and the buffered beats plus the granted rows not yet pulled at the
slice below the depth, all from registered values. The model holds a window of
five slots. A far beat is a beat of a slot beyond the window, standing for the
rest of the 64 slots, and the memory controller may return one in any cycle.

It checks that the write buffer never overflows, that every beat of a slot in
use is pending, in the ``rd_`` register, buffered or written exactly once, that
the spine's count of granted rows agrees with the slice, that a pull only meets
a granted and complete row, and that rows leave in slot order. Once the input
stops, the memory controller returns a beat in every cycle that it has one and
the spine pulls whenever it holds a granted row. Two cycles in a row without
progress while a slot is in use are then an error, which shows that every
completed slot is pulled.

The ``release`` run uses a depth of two with far beats. At the full depth of
four with far beats, windows of four and of five slots both ran past 400 s (the
four-slot run had explored 6.6 million states), so the full depth is run
without far beats (``release_full_depth``). There
the window alone cannot fill the buffer, and the planted faults below pass, so
that run checks order and beat accounting only.

Decisions taken to write the models
-----------------------------------

The models needed these choices, which the RTL must follow or the models must
be changed:

* ``tlast`` (``rec_flush``) marks the youngest pair in the pair queue, and the
  batch closes right after that pair enters it. With the pair queue empty it
  closes the open batch at once. A separate flush entry would need a queue
  place that no pair credit covers, and closing the batch at the compare stage
  would leave the record's own pairs out of the closed batch.
* The pair credit returns when a pair moves from the pair queue into the open
  batch. A full batch that waits for the sorter stops the queue output.
* The merger starts a lone run only while no second closed run is waiting. A
  run that closes while a lone run is merged waits until that run is done.
* The merge buffer holds as many runs as a slice has slots, so the run writer
  never waits for a run place in the model. In the design a run can be as small
  as one pair, so up to 64 runs can wait at once. The merger RTL needs 64 run
  descriptors, or a run writer stall that is not modelled here.
* Gather credits, grants and slot credits reach the other side at once in the
  message model. A later arrival only removes behaviours.
* The write buffer writes its oldest beat first, at most one beat a cycle.
  While the memory controller returns beats for one macro back to back, the
  buffer does not shrink (the ``release_ignore_buffer`` trace shows it), so
  fewer rows are granted ahead during such a run. This costs rate, not order.

Results
-------

All runs used 4 threads on a busy machine, so the times vary
by about 10%.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - result
     - states
     - rules fired
     - time
   * - ``order``
     - pass
     - no error
     - 4,652,540
     - 24,514,990
     - 123 s
   * - ``order_deep``
     - pass
     - no error
     - 7,408,000
     - 40,523,500
     - 162 s
   * - ``release``
     - pass
     - no error
     - 7,790,515
     - 54,609,650
     - 182 s
   * - ``release_full_depth``
     - pass
     - no error
     - 1,556,005
     - 7,142,530
     - 27 s

Planted faults
~~~~~~~~~~~~~~

Every check was seen to fail once. Each row is a run of ``make model`` with one
fault switch on. The number of states explored before the error, and the trace
itself, can differ from run to run, because four threads search in parallel.
The figures and traces below are from the last run.

.. list-table::
   :header-rows: 1

   * - run and fault
     - reported
     - counterexample
   * - ``order_pooled_credits``: pair credits cover the pair queue and the open
       batch and return when the run is written, the first credit scheme (size
       ``order_deep``)
     - ``pair queue overflow`` after 287 states
     - A probe with one match leaves its pair in the two-place queue. The
       spine still holds two pooled credits, the open batch's share, so it
       dispatches a probe with two matches before the queue drains, and the
       second of its pairs has no place. With the credits of
       the queue only (``order_deep``) the second probe waits for ``crd_pair``.
   * - ``order_no_batch_age``: a batch closes only when full or on ``tlast``
     - ``deadlock`` after 70 states
     - A probe with one match, no ``tlast``, then the input stops. Its pair
       waits in the open batch for good.
   * - ``order_no_batch_age_busy_input``: the same, with the input never
       stopping
     - ``deadlock`` after 2,825 states
     - A probe with one match for slice 1 puts its pair in the open batch and
       heads the order queue. The next record, a probe for slice 1, needs two
       slot credits and slice 1 has one. It waits at the input, so no record
       can fill the batch or bring ``tlast``.
   * - ``order_no_lone_run``: the merger waits for a second run
     - ``deadlock`` after 1,373 states
     - One probe with one match, whose batch closes by age and whose run is
       written. The input then stops, and the run is never merged.
   * - ``order_youngest_refill``: when one merge way empties it is refilled
       with the youngest run (size ``order_deep``)
     - ``pair waits behind more than one younger run`` after 122,794 states
     - Run A holds one pair, run B two pairs and run C one pair, each closed
       by age or by size. The merger takes A and B, sends both pairs of B, then refills from
       C and sends C's pair while A's pair still waits.
   * - ``order_shared_slot``: allocation starts at the grant pointer
     - ``slot given twice`` after 16 states
     - The first probe with two matches gets slot 0 for both.
   * - ``order_any_slice_pull``: the join merger pulls any slice with a
       granted row
     - ``row out of probe order`` after 42,584 states
     - Probe 1 (slice 1) is accepted before probe 2 (slice 0), each with one
       match. Probe 2's beats return first, slice 0 grants its row, and it is
       pulled ahead of probe 1.
   * - ``order_grant_limit``: grants while buffered beats plus grants equal
       the depth (size ``order_deep``)
     - ``write buffer overflow`` after 3,062,684 states
     - Pulls that each meet a returning beat fill the buffer. With two beats
       buffered and no row granted the fault still grants a row, and its pull
       meets a third beat.
   * - ``release_grant_limit``: the same fault, cycle by cycle
     - ``write buffer overflow`` after 365,208 states
     - Slots 0 to 2 complete and are granted, three grants at a depth of two.
       Far beats for macro 0 arrive with the pulls, and the third one finds
       the buffer full.
   * - ``release_ignore_buffer``: grants count only rows not yet pulled
     - ``write buffer overflow`` after 366,436 states
     - Far beats for macro 0 arrive in every cycle. Once a pull has buffered
       one, the buffer writes one beat a cycle and takes in the next, so it
       does not shrink. The grants go on regardless, and two more pulls
       overflow it.

Bench tests
-----------

Each counterexample becomes a test of the top-level testbench. Keys 0x5, 0xD
and 0x12 hash to slice 0 (port 0), and key 0x2 hashes to slice 1.

.. list-table::
   :header-rows: 1

   * - test
     - records and read data
     - expected at the ports
   * - pooled pair credits
     - Four build records of key 0x5, then 16 probes of 0x5 back to back, with
       ``m0_axi_arready`` low for the first 200 cycles.
     - ``s_axis_probe_tready`` falls after four probes and rises as
       ``crd_pair`` returns. All 64 rows leave in order with the right data,
       and ``BEAT_DROP_COUNT`` stays 0.
   * - batch age, busy input
     - One build record of 0x5 and four of 0x2. A probe of 0x5 without
       ``tlast``, then 17 probes of 0x2 back to back, none with ``tlast``,
       with ``tvalid`` held high.
     - The 17th probe waits for slot credits. Slice 0's batch closes by age,
       and the row of 0x5 leaves first, then the 68 rows of 0x2. Rerun with
       ``BATCH_AGE`` = 255, where the first row leaves correspondingly later.
   * - batch age, idle input
     - One build record of 0x5, one probe of 0x5 without ``tlast``, then no
       input.
     - The row leaves after the batch age, without any further record.
   * - lone run
     - One build record of 0x5, one probe of 0x5 with ``tlast``, then no
       input.
     - The row leaves, the merger having started the lone run after
       ``BATCH_AGE``.
   * - merger fairness
     - Build rows in slice 0: key 0x5 with row ID 0x1F400 (page 1000), key 0xD
       with row IDs 0x1F000 to 0x1F003 (page 992), key 0x12 with row IDs
       0x1EC00 to 0x1EC03 (page 984). Probes back to back, with ``arready``
       high: 0x5 with ``tlast``, 0xD, 0xD, then 0x12 with ``tlast``. The
       runs are then A (one pair), B (eight pairs, closed by size) and C
       (four pairs).
     - On ``m0_axi_araddr`` the eight bursts of page 992 come first, then the
       one of page 1000, then the four of page 984.
   * - slot reuse
     - Four build records of 0x5, then 40 probes of 0x5, so that the 64 slots
       of slice 0 wrap more than twice.
     - 160 rows with the right payload, probe row ID, match index and
       ``tlast``.
   * - order across slices
     - Two build records of 0x2 and one of 0x5. A probe of 0x2, then a probe
       of 0x5. The beats of slice 0's burst return at once, those of slice 1
       after 100 cycles.
     - The two rows of 0x2 leave first, then the row of 0x5.
   * - write buffer
     - Slice 0 holds at least 30 complete rows behind a probe of 0x2 whose
       beats are held back. Then slice 1's beats return, and while slice 0
       drains back to back, ``m0_axi`` returns the first beats of 32 other
       slice 0 bursts in a row, then their second beats.
     - Every row is correct and in order, and ``BEAT_DROP_COUNT`` stays 0. An
       assertion in the slice checks that the buffered beats plus the granted
       rows never exceed four.

What the models leave out
-------------------------

The models do not cover the hash, the key table, build records and the table
clear, ``GATHER_BASE``, ``rresp``, AHB-Lite, resets, the output buffer with
``m_axis_join_tready`` back-pressure, the arbitration of four slices on one read
port, beats with a bad ``rid`` (the model never sends one), and the merge
buffer's single port shared by the run writer and the merger. The message model
has no time, so it says nothing about rate, batch age values or the read
latency that the 64 slots cover. The pipeline model allocates at most one slot
a cycle and takes the loop registers listed above, which must be checked
against the RTL once it exists.
