Sungazer-HJ specification
=========================

Sungazer-HJ is the row-ID gather stage of the hash join in our query
accelerator. It takes a stream of build and probe records, keeps the build keys
in a hash table, and for every probe that matches it reads the build row's
64-byte payload from DRAM and sends it out with the probe's row ID, in probe
order. The chip has eight instances, one per DDR5-8533 channel, and the core
clock is the channel's 8,533 MT/s divided by eight (1.067 GHz).

The block is built in ASAP7 as eight copies of one hardened slice around a
spine. Each slice holds one eighth of the hash table, sorts its matches by DRAM
page and reorders the returned payloads. The spine hashes and distributes the
records, owns the two AXI4 read ports and merges the slices' rows back into one
stream.

What is seen at the ports and registers is given in *Interface* and is not
repeated here.

Levels, clocks and modes
------------------------

These names are used by the sign-off limits and must not change.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - name
     - meaning
   * - ``hj_gather``
     - top level: the spine logic and the slice instances ``u_slice0`` to
       ``u_slice7``
   * - ``hj_slice``
     - hardened partition, one abstract, instantiated without parameter
       overrides
   * - ``clk``
     - core clock, 0.9375 ns, pin at the south centre
   * - ``hclk``
     - AHB-Lite fabric clock, 1.875 ns, asynchronous to ``clk``, pin on the
       north edge
   * - ``func``
     - functional mode
   * - ``shift``
     - scan shift, ``scan_en`` high, both clocks at 10 ns

The slice sees ``clk`` only. The port prefixes of both levels are those of
*Interface*.

Data flow
---------

Records and hashing
~~~~~~~~~~~~~~~~~~~

Records arrive on ``s_axis_probe`` at up to one a cycle and pass a skid buffer
in ``hj_stream_in``. The kind field selects a probe (0) or a build record (1).
Any other kind is dropped and counted, but its ``tlast`` still closes the sort
batches. ``hj_hash`` multiplies the key by ``0x9E3779B1`` over two pipeline
stages and takes the slice from product bits 31:29 and the set from bits 28:21.

Dispatch and credits
~~~~~~~~~~~~~~~~~~~~

``hj_dispatch`` sends each record to its slice on the ``rec_`` port, in stream
order. For every slice it keeps two credit counters:

* slot credits, one per free reorder slot (64 per slice), and
* pair credits, one per free place in the slice's pair queue (16 per slice).

A probe takes four of each, enough for its worst case of four matches. A build
record takes none. While the head record's slice is short of either kind, the
input stalls. ``tlast`` is sent to every slice as ``rec_flush``.

A write of ``CONTROL.CLEAR`` does not touch the slices directly. The spine
places the clear in the record stream, holding ``s_axis_probe_tready`` low for
that one cycle, and it reaches all eight slices as ``cfg_clear`` in its place
among the records. Records ahead of it therefore see the old table and records
behind it the empty one, and matches that are already found complete normally.
If the input cannot take the clear at once (for example while it waits for
credits), the clear is held and no record is accepted until it is in the
stream.

Key table
~~~~~~~~~

``hj_key_table`` keeps four 256x64 banks, one per way, holding {key, build row
ID}, and the 256 x 4 valid bits in flops. The record goes through three stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - I1
     - A build record picks the lowest free way from the valid flops and writes
       that bank. A probe reads all four banks and takes its set's four valid
       bits.
   * - I2
     - The bank read is registered.
   * - I3
     - The four keys are compared with the probe's key and the matches are
       selected, in way order.

Because a build record and the next record both act in I1, a probe always sees
every build record ahead of it. Note that the probe's valid bits are sampled in
I1 and carried along with the read. The banks are never cleared, so valid bits
taken later could pair a stale key with a valid bit set by a following build
record or removed by a following clear. ``cfg_clear`` zeroes the valid flops in
I1, and a clear that arrives with a record acts before it. A build record whose
set is full is dropped and reported on ``evt_set_full``.

Results and the order queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every probe's match count comes back on ``res_`` four cycles after it entered
the slice. The slice pipeline from ``rec_`` to ``res_`` never stalls, since the
credits already hold room for every pair, so results arrive in stream order.
The spine returns the unused credits (four less the count, of each kind) and,
for a probe with at least one match, appends {slice, count} to the order queue.

Reorder slots
~~~~~~~~~~~~~

In I3 the slice gives each match a slot of its 64-slot reorder buffer (ROB),
in probe order, and keeps the probe row ID, the match index and a last-row
flag for the slot in flops. The payload goes into two 64x256 macros, bytes 0
to 31 in macro 0 and bytes 32 to 63 in macro 1.

Sort and merge
~~~~~~~~~~~~~~

Up to four pairs {build row ID, slot} a cycle enter the pair queue, which
feeds one a cycle into the open batch of ``SORT_BATCH`` pairs. The queue's
output stalls while the open batch, the sorter or the run writer cannot take a
pair. ``crd_pair`` pulses when a pair leaves the queue, which returns its pair
credit.

