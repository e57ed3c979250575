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

The cell counts are estimates made before synthesis. The synthesized counts
follow the table.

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
slice has 25,710 cells and 7,054 flops at a sort batch of 4 (run
``slice_synthesis``) and the spine 33,447 cells (run ``join_out_synthesis``),
mostly in the order queue and the output buffer, which hold two thirds of the
spine's flops.

SRAMs, clock gates and synchronizers sit behind wrappers: ``hj_sram_256x64``
(on ``fakeram_256x64``), ``hj_sram_64x256`` (on ``fakeram7_64x256``),
``hj_clock_gate`` (on the ``ICGx*`` cells) and ``hj_sync``. A slice has four key
banks, one merge buffer and two ROB macros, which makes 56 macros in all and
none in the spine.

``SORT_BATCH`` is the sizing parameter (8 planned, 4 to 16 accepted). It is
set after the first synthesis to bring the slice nearest 22,000 cells. Trial
syntheses gave 25,719 cells at 4, 33,198 at 8 and 50,827 at 16 (run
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

The credit loop of the ``gat_`` port is six cycles: the merger's decision,
the slice output register, the spine's capture into the entry, the issue with
its ``gat_credit`` register, the slice input register, and the merger's next
decision. A port delivers one beat a cycle, so it issues one burst every two
cycles, shared by four slices. Two entries let a slice send two requests in
six cycles, a third of a row a cycle, which covers a slice's share of 1/8 row
a cycle at an even spread with room for short bursts.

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

The entries are flops, each entry behind a clock gate of its own. A push is
registered once before it is written, so the data that fans out to all 512
entries leaves a flop. The read takes two cycles: a 32-way select inside
each of the 16 groups of entries, then a 16-way select of the group, each
into a register. A head buffer of four entries covers the two reads in
flight, so the head advances once per cycle while pulls continue. An entry
reaches the head five cycles after its push.

Output buffer
~~~~~~~~~~~~~

Let *P* be the cycles from the spine's pull decision to the row's arrival in
the output register. With the spine's pull register, the slice's three cycles
and the output register, *P* is 5. The join merger pulls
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
one row a cycle with nothing to spare. A single slice sustains at most a
third of a row a cycle, because its two gather entries allow two requests in
the six cycles of the ``gat_`` credit loop (section Gather entries). The merge
buffer comes next, since every pair is written and read in that single-port
buffer and the merger sends at most one request every two cycles. At an even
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
spine if the wire to pair 0 or pair 3 (about 200 um beyond the band) does not
fit in one cycle.
Simulation checks cover both halves of the gather return. The spine checks
that every beat taken at the west pins is at its slice's ``rd_`` pins one
cycle later with the same slot, beat, response and data, and the slice checks
that its port register writes the beat to its macro in the next cycle unless
a pull holds the macro.

Clocking
--------

A scripted H-tree on M6 and M7 carries ``clk`` from its pin at the south
centre (x = 147.5 um, on M5) up the middle of the spine column to a root at
y = 437.2 um, midway between the clock pins of pairs 0 and 3. Three trunk
buffers, the first 1 um above the pin, cut the climb into equal segments of
about 146 um. From the root the tree splits to the quarter heights, then to
each pair's latitude, 100.8 um above and below each quarter point, and ends
in stubs of 32.6 um to the two slice clock pins. The spine's one tap comes
off the root through three stages on folded wires of a slice branch's
lengths, and its last stub is tuned until the tap leads the slice taps by
10 ps at SS. The lead takes half the tap spread that the targets allow, and
it is there because the spine's tree spans a band of 400 um where a slice's
spans 190 um, so the spine's flops came out after the slices' (run
``top_rebuild_2``). The
script places 16 SLVT buffers in the spine column, all BUFx16f except the
spine branch's second and third stages (BUFx10 and BUFx6f), which drive one
tap where a pair buffer drives two slices, and writes a report of the nine
tap arrivals. The wires have double spacing at minimum width, because the
kit allows M6 and M7 only at 32 nm or at 160 nm and wider (DR-23). The
farthest tap is about 770 um of wire from the pin. Below each tap the tree
is built level by level by our own scripts, as described after the tap
tables.

The taps follow from the slice clock pin, which stands 102.25 um above the
slice's south edge on its spine-facing edge, and from the spine's register
band:

.. list-table::
   :header-rows: 1

   * - tap
     - x (um)
     - y (um)
   * - ``u_slice0/clk``, ``u_slice1/clk``
     - 114.94, 180.07
     - 739.60
   * - ``u_slice2/clk``, ``u_slice3/clk``
     - 114.94, 180.07
     - 538.00
   * - ``u_slice4/clk``, ``u_slice5/clk``
     - 114.94, 180.07
     - 336.40
   * - ``u_slice6/clk``, ``u_slice7/clk``
     - 114.94, 180.07
     - 134.80
   * - ``htree_spine_tap`` (the buffer's centre)
     - 147.5
     - 429.8, the middle of the register band

The tap reports of release 1.0 (run ``release_1_0``) give these arrivals:

.. list-table::
   :header-rows: 1

   * - extraction
     - slice taps at SS (ps)
     - spine tap at SS (ps)
     - spread SS / FF (ps)
   * - the tree's own, at the H-tree stage
     - 315.1 to 317.8
     - 316.2
     - 2.7 / 2.4
   * - the routed top's (``make htree-routed-taps``)
     - 337.9 to 342.6
     - 352.1
     - 14.3 / 12.0

The script draws every wire of the tree itself, down to the pins. A buffer
pin is entered on the tallest rectangle of its M1 shape, and from there the
wire rises on a via stack to M5 and on M5 to an M6 jog at a height of its
own, so the jogs into and out of buffers in one row never meet. Tracks and
jogs keep clear of the M5, M6 and M7 supply straps, and the buffers are
placed so that no pin stands under an M5 strap. Each stub to a slice drops
to M4 in the channel and enters the slice pin on M4, because the slice
keeps M5 to itself up to its edge. The layers inside a via stack get a
patch each, since the via pads alone are under the minimum area.

The trees below the taps are not left to the tool's tree builder. It put the
clock gates on a tree of their own, padded the register tree with delay
buffers to match it and built a full tree again below every gate, so the
latest flops stood about 280 ps below the slice pin and 335 ps below the spine
tap (run ``top_route_tree_wires``). Our scripts group the loads of each level
by k-means on their positions and put an SLVT buffer at the centre of each
group. A clock gate passes the clock in about the time of a leaf buffer once
it is an SLVT ICGx8DC (slice) or ICGx2 (the spine's five-flop gates), so a
gate of up to 40 flops stands with the leaves, unless its flops spread over
more than 30 um (half the perimeter of their box, spine only). Such a gate
drives them through buffers of its own and stands one level up. A larger
gate in the slice drives leaves of its own and goes in higher up, on the
root or trunk net that brings its flops nearest the mean of the others. The
spine's large gates, the skid entry and the four FIFO entries of the join
merger with 545 flops each, are cloned instead. Each clone drives a group of
about five leaves from the group's centre and stands with the branches, so
no gated net runs along the band. As single gates with a level of mid
buffers below them, their gated nets ran about 200 um of M5, and their flops
were the spine's latest, 30 ps after the rest (run ``top_rebuild_2``). The
tap's net and the mains' and trunks' nets, which run up to 125 um along the
band, get double spacing on M4 to M7 against coupling. The kit allows wider
wires there only from 0.12 um (M4, M5) or 0.16 um (M6, M7). In the
spine, early mains and trunks then get slower LVT or RVT flavours of their own
buffer until their latest flop nears that of nine in ten, which narrows the
spread of the spine's flops without a cell more. The slice tree has no such
trim, because its second form, with the trim and smaller leaves under widely
spread gates, failed at global route (run ``slice_closure``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - slice
     - spine
   * - leaf
     - 30 flops, ungated or of one large gate
     - 30 flops, ungated or of one large gate
   * - branch
     - 8 leaves or small gates
     - 10 leaves or small gates
   * - trunk
     - 5 branches or large gates
     - 5 branches, spread gates or clones of the five 545-flop gates
   * - top
     - one BUFx24 root at the centre of the trunks
     - 4 trunks to a BUFx24 main, the mains on the tap's net

The four key banks of a slice share a small H of their own (a buffer
between banks 1 and 2, one between each pair, one beside each bank), so all
four see the clock at nearly the same time. The bank H and the buffers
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
     - slice taps 322.8 to 326.2 ps and spine tap 312.0 ps routed, flow's
       extraction (run ``top_rebuild_5``)
   * - spread of the nine tap arrivals
     - 20 ps
     - 14.2 ps routed, with the spine tap's lead of 10 ps (run
       ``top_rebuild_5``), 9.6 ps in run ``top_rebuild_4``
   * - slice tree, pin to flop
     - 150 ps
     - 118.6 to 217.2 ps in the first form (slow view, run
       ``slice_eco_reroute``), 142.9 to 211.7 ps with cloned gates (run
       ``slice_clock_skew``)
   * - spine tree, tap to flop
     - 150 ps
     - 164.1 to 209.0 ps routed, flow's extraction (run
       ``top_rebuild_5``), where the single large gates had taken it to
       280.9 ps (run ``top_rebuild_2``)
   * - mean of slice flops against spine flops
     - within 30 ps
     - 14.7 ps flat routed, slice 549.1 ps and spine 534.4 ps (run
       ``top_rebuild_5``), 47.5 ps before the gates were cloned (run
       ``top_rebuild_2``)
   * - 5% late derate on the whole path
     - 23 ps
     - included in every figure above
   * - insertion delay, clock pin to any flop
     - 473 ps, against 590 ps
     - 576.9 ps flat routed (run ``top_rebuild_5``), 638.5 ps before the
       gates were cloned (run ``top_rebuild_2``)
   * - skew across the hierarchy
     - 100 ps
     - 68.2 ps flat routed, on the slice with cloned gates (run
       ``top_rebuild_5``), 103.4 ps on the first tree form (run
       ``top_rebuild_4``)

The CTS-stage figures time both levels flat on placement-estimated wires, with
the H-tree's own extraction read over the estimate. There the totals met their
limits, though each tree took 70 to 90 ps more than its budget, which the skew
limit could carry because both trees took about the same time. Both trees are
balanced on those estimates, and the spine tree's nets are routed on M2 and M3
like any signal, now on M4 to M7. Routing made the spine tree about 90 to 110
ps later, so the routed insertion and skew first missed their limits (DR-25).
With the spine's large gates cloned and the slice's spread gates cloned, both
are met flat on the routed levels (run ``top_rebuild_5``).

The spine tree is now built on a clock wire estimate of 22.8 ohm/um and
0.220 fF/um, which the release's routed extraction gives its long clock
nets, and the H-tree keeps a free track beside its M6 and M7 wires while
the routers run. The taps then arrive as the tree's own extraction has
them, and the slice flops meet the insertion limit (469.1 to 571.8 ps flat).
The spine flops still reach 638.5 ps. The latest are below the join
merger's FIFO gates, whose gated nets run about 200 um along the band.

Boundary registers of spine and slice share the clock only up to the root, so
about 300 ps of each clock path is not common. With 5% early and late derates
that costs about 30 ps of hold (2 x 5% x 300 ps) at the slow corner. The spine
keeps its registers in a band 400 um tall around the root. Paths to pairs 0
and 3 run along the spine from the band's ends, but the pin edges of slices
2 to 5 face the band across the channel with almost no wire, and since all
eight slices share one abstract, every slice port gets a minimum-delay
budget that assumes no wire at all. At the fast corner a port path needs
about 66 ps of data delay against 43 to 53 ps of clock-to-Q, so the budget
asks for about 30 ps between port and flop, including about 6 ps of margin
for the difference between block and flat timing. It is met by delay cells
inside the slice, placed before the abstract is frozen.

The SRAM clock pins are hung on the slice tree about 30 ps early. This takes
most of the SRAMs' 50 ps hold off their input paths, at the cost of 30 ps of
setup on the I1 paths into the banks and the ROB macros. At the CTS stage
the four banks are only 19 to 20 ps ahead of the flops' mean (run
``clock_trees``), because the bank H has three buffers and even the root's
net is too late for more.

The ``hclk`` tree is local to the north end of the spine, where ``hclk``
enters beside the AHB-Lite pins. In ``shift`` both trees run at 10 ns.

Power and IR drop
-----------------

Each slice has its own grid: M1 and M2 rails under every row, and pairs of
0.12 um M5 straps (VSS, then VDD 0.192 um east) every 10.7 um from x = 2.36
um, eleven pairs in all. The sixth pair runs over the ends of the rows
that stop at the ROB macros' halo (x = 56.4 um), and the last stands 3.4 um
from the core's east edge (5.6 um from the spine-facing die edge), so no row
end is more than about 5 um of rail from a strap of each net. The top
crosses every slice strap with its M6 straps every 10.08 um (the limit is
25 um), and the M6 bus bands over the slices leave gaps for those vias. The
pairs stand 201.6 um apart, 20 pitches of the M6 straps, so every slice
sees its joins at the same heights: VSS at 2.52 + 10.08 k um and VDD 5.04 um
above, in slice coordinates, 19 of each. In the build of run
``release_1_0`` all 3,344 patches of the eight slices are joined, and no
step between joins along a strap is longer than 10.08 um.

The slice's supply pins are only the M5 patches under those M6 straps (0.12 x
0.544 um, 209 for each net), and the straps between them stay under the
abstract's M5 blockage. Note that a drop analysis of the top feeds a block pin
at the centre of each of its shapes. With pins as long as the straps it drew
the whole slice current at mid-height, up to 7 um of M5 from a join, and read
58.8 mV at every slice (run ``power_grid``). The slice's sign-off lists the
same join points as its supply sources, so the drop along M5 between joins is
counted in the slice's figure and the top's figure ends at the joins. The grid
stage of the top stops if a patch has no join, so the two lists must be
changed together.

The top's grid is built up from the spine rails:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch for each net
   * - M5 (spine column)
     - 0.312 um, VSS at x = 0.3 + 5.4 k um, VDD 2.7 um east
     - 5.4 um
   * - M6
     - 0.544 um over the whole die, VSS at y = 4.824 + 10.08 k um, VDD
       5.04 um above
     - 10.08 um
   * - M7
     - 0.544 um, VSS at x = 3.0 + 10.8 k um, VDD 5.4 um east
     - 10.8 um
   * - M8
     - 1.6 um, VSS at y = 2 + 10 k um, VDD 5 um above
     - 10 um
   * - M9
     - 1.6 um, VSS at x = 4.5 + 10 k um, VDD 5 um east
     - 10 um

It is fed from bump pads of 16 um in six columns centred at x = 22 + 50 k um.
VDD pads stand in 17 rows at y = 30 + 50 k um and VSS pads in 16 rows at y =
55 + 50 k um, 102 and 96 pads. The M9 offset puts two straps of the pad's own
net under every pad. The top's sign-off configuration models each pad by four
points on each of those straps, 2 and 6 um either side of the pad's centre,
which makes 816 VDD and 768 VSS source points. The core starts one row in
from the die's bottom and top edges, so that no rail lies on the die edge,
where pdngen would drop its vias as half outside the die (run
``top_edge_rail``). The grid stage stops unless both nets are in one piece
and inside the die.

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