A batch closes when it is full, on ``rec_flush``, or when its oldest pair has
waited ``BATCH_AGE`` cycles (48 after reset, never zero). A pipelined bitonic
network in ``hj_batch_sort`` sorts it by build page (row ID bits 27:7, an 8 KiB
page of 64-byte rows) and the run writer stores the sorted run in the 256x64
merge buffer. ``hj_merge`` takes the two oldest closed runs, or one if no
second run closes within ``BATCH_AGE``, merges them to the end with the lower
page first, and only then starts on the next two. So no pair waits behind more
than one younger run, even when pages fall along the stream.

A slice holds at most 64 pairs (one per slot), so the 256-word merge buffer
cannot fill.

Gather
~~~~~~

Read port 0 serves slices 0 to 3 and port 1 slices 4 to 7. Both ends of the
``gat_`` port are registered, so it uses credits instead of a ready. The spine
holds two request entries per slice and sends a ``gat_credit`` pulse for each
entry that it frees, and the slice sends a request only while it holds a
credit. A round-robin arbiter in each ``hj_read_port`` issues one INCR burst of
two 32-byte beats per gather, with ``araddr`` = ``GATHER_BASE`` + row ID x 64
and ``arid`` = {slice, slot}.

Read return
~~~~~~~~~~~

``rid`` steers each beat to its slice over the ``rd_`` port. The beat with
``rlast`` low is written to ROB macro 0 and the one with ``rlast`` high to
macro 1, so bursts may interleave and beats may come in either order. A beat
whose ``rid`` names a slice of the other port, or a slot that is not waiting
for that beat, is dropped and reported on ``evt_beat_drop``.

Release and the joined row
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is complete when both of its beats are written. The slice grants the
completed slots at its in-order head to the spine, one ``rel_avail`` pulse
each. ``hj_join_out`` takes the order-queue head {slice, count} and pulls that
many rows from that slice, one a cycle, as long as the slice has granted them.
The slice reads both macros and drives the row on ``rel_`` three cycles after
the pull, and the row reaches the spine's output buffer a fixed number of
cycles later. Pulling frees the slot, and the spine returns its slot credit.

Only one slice is pulled in a cycle, and an idle slice drives zeros, so the
release buses are OR-combined. The two slices of a pair are combined at the
pair's latitude and one bus runs from pair to pair toward the output register.
The OR of pairs 1 and 2 is a module of its own (``hj_release_pair``), which
synthesis keeps, so that no gate mixes pairs. Each pair also has its own copy
of the record, configuration and slice reset registers (``hj_pair_ports``),
because one register driving all four pairs would not reach pairs 0 and 3 in
a cycle.

ROB port conflict
~~~~~~~~~~~~~~~~~

The ROB macros are single-port. A pull has priority because its latency is
fixed. A beat that arrives while its macro is being read waits in a write
buffer of four beats and is written in a later free cycle. The slice grants a
row only while the buffered beats and the granted rows not yet pulled number
fewer than four.

Memory models
~~~~~~~~~~~~~