At SS the slice drops 1.22% on VDD and 1.32% on VSS in its whole sign-off
run, and the top 0.88% on VDD and 0.82% on VSS in the sign-off IR check of
run ``top_rebuild_10``.

Floorplan
---------

The die is near 295 x 860 um (2.9:1), long axis north-south, between the
memory controller column on the west and the scan-filter engine on the east.
Four pairs of slices stand along a spine column 41.7 um wide. Pair *p* (0
at the north, 3 at the south) has ``u_slice{2p}`` on the west, placed R0 with
its pins on its east edge, and ``u_slice{2p+1}`` on the east, placed MY, so the
two ends of a signal sit at the same height across the spine.

.. code-block:: text

                north: AHB-Lite, hclk, hresetn on M5
          +-------------------------------------------+
          |               north end band              |
          |  +---------+   +-------+   +---------+    |
          |  | slice 0 |   |       |   | slice 1 |    |
          |  +---------+   |-------|   +---------+    |
          |  +---------+   |       |   +---------+    |
     m0 ->|  | slice 2 |   |       |   | slice 3 |    |
          |  +---------+   | reg.  |   +---------+    |<- streams
          |  +---------+   | band  |   +---------+    |
     m1 ->|  | slice 4 |   |       |   | slice 5 |    |
          |  +---------+   |-------|   +---------+    |
          |  +---------+   |       |   +---------+    |
          |  | slice 6 |   |       |   | slice 7 |    |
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
   * - as placed
     - slice 115.128 x 190.080 um, channels 11.52 um, spine column 41.7 um,
       die 295.002 x 859.950 um with end bands of 32.5 um

Every channel, between slices and between a slice and the spine, is 11.52 um,
within the limit of 12 um. The top 40 um of the spine column hold the
AHB-Lite slave, the ``hclk`` side of the register crossing and the fabric
reset synchronizer, next to their pins, with the short ``hclk`` tree. The
core side of the crossing and the core reset synchronizer stand in the
register band. The south end band holds only the H-tree's first trunk buffer
and repeaters on the wires from the south pins.

The spine's ``clk`` registers stand in a band around mid-height, at the H-tree
root. The band was first sized at 200 um, but the spine at its synthesized
size fills the column only in a band of 400 um (DR-21), from y = 230.0 to
630.0 um, so the ports of pairs 1 and 2 face the band across the channel and
rely on the slice's minimum-delay budget for hold. Along the rest of the spine
there are only repeaters, the per-pair OR gates of the release bus and clock
buffers. Pair 0 spans y = 637.3 to 827.4 um and pair 3 y = 32.5 to 222.6 um,
so the farthest slice pin lies about 200 um along the spine from the band's
end, and each spine-to-slice path has one cycle for that distance.

Inside a slice (in its own frame, with the spine to the east) the four key
banks stand in a column along the outer edge, 171.6 um tall, mirrored so that
their pins face inward, with the key-table logic beside them. The merge buffer
sits in the middle band with the sorter and merger. The two ROB macros stand
near the spine edge, pins toward it, with gaps for the record and gather wires.
The port registers line the spine edge, where the slice has 948 pins on 190 um
of M4, one every four tracks (0.192 um).