Simulation uses our own models of both macros. They overwrite the word on a
write (the kit's model ORs it in) and drive X on ``rd_out`` after a cycle with
``ce_in`` low. The logic uses SRAM output only in the cycle after a read.

Units and cell estimates
------------------------

The cell counts are estimates made before synthesis and will be replaced by
the first synthesis figures.

.. list-table::
   :header-rows: 1
   :widths: 8 25 52 15

   * - level
     - unit
     - job
     - cells
   * - slice
     - ``hj_slice_ports``
     - port registers on the spine-facing edge
     - 2,500
   * - slice
     - ``hj_key_table``
     - valid flops, bank control, read register, compare and select
     - 3,500
   * - slice
     - ``hj_batch_sort``
     - pair queue, batch collection, bitonic sorter
     - 7,500
   * - slice
     - ``hj_merge``
     - merge buffer control, runs, merger, gather requests
     - 3,000
   * - slice
     - ``hj_rob``
     - slots, probe IDs, write buffer, grants, release
     - 6,500
   * - spine
     - ``hj_stream_in``, ``hj_hash``
     - input skid buffer, decode, hash
     - 3,000
   * - spine
     - ``hj_dispatch``
     - credits, distribution, results, order queue (512 x 5 bits)
     - 5,000
   * - spine
     - ``hj_read_port`` (two)
     - arbitration, address, return capture and steering
     - 2,500
   * - spine
     - ``hj_join_out``
     - pulls, OR combine, output buffer
     - 4,000
   * - spine
     - ``hj_ahb_regs``, ``hj_reg_bridge``
     - AHB-Lite slave, register crossing, counters
     - 2,000
   * - spine
     - ``hj_release_pair`` (two), ``hj_pair_ports`` (four)
     - release OR of a pair, record and configuration registers of a pair
     - (added after the first placement)

The slice rows add up to 23,000 against the specification's 22,000 a slice,
and the spine rows to 16,500 against its 14,000. Synthesis gave more: the
slice has 25,710 cells at a sort batch of 4 (run ``slice_synthesis``) and the
spine 33,910 (run ``top_place``), mostly in the order queue and the output
buffer, which hold two thirds of the spine's flops. Placed, the eight slices
and the spine come to about 257,000 cells.

SRAMs, clock gates and synchronizers sit behind wrappers: ``hj_sram_256x64``
(on ``fakeram_256x64``), ``hj_sram_64x256`` (on ``fakeram7_64x256``),
``hj_clock_gate`` (on the ``ICGx*`` cells) and ``hj_sync``. A slice has four key
banks, one merge buffer and two ROB macros, which makes 56 macros in all and
none in the spine.

``SORT_BATCH`` is the sizing parameter (8 planned, 4 to 16 accepted). It is
set after the first synthesis to bring the slice nearest 22,000 cells, which
gave 25,719 cells at 4, 33,198 at 8 and 50,827 at 16 (run
``slice_synthesis``), so it is 4. The sorter grows quickly with it:

.. list-table::
   :header-rows: 1

   * - ``SORT_BATCH``
     - network stages
     - compare-exchange units
     - pipeline flops (34-bit pairs)
     - ``hj_batch_sort`` cells (estimate)
   * - 4
     - 3
     - 6
     - 408
     - 3,000
   * - 8
     - 6
     - 24
     - 1,632
     - 7,500
   * - 16
     - 10
     - 80
     - 5,440
     - 20,000

Sizes and margins
-----------------

Slot budget and read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is held from the dispatch of its probe until its row is pulled. At one
row a cycle spread evenly, each slice receives 1/8 row a cycle, so a mean
residency of *R* cycles keeps *R*/8 of its 64 slots busy (Little's law). Probes
also hold three unused slot credits each for about six cycles until their
result returns, which is about two slots more.

We budget *R* = 300 cycles, which keeps about 40 slots busy on average and
leaves 24 for the uneven spread of rows over the slices. Over 300 cycles a
slice receives 37.5 rows on average, with a standard deviation between 6 rows
(every probe matches once) and about 12 rows (a quarter of the probes match
four times, the rest not at all), so 24 slots are about two standard
deviations at the wider spread. Running short of slots only stalls the input
for a while and loses nothing. All of this is an estimate.

The table shows where the 300 cycles go for the oldest pair of a batch, which
waits longest. Pairs arrive at a slice every 8 cycles on average. Batches of 8
and 16 close by age at the sustained rate, with about 7 pairs (48 / 8 + 1),
which is why the two columns differ only in the sorter.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - cycles, by ``SORT_BATCH``
     - 4
     - 8
     - 16
   * - dispatch to slot allocation in I3
     - 4
     - 4
     - 4
   * - pair queue
     - 2
     - 2
     - 2
   * - open batch: (``SORT_BATCH`` - 1) x 8, at most ``BATCH_AGE``
     - 24
     - 48
     - 48
   * - sorter: log2 B x (log2 B + 1) / 2 stages
     - 3
     - 6
     - 10
   * - run write
     - 4
     - 7
     - 7
   * - wait for the second run, at most ``BATCH_AGE``
     - 32
     - 48
     - 48
   * - merge of two runs
     - 8
     - 14
     - 14
   * - gather request to address at the port, with arbitration
     - 8
     - 8
     - 8
   * - return of both beats to the ROB
     - 4
     - 4
     - 4
   * - grant, pull and slot credit back
     - 8
     - 8
     - 8
   * - **total without the read**
     - **97**
     - **149**
     - **153**
   * - **read latency allowed within 300 cycles**
     - **about 200**
     - **about 150**
     - **about 150**

Without the age bound a batch of 16 would take 120 cycles to fill and as long
again to find a partner run, which leaves only about 50 cycles for the read.

Pair credits
~~~~~~~~~~~~

Each slice has 16 pair credits, one for each place in its pair queue. A probe
takes four at dispatch, the spine returns four less the match count with the
result, and each ``crd_pair`` pulse returns one when a pair leaves the queue.
The pairs in the queue plus the pairs of probes still between dispatch and I3
cannot exceed the credits taken, which are at most 16, so the queue cannot
overflow whatever happens downstream. A pair's place is always
free before its credit is back at the spine, and a new pair needs at least
four more cycles to reach the slice.

Sixteen places hold four worst-case probes. The loop from dispatch to the
return of a credit is about eight cycles, in which a slice receives one probe
on average, so the count binds only on clustered keys. There it paces the
input to one four-match probe every four cycles for that slice, which is the
rate at which the queue drains anyway.

Gather entries
~~~~~~~~~~~~~~

The credit loop of the ``gat_`` port (slice output register, spine entry,
arbitration, ``gat_credit`` register) is about four cycles. A port delivers one
beat a cycle, so it issues one burst every two cycles, shared by four slices,
and a single slice needs at most one request every two cycles. Two
entries cover four cycles at that rate.

Write buffer and grants
~~~~~~~~~~~~~~~~~~~~~~~

A beat goes to the write buffer only when a pull reads its macro in the same
cycle. One port serves a slice, so a slice gets at most one beat a cycle, and
each pull can push at most one beat into the buffer. A pull needs a grant, and
a grant is given only while buffered beats plus open grants are fewer than
four. A pull turns one open grant into at most one buffered beat, so the sum
never exceeds four and neither does the buffer, even when the memory
controller sends every first beat before any second beat.

The grant loop (``rel_avail``, join merger, ``rel_pull``) takes three to four
cycles, so four grants ahead let a four-match probe pull back to back.

Order queue
~~~~~~~~~~~

The order queue holds one entry per probe with at least one match, from its
result until its last row is pulled. Such a probe holds at least one slot for
that whole time, and there are 8 x 64 = 512 slots, so 512 entries cannot
overflow and the queue needs no credit. An entry is 5 bits wide:
the slice (3 bits) and the count less one (2 bits).

Output buffer
~~~~~~~~~~~~~

Let *P* be the cycles from the spine's pull decision to the row's arrival in
the output register. At the planned registers (the spine's pull register, the
slice's three cycles and the output register) *P* is 5. The join merger pulls
only while fewer than *P* + 1 rows are pulled and not yet sent. A continuous
stream has *P* such rows, one in the output register and the rest in flight,
so it still pulls every cycle.

The buffer holds *P* + 1 = 6 rows of 544 bits, about 3,300 flops, which is
part of why the spine estimate may be low. It has three parts: the output
register, which drives the port pins directly, a skid entry and a FIFO of
four entries. ``m_axis_join_tready`` must hold the output register in the
cycle in which it is low, so it reaches that register's clock gate. Apart
from that it reaches only four flags (``tvalid``, the skid flag, a copy of the
bypass select and the sent flag), each through one gate. The FIFO moves its
head on whenever the skid entry is free, and the skid entry keeps the row
when the output register was held. The pull count learns of each transfer a
cycle late, from the sent flag, and the room check subtracts that transfer.

The FIFO fills only while the output register and the skid entry both hold a
row, so it never holds more than 6 - 2 = 4 rows, and back-pressure of any
length on ``m_axis_join`` loses nothing. For example, take a continuous
stream and ``tready`` low from cycle *t*. Row 1 stays in the output register,
row 2 arrives at *t* and moves into the skid entry, and rows 3 to 6 fill the
FIFO in the next four cycles. Row 7 is not pulled, because rows 1 to 6 are
unsent.

The FIFO's head is picked by a registered one-hot select, and the release
bus is picked last, so the wide paths into the output register are one
AND-OR and two multiplexers deep and the bus passes only one multiplexer.
A simulation check fails if a row is written to a full FIFO.

Throughput
~~~~~~~~~~

The block accepts one record and sends one joined row a cycle. Each read port
delivers one 256-bit beat a cycle, so the two together bring 512 bits, which is
one row a cycle with nothing to spare. A single slice sustains half a row a
cycle, because each row costs a write and a read in each single-port ROB macro
(and each pair a write and a read in the single-port merge buffer). At an even
spread a slice needs 1/8 row a cycle. The full rate therefore relies on the
hash spreading keys evenly over the slices, and short bursts to one slice are
absorbed by its slots and the order queue.

Fixed latencies
---------------

Two latencies are fixed by the specification, and the slice ports add two
more.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - stages
     - cycles
   * - gather return, west pin to the ROB write in the farthest slice, without
       contention
     - spine return register, slice ``rd_`` register, SRAM write
     - 3, against the specification's limit of 5
   * - four-way compare and select
     - bank read in I1, registered in I2, compare and select in I3
     - the cycle after the registered bank read
   * - ``rec_`` to ``res_`` at the slice pins
     - input register, I1, I2, I3, output register
     - 4
   * - ``rel_pull`` to ``rel_`` at the slice pins
     - pull register, macro read, output register
     - 3

The two spare cycles of the gather return allow a pipeline register in the
spine if the wire to pair 0 or pair 3 (about 330 um) does not fit in one cycle.
Simulation checks cover both halves of the gather return. The spine checks
that every beat taken at the west pins is at its slice's ``rd_`` pins one
cycle later with the same slot, beat, response and data, and the slice checks
that its port register writes the beat to its macro in the next cycle unless
a pull holds the macro.

Clocking
--------

A scripted H-tree on M6 and M7 carries ``clk`` from the south pin up the spine
to a root at mid-height. It splits to the quarter heights, then to each pair's
latitude, and ends in stubs to the two slice clock pins. The spine's one tap
comes off a branch at the root whose delay is matched to the slice branches,
in the middle of the spine's register band. The script places large SLVT
buffers in the spine column and writes a report of the nine tap arrivals. The
wires have double spacing at minimum width, because the kit allows M6 and M7
only at 32 nm or at 160 nm and wider (DR-23). The farthest tap is about 750 um of wire from the pin.
Below each tap the tree is built level by level by our own scripts, as
described after the table.

The script draws every wire of the tree itself, down to the pins. A buffer
pin is entered on the tallest rectangle of its M1 shape, and from there the
wire rises on a via stack to M5 and on M5 to an M6 jog at a height of its
own, so the jogs into and out of buffers in one row never meet. Tracks and
jogs keep clear of the M5, M6 and M7 supply straps, and the buffers are
placed so that no pin stands under an M5 strap. Each stub to a slice drops
to M4 in the channel and enters the slice pin on M4, because the slice
keeps M5 to itself up to its edge. The layers inside a via stack get a
patch each, since the via pads alone are under the minimum area.

The trees below the taps are not left to the tool's tree builder. It put
the clock gates on a tree of their own, padded the register tree with delay
buffers to match it and built a full tree again below every gate, so the
latest flops stood about 280 ps below the slice pin and 335 ps below the
spine tap. Our scripts group the loads of each level by k-means on their
positions and put an SLVT buffer at the centre of each group. A clock gate
passes the clock in about the time of a leaf buffer once it is an SLVT
ICGx8DC (slice) or ICGx2 (the spine's five-flop gates), so a gate of up to
40 flops stands with the leaves. A larger gate drives leaves of its own and
goes in one level higher, on the net that brings its flops nearest the mean
of the others. Early branches (slice) and early mains and trunks (spine)
then get slower LVT or RVT flavours of their own buffer until their latest
flop nears that of nine in ten, which took the spread of the spine's flops
from 86 to 53 ps without a cell more.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - slice
     - spine
   * - leaf
     - 30 flops (a gate's own leaves of 30, or of 16 where its flops spread
       over more than 40 um)
     - 30 flops
   * - branch
     - 8 leaves or small gates
     - 10 leaves or small gates
   * - trunk
     - 5 branches or large gates
     - 5 branches
   * - top
     - one BUFx24 root at the centre of the trunks
     - four BUFx24 mains on the tap's net, the six 545-flop gates on the
       tap's or a main's net

The four key banks of a slice share a small H of their own (a buffer
between banks 1 and 2, one between each pair, one beside each bank), so all
four see the clock within 1.2 ps of each other. The bank H and the buffers
of the other three SRAMs are each hung on the tree net that brings them
nearest 30 ps ahead of the flops' mean. Every level costs about 30 to 40 ps
at SS on M4 and M5 wire, and four levels below a tap are the fewest that
reach 7,000 flops at these fan-outs.

.. list-table:: Clock budget at SS, with the measured figures
   :header-rows: 1
   :widths: 34 22 44

   * - part
     - budget
     - measured
   * - clock pin to every tap
     - 300 ps
     - 327 to 337 ps (routed, run ``top_route_tree_wires``)
   * - spread of the nine tap arrivals
     - 20 ps
     - 10.0 ps (routed)
   * - slice tree, pin to flop
     - 150 ps
     - 141 to 220 ps (slice view of the CTS stage)
   * - spine tree, tap to flop
     - 150 ps
     - 188 to 236 ps (flat estimate)
   * - mean of slice flops against spine flops
     - within 30 ps
     - 10.9 ps (flat estimate)
   * - 5% late derate on the whole path
     - 23 ps
     - included in every figure above
   * - insertion delay, clock pin to any flop
     - 473 ps, against 590 ps
     - 567.7 ps (flat estimate)
   * - skew across the hierarchy
     - 100 ps
     - 72.4 ps (flat estimate)

The flat estimate comes from run ``clock_trees``: both levels at their CTS
stage, placement-estimated wires, with the H-tree's own extraction read over
the estimate. The totals meet their limits, but each tree takes 70 to 90 ps
more than its budget, which the skew limit can carry because both trees
take about the same time. Routing will add to these figures, and in run
``top_route_tree_wires`` it added up to 100 ps to the spine tree.

Boundary registers of spine and slice share the clock only up to the root, so
about 300 ps of each clock path is not common. With 5% early and late derates
that costs about 30 ps of hold (2 x 5% x 300 ps) at the slow corner. The spine
keeps its registers in a band about 200 um tall around the root, so most
slice-to-spine paths cross about 100 um of wire. The half of the pin edge of
slices 2 to 5 that faces the band has no such wire, and since all eight slices
share one abstract, every slice port gets a minimum-delay budget that assumes
no wire at all. At the fast corner a port path needs about 66 ps of data delay
against 43 to 53 ps of clock-to-Q, so the budget asks for about 30 ps between
port and flop, including about 6 ps of margin for the difference between block
and flat timing. It is met by delay cells inside the slice, placed before the
abstract is frozen.

The SRAM clock pins are hung on the slice tree about 30 ps early. This takes
most of the SRAMs' 50 ps hold off their input paths, at the cost of 30 ps of
setup on the I1 paths into the banks and the ROB macros. At the CTS stage
the merge buffer is 38 ps ahead of the flops' mean, the ROB macros 21 and
23 ps, and the four banks 19 to 20 ps, because the bank H has three buffers
and even the root's net is too late for more.

The ``hclk`` tree is local to the north end of the spine. In ``shift`` both
trees run at 10 ns.

Power and IR drop
-----------------

Each slice has its own grid: M1 and M2 rails under every row, and pairs of
0.12 um M5 straps (VSS, then VDD 0.192 um east) every 10.7 um from x = 2.36
um. The sixth pair runs over the ends of the rows that stop at the ROB
macros' halo (x = 56.4 um), and the last stands 3.4 um from the core's east edge (5.6 um from the spine-facing die edge),
so no row end is more than about 5 um of rail from a strap of each net. The
top crosses every slice strap with its M6 straps every 10.08 um (the limit
is 25 um), and the M6 bus bands over the slices leave gaps for those vias.
The pairs stand 201.6 um apart, 20 pitches of the M6 straps, so every slice
sees its joins at the same heights: VSS at 2.52 + 10.08 k um and VDD 5.04 um
above, in slice coordinates.

The slice's supply pins are only the M5 patches under those M6 straps
(0.12 x 0.544 um, 209 for each net), and the straps between them stay
under the abstract's M5 blockage. Note that a drop analysis of the top
feeds a block pin at the centre of each of its shapes. With pins as long as
the straps it drew the whole slice current at mid-height, up to 7 um of M5
from a join, and read 58.8 mV at every slice. The slice's sign-off lists the
same join points as its supply sources, so the drop along M5 between joins
is counted in the slice's figure and the top's figure ends at the joins.
The grid stage of the top stops if a patch has no join, so the two lists
must be changed together.

The top's grid is built up from the spine rails:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch for each net
   * - M5 (spine column)
     - 0.312 um, VSS and VDD alternating
     - 5.4 um
   * - M6
     - 0.544 um, over the whole die
     - 10.08 um
   * - M7
     - 0.544 um
     - 10.8 um
   * - M8
     - 1.6 um
     - 10 um
   * - M9
     - 1.6 um, VSS at x = 4.5 + 10 k um, VDD 5 um east
     - 10 um

It is fed from bump pads of 16 um centred at x = 22 + 50 k um, VDD and VSS
rows alternating every 25 um. The M9 offset puts two straps of the pad's own
net under every pad. The top's configuration models each pad by four points
on each of those straps. The rows of the spine column fill the die's
height, so the rails of the bottom and top rows are centred on the die's
edge. pdngen drops the vias of the bottom VSS rail as half outside the die,
which leaves that rail and its cells off the grid. Rows one short of each
edge would cure it, but the legalizer's region check then failed cells of
the register band, so the fault stands for now.

A slice's drop adds to the top's, so the specification's 3% per rail is shared
out:

.. list-table::
   :header-rows: 1

   * - level
     - static drop per rail
   * - ``hj_slice``
     - 1.5%
   * - ``hj_gather``, bumps to the slice join points
     - 1.5%

The first plan gave the slice 0.75% and the top 2.25%. The slice's own grid
cannot reach 0.75%: its worst places are cells at the ends of rows, fed
through the M1 and M2 rails from one side (runs ``slice_ir_trials`` and
``power_grid``). The split is now even and the sum stays at 3% per rail.

The drop is judged at the slow corner (SS, 0.63 V, 100 C), where the
specification's targets stand: 9.45 mV a level and 18.9 mV in all. An SRAM
at 5 mW then draws 7.9 mA. The figures of runs ``slice_ir_trials`` and
``power_grid`` were taken at the typical corner (0.7 V), so they are not
the figures that the limit judges.

Every SRAM macro is counted at 5 mW, which is 35 mW per slice and 280 mW for
the block.

Floorplan
---------

The die is near 295 x 860 um (2.9:1), long axis north-south, between the
memory controller column on the west and the scan-filter engine on the east.
Four pairs of slices stand along a spine column about 40 um wide. Pair *p* (0
at the north, 3 at the south) has ``u_slice{2p}`` on the west, placed R0 with
its pins on its east edge, and ``u_slice{2p+1}`` on the east, placed MY, so the
two ends of a signal sit at the same height across the spine.

.. code-block:: text

                north: AHB-Lite, hclk, hresetn on M5
          +-------------------------------------------+
          |               north end band              |
          |  +---------+   +-------+   +---------+    |
     m0 ->|  | slice 0 |   |       |   | slice 1 |    |
          |  +---------+   |       |   +---------+    |
          |  +---------+   |       |   +---------+    |
     m0 ->|  | slice 2 |   |-------|   | slice 3 |    |
          |  +---------+   | reg.  |   +---------+    |<- streams
          |  +---------+   | band  |   +---------+    |
     m1 ->|  | slice 4 |   |-------|   | slice 5 |    |
          |  +---------+   |       |   +---------+    |
          |  +---------+   |       |   +---------+    |
     m1 ->|  | slice 6 |   |       |   | slice 7 |    |
          |  +---------+   +-------+   +---------+    |
          |               south end band              |
          +-------------------------------------------+
             south centre: clk, rst_n, scan on M5

The outline follows from the slice, which is fixed at RTL freeze from 53%
utilization:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - arithmetic
   * - slice area
     - 115 x 190 um = 21,850 um²
   * - macros per slice
     - five ``fakeram_256x64`` (16.72 x 42.0 um, 702 um² each) and two
       ``fakeram7_64x256`` (33.25 x 46.8 um, 1,556 um² each), 6,623 um²
   * - standard cells per slice at 53%
     - 0.53 x 21,850 - 6,623 = about 4,960 um², about 0.23 um² a cell at
       22,000 cells (estimate)
   * - die width
     - 115 + 12 + 40 + 12 + 115 = 294 um, about 295 um
   * - die height
     - 4 x 190 + 3 x 12 = 796 um of slices and channels, plus end bands of
       about 32 um at the north and south, about 860 um

Every channel, between slices and between a slice and the spine, is at most
12 um. The north end band holds the AHB-Lite slave, the register crossing and
the ``hclk`` tree next to their pins. The south end band holds the clock entry,
the reset synchronizers and the scan pins.

The spine's ``clk`` registers stand in a band around mid-height, at the
H-tree root. The band was first sized at 200 um, but the spine at its synthesized size fills
the column only in a band of 400 um (DR-21), so the ports of pairs 1 and 2
face the band across the channel and rely on the slice's minimum-delay budget
for hold. Along the rest of the spine there are only
repeaters, the per-pair OR gates of the release bus and clock buffers. Every
spine-to-slice path fits in one cycle, the longest (to pair 0 or 3) being near
330 um.

Inside a slice (in its own frame, with the spine to the east) the four key
banks stand in a column along the outer edge, 168 um tall, mirrored so that
their pins face inward, with the key-table logic beside them. The merge buffer
sits in the middle band with the sorter and merger. The two ROB macros stand
near the spine edge, pins toward it, with gaps for the record and gather wires.
The port registers line the spine edge, where the slice has 948 pins on 190 um
of M4, about one pin every four tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``m0_axi_*`` (334)
     - M6
     - beside pairs 0 and 1
   * - west
     - ``m1_axi_*`` (334)
     - M6
     - beside pairs 2 and 3
   * - east
     - ``s_axis_probe_*`` (67), ``m_axis_join_*`` (547)
     - M6
     - mid-height
   * - north
     - ``ahb_*`` (86), ``hclk``, ``hresetn``
     - M5
     - over the spine
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - centre
   * - slice, spine-facing edge
     - every slice port
     - M4
     - whole edge

.. list-table::
   :header-rows: 1

   * - level
     - signal and clock layers
     - supply layers
   * - ``hj_slice``
     - M1 to M5
     - M1 to M5, pins on M5
   * - ``hj_gather``
     - M1 to M7 (buses over the slices on M6, H-tree on M6 and M7)
     - M6 joins, mesh on M8 and M9

The read data from the west pins crosses the west slices on M6 and the joined
rows cross the east slices on M6 to the east pins.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are each asserted asynchronously and
released through a two-stage synchronizer in the spine. Flops behind the
synchronizers that need a reset use a synchronous one, because no ASAP7 scan
flop has an asynchronous reset, so the logic enters reset at the first clock
edge after the reset pin falls. The slices get a synchronous ``rst_n``
through a reset pipeline of the same depth for all eight.

No port takes a transfer while the logic behind it is in reset.
``s_axis_probe_tready``, ``m0_axi_arvalid``, ``m1_axi_arvalid``,
``m0_axi_rready``, ``m1_axi_rready`` and ``m_axis_join_tvalid`` stay low
during a core reset and until the last slice has left it. The spine sends
nothing on a slice port in that time. AHB-Lite cannot refuse an address phase,
so during a core reset the slave answers every transfer with ERROR and does
nothing. During a fabric reset it takes no transfer and shows ``hreadyout``
high with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - seen at the ports
     - inside
   * - core alone
     - as in *Interface*: streams and read ports idle, the access in flight
       and every access during the reset end with ERROR and no effect
     - key table, pipelines, credits, slots, order queue, counters and
       configuration (``GATHER_BASE`` 0, ``BATCH_AGE`` 48) are cleared. The
       crossing's core side leaves reset waiting for the request to be low.
       The ``hclk`` side's abort flag is set asynchronously and stays set until
       the crossing is idle again.
   * - fabric alone
     - as in *Interface*: an access whose request had reached the core is
       done whole, one that had not is not done
     - only the ``hclk`` side of the crossing and the AHB-Lite slave reset. The
       core keeps running with its configuration and records in flight
       complete.
   * - both
     - as for a core reset
     - every flop with a reset is cleared and the crossing starts idle

The memory controller shares the core reset, so no beat of a read issued before
a core reset arrives after it.

Register crossing
-----------------

Registers and counters live in the core domain. ``hj_reg_bridge`` carries an
access across by a four-phase handshake:

1. The AHB-Lite slave captures a selected transfer (``hsel``, ``htrans[1]`` and
   ``hready`` high) in its address phase, and its write data in the data
   phase.
2. The ``hclk`` side loads the address, write data and write flag into the
   crossing registers and raises the request. These registers have no reset
   and hold their values until the next request is raised.
3. The core side sees the request through a synchronizer, takes address, data
   and direction, does the access, and raises the acknowledge with the read
   data held beside it.
4. The ``hclk`` side sees the acknowledge, ends the data phase with OKAY and
   drops the request. The core side drops the acknowledge when it sees the
   request low, and a new request waits for the acknowledge to read low.

``ahb_hreadyout`` is high while no access is pending, so IDLE transfers and
cycles without ``hsel`` get a zero-wait OKAY. A selected transfer is always
captured in its address phase, and only its data phase is extended while the
crossing is busy.

The core side finishes every access within two ``clk`` cycles of seeing the
request. A clear is noted at once and enters the record stream as soon as the
input can take it, with no record accepted before it.

Abort rules
~~~~~~~~~~~

* A core reset sets the ``hclk`` side's abort flag asynchronously. The access
  in flight ends with ERROR (two cycles, the first with ``ahb_hreadyout``
  low), the request drops, and every access while the flag is set ends with
  ERROR. ERROR therefore always means that the access was not done.
* The core side comes out of reset waiting for the request to be low, so it
  never acts on a request raised before its reset.
* After an abort, or after its own reset, the ``hclk`` side raises no request
  until the acknowledge has read low for eight ``hclk`` cycles. A transfer that
  arrives meanwhile is captured, and its data phase is extended until then.
  Eight cycles (15 ns) are longer than the longest time from a request to
  its acknowledge at the ``hclk`` side (three ``clk`` cycles to see the
  request, two to do the access and three ``hclk`` cycles to synchronize the
  acknowledge, about 10.3 ns), so a late acknowledge of an earlier access
  cannot complete a new one.
* Because the crossing registers have no reset, a fabric reset during a
  request leaves the address and data that the core may still be reading
  intact.

The first access after either reset is accepted in its address phase and
completes after at most about 16 ``hclk`` cycles.

Scan
----

Every flop except those in ``hj_sync`` (the synchronizers, the reset
synchronizers and the abort flag) is replaced by a mux-D scan flop after
synthesis. Chains do not mix clocks. Clock gates take ``scan_en`` on their test
enable, so every scan flop shifts.

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - ``hj_slice``
     - four, ``scan_in[3:0]`` to ``scan_out[3:0]``
   * - ``hj_gather``
     - chains 0 to 6 join the 32 slice chains and the spine's ``clk`` flops,
       balanced to within one slice chain. Chain 7 holds the ``hclk`` flops.

A chain that passes from one slice to another crosses taps that split at the
root, and it is covered by the same port hold budgets as the functional paths.

Protocol check
--------------

The ordering protocol (credits, result return, order queue, slots, pulls and
batch closing) is model-checked in Murphi before the ROB, merger and join
merger RTL is written, at the smallest size at which requests collide. The
models, what they leave out and the decisions they forced are described in
*Protocol check*. Note that without the batch age limit a slice whose batch
never fills can hold the head of the order queue while the input waits for
another slice's credits.

Performance figure
------------------

The sustained-workload bench run (``+test=workload``) prints

.. code-block:: text

   FIGURE throughput_pct N

where N = 100 x joined rows / (cycle of the last joined row - cycle of the
first joined row + 1), counting rows at their ``m_axis_join`` handshake. In the
workload the keys spread evenly over the slices, every probe matches once on
average, ``m_axis_join_tready`` stays high and each read port returns one beat
a cycle after a latency well inside the slot budget. The specification's goal
is at least 95.

Targets
-------

Timing is judged at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
at the fast corner (FF, 0.77 V) as well.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - target
     - value
     - judged at
   * - ``clk`` period
     - 0.9375 ns (1.067 GHz)
     - both levels
   * - ``hclk`` period
     - 1.875 ns (533 MHz)
     - top
   * - scan shift period
     - 10 ns
     - both levels
   * - clock uncertainty
     - setup 30 ps, hold 10 ps
     - both levels
   * - port budgets, from the mean clock arrival at the registers
     - read ports 375 ps, streams 420 ps, AHB-Lite 940 ps, scan 2.5 ns in
       ``shift``
     - top
   * - slice port budgets, including the minimum delay of each port
     - given in the slice's sign-off configuration
     - slice
   * - spread of the H-tree tap arrivals
     - at most 20 ps
     - top
   * - insertion delay, clock pin to any flop
     - at most 590 ps
     - flat
   * - clock skew across the hierarchy
     - at most 100 ps
     - flat
   * - hold buffers
     - at most 10% of cell area
     - each level
   * - SLVT cells
     - at most 25% of cells
     - each level
   * - static IR drop per rail
     - 3% in all, 1.5% in a slice and 1.5% at the top, 5 mW per SRAM
     - each level
   * - gather return
     - at most 5 cycles (3 by design)
     - RTL
   * - four-way compare and select
     - the cycle after the registered bank read
     - RTL
   * - slice utilization at RTL freeze
     - 53%
     - slice
   * - channels
     - at most 12 um
     - top
   * - routing layers
     - slice M1 to M5, top M1 to M7, M8 and M9 for power only
     - each level
   * - throughput
     - ``throughput_pct`` at least 95
     - bench