The slice's pins are grouped by interface from south to north. Each half of
the release data is centred on the ROB macro that it is read from, and the
other groups share the edge between them with equal gaps (0.54 um in the
build of run ``slice_closure``):

.. list-table::
   :header-rows: 1

   * - group, south to north
     - pins
     - from y (um)
   * - ``rel_data[255:0]``, beside ROB macro 0
     - 256
     - 0.97
   * - ``rd_*``
     - 266
     - 50.65
   * - ``clk``, ``rst_n``
     - 2
     - 102.25
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - 103.16
   * - ``rec_*``
     - 71
     - 105.42
   * - ``cfg_*``
     - 9
     - 119.58
   * - ``res_*``
     - 4
     - 121.84
   * - ``gat_*``
     - 36
     - 123.13
   * - ``crd_pair``, ``evt_*``
     - 3
     - 130.57
   * - the other ``rel_*``
     - 36
     - 131.68
   * - ``rel_data[511:256]``, beside ROB macro 1
     - 256
     - 139.21

Within a group the pins follow the dictionary order of their names. The
east slices are mirrored, so their pins stand at the same heights on their
west edge.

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
     - beside pair 1, from the middle channel north
   * - west
     - ``m1_axi_*`` (334)
     - M6
     - beside pair 2, from the middle channel south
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
     - centre, ``clk`` on the die's centre line
   * - slice, spine-facing edge
     - every slice port
     - M4
     - whole edge, in the groups above

.. list-table::
   :header-rows: 1

   * - level
     - signal and clock layers
     - supply layers
   * - ``hj_slice``
     - M1 to M5, pins on M4
     - M1, M2 and M5, pins on M5
   * - ``hj_gather``
     - M1 to M7 (buses over the slices on M6, H-tree on M6 and M7)
     - M1, M2 and M5 in the spine column, M6 joins, M7, mesh on M8 and M9

The read data from the west pins crosses the west slices on M6 and the joined
rows cross the east slices on M6 to the east pins.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are each asserted asynchronously and
released through a two-stage synchronizer in the spine. Flops behind the
synchronizers that need a reset use a synchronous one, because no ASAP7 scan
flop has an asynchronous reset, so the logic enters reset at the first clock
edge after the reset pin falls. The handshake outputs of the core ports are
also gated with the output of a reset synchronizer, which drops them at once.
Each port group (the probe stream, each read port, the joined-row stream)
has a synchronizer of its own beside its pins, because the core
synchronizer's net reaches every synchronous reset of the spine and was too
slow for an output (run ``top_rebuild_7``). Synthesis keeps every
synchronizer's flops, so that it cannot join these copies.

The slices get a synchronous ``rst_n`` through a reset pipeline of two
``clk`` stages, the second in each pair's port registers, so all eight leave
reset at the same edge. A start counter in the spine then holds the slice
ports, the credits, the read ports' ``rready`` and the slice event counting
for six more cycles, which lets a slice register its ``rst_n`` more than once
before use. What each port does during and after each reset is given in
*Interface*, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - inside
   * - core alone
     - The key table, pipelines, credits, slots, order queue, counters and
       configuration (``GATHER_BASE`` 0, ``BATCH_AGE`` 48) are cleared. The
       crossing's core side leaves reset waiting for the request to be low.
       The ``hclk`` side's abort flag is set at once by ``rst_n`` and clears
       four ``hclk`` edges after ``rst_n`` rises.
   * - fabric alone
     - Only the ``hclk`` side of the crossing and the AHB-Lite slave reset.
       The core keeps running with its configuration, and records in flight
       complete.
   * - both
     - Every flop with a reset is cleared and the crossing starts idle.

The memory controller shares the core reset, so no beat of a read issued before
a core reset arrives after it.

Register crossing
-----------------

Registers and counters live in the core domain. ``hj_reg_bridge`` carries an
access across by a four-phase handshake:

1. The AHB-Lite slave captures a selected transfer (``hsel``, ``htrans[1]`` and
   ``hready`` high) in its address phase, and its write data in the data
   phase.
2. Once the crossing is ready, the ``hclk`` side loads the address, write
   data and write flag into the crossing registers and raises the request.
   These registers have no reset and hold their values until the next
   request is raised.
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

* A core reset clears the ``hclk`` side's core flag (a reset synchronizer on
  ``hclk``) at once, and the request is held low while the flag is down. The
  state machine sees the reset through a second synchronizer, two or three
  ``hclk`` edges later, so a request that it raises in that time never
  leaves the flop. The request therefore reads low for at least one ``hclk``
  cycle after every core reset, and because ``hclk`` is no faster than half
  of ``clk``, the core side samples that low level at least once after its
  own reset.
* The core side comes out of reset waiting for the request to be low, so it
  never acts on a request raised before or during its reset.
* An access whose request was up when the reset was seen goes back to
  pending. The core may have done it before its reset, which undid it, but
  cannot do it after. Once the core is back and the link is quiet, the
  request is raised again and the access completes with OKAY.
* A pending access that sees the core down for six ``hclk`` cycles ends with
  ERROR (two cycles, the first with ``ahb_hreadyout`` low), with its request
  low. The wait lets an access that comes as the core leaves reset go
  through, since the flag clears only four ``hclk`` edges after ``rst_n``
  rises. ERROR therefore always means that the access was not done, or that
  the reset undid it.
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
* A transfer is captured even while the fabric reset synchronizer still
  releases, because the master may start one in the first cycle after
  ``hresetn`` rises. The capture is held for one more edge in reset, which
  covers a synchronizer that resolves an edge late, but only while the
  synchronizer's first stage is high. A new fabric reset clears that stage at
  once, so ``ahb_hreadyout`` is high from the first edge of the reset, also
  when the flag that holds the capture powers up set (run
  ``gatesim_power_up``).

Scan
----

Every flop except those in ``hj_sync`` (the synchronizers, the reset
synchronizers and the abort flag) is replaced by a mux-D scan flop after
synthesis. Chains do not mix clocks. Clock gates take ``scan_en`` on their test
enable, so every scan flop shifts. The scan flops' output is inverted, so a
value shifted through a chain of odd length comes out inverted.

The slice has four chains, ``scan_in[k]`` to ``scan_out[k]``. Its flops are
cut into four bands of equal count from south to north, one chain a band.
Each chain starts and ends near the spine-facing edge, running west through
the lower half of its band and back east through the upper half in columns of
5 um. After the clock tree it is stitched again leaf by leaf, so that
neighbours share their clock. In the build of run ``slice_closure`` the 7,054
flops make chains of 1,763, 1,764, 1,763 and 1,764 flops.

At the top, slice chain *k* of ``u_slice{s}`` is chain number 4 *s* + *k*
of 32, and it joins top chain (7 x (4 *s* + *k*)) / 32, so chains 0 to 6
each pass four or five slice chains in order and differ by at most one slice
chain. The RTL wires the slice chains in series, and the stitching after
placement puts a group of the spine's ``clk`` flops at the head of each
chain, between ``scan_in`` and its first slice. The spine's flops are cut
into seven groups by height, chain 0 taking the southernmost, and after the
clock tree each group is threaded again leaf by leaf. Chain 7 holds the
``hclk`` flops of the north end alone. The routed netlists of run
``top_rebuild_9`` give these lengths, and its scan shift simulation
shifted a pattern through all eight chains (17,346 bits, none wrong):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - spine flops
     - slice chains, in shift order
     - flops
   * - 0
     - ``clk``
     - 1,279
     - ``u_slice0`` 0 to 3, ``u_slice1`` 0
     - 10,096
   * - 1
     - ``clk``
     - 1,279
     - ``u_slice1`` 1 to 3, ``u_slice2`` 0 and 1
     - 10,097
   * - 2
     - ``clk``
     - 1,279
     - ``u_slice2`` 2 and 3, ``u_slice3`` 0 and 1
     - 8,333
   * - 3
     - ``clk``
     - 1,280
     - ``u_slice3`` 2 and 3, ``u_slice4`` 0 to 2
     - 10,097
   * - 4
     - ``clk``
     - 1,279
     - ``u_slice4`` 3, ``u_slice5`` 0 to 2
     - 8,333
   * - 5
     - ``clk``
     - 1,279
     - ``u_slice5`` 3, ``u_slice6`` 0 to 3
     - 10,097
   * - 6
     - ``clk``
     - 1,280
     - ``u_slice7`` 0 to 3
     - 8,334
   * - 7
     - ``hclk``
     - 99
     - none
     - 99

Where a chain passes from the spine to a slice, or from one pair to the
next, its two ends are clocked from taps that split at the root (the spine's
groups and chain 3 from pair 1 to pair 2) or at a quarter point (chains 1
and 5). These hops are covered by the same port hold budgets as the
functional paths.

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
