Design review
=============

The architecture was reviewed before design work by reviewers who had taken no
part in it and were given only the requirements and the architecture. Each
hunted one kind of failure (ordinary operation, limits with errors and mode
changes, and budgets), worked concrete cases through it and reported only
faults shown by a failing case. A second reading of the architecture later
found DR-16 to DR-20, the trial implementation DR-21 to DR-23, the first full pass DR-24, and a review of the closure changes (clock trees, IR-drop split, join merger output stage) DR-25 to DR-29. The fixes of
DR-1 to DR-20 are part of the specification.

Covers marked *planned* have not run yet. Every bench run named here passes.
Bench runs are named by their plusargs, and the protocol models are described
in *Protocol check*.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 28 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - serious
     - Four build records share key K and then 16 probes of K arrive back to
       back. All go to one slice and take its 64 slots, and I3 emits four pairs
       a cycle for 16 cycles into a merge buffer that takes one a cycle. About
       30 pairs are lost, their slots never complete and the order queue stops.
     - Pair credits per slice in the spine, four per probe, with a pair queue
       that takes four pairs a cycle (sized again in DR-16).
     - ``+test=clustered`` at the chosen batch size, which is also the
       smallest (4), and the protocol model
   * - DR-2
     - serious
     - A slice has 30 completed rows at its head while the memory controller
       returns 32 first beats back to back. Pulls block the ROB macros, every
       first beat goes to macro 0, and a write buffer would need about 16
       places. One lost beat stops the order queue.
     - Pulls have priority, a write buffer of four beats, and a row is granted
       only while buffered beats plus open grants are fewer than four.
     - ``+test=interleave`` (all first beats, then all second beats,
       while a full slice drains), asserting that no beat is dropped
   * - DR-3
     - serious
     - With two grants ahead and a grant loop of three to four cycles, a probe
       whose four rows sit in one slice takes five or six cycles, 0.67 to 0.8
       row a cycle.
     - Up to four grants ahead, bounded by the write buffer of DR-2.
     - ``+test=interleave``, which reports rows a cycle on
       four-match probes over every slice
   * - DR-4
     - serious
     - A sliding two-way merge that refills a way with the next run, lowest
       page first, starves the oldest run when pages fall along the stream.
       Rows then leave in bursts at about 0.77 row a cycle.
     - The merger takes the two oldest closed runs and merges them to the end
       before starting the next two.
     - ``+test=descending``, with the throughput figure
   * - DR-5
     - serious
     - With ``gat_valid`` and a ready both registered, a lone requester issues
       one gather twice, and when ``arready`` falls a request counted as taken
       is never issued, so its slot never completes.
     - ``gat_`` uses credits, with two entries per slice in the spine and a
       ``gat_credit`` pulse for each entry freed.
     - ``+test=backpressure`` (``arready`` low for 200 cycles, then
       random) and ``+test=random``, each checking that every slot is
       gathered once
   * - DR-6
     - serious
     - ``rst_n`` pulses for one cycle during an AHB write of ``GATHER_BASE``.
       The core leaves reset still seeing the request and does the write after
       the ``hclk`` side has answered ERROR, and a stale acknowledge can
       complete the first access after the reset.
     - The core side leaves reset waiting for the request to be low. The
       ``hclk`` side holds the request low while its core flag is down, so the
       core never sees a request raised during its reset, raises an
       interrupted access again once the core is back, answers ERROR only
       after six cycles of the core down, and raises no request until the
       acknowledge has read low for eight ``hclk`` cycles.
     - ``+test=core_reset`` (``test_short_core_resets``: resets of one and two
       ``clk`` cycles just after a write's address phase, behind a read, and
       just before it, each ending ERROR without effect or OKAY with it; a
       reset during a write and during a read, and an access in the first
       cycle after the reset), ``+test=core_reset_window`` (1,224 cases of
       reset offset and length), ``+test=fabric_reset``, protocol model
   * - DR-7
     - serious
     - The kit's ``fakeram_256x64`` model ORs a write into the old word. A
       build of key 0x0F over a cleared word holding 0xF0 leaves 0xFF, so the
       probe of 0x0F misses and a probe of 0xFF matches.
     - Our own models of both macros overwrite the word and drive X after a
       cycle without a read. The logic uses SRAM output only in the cycle after
       a read.
     - ``+test=clear`` (build, clear, build other keys into the same
       sets, probe old and new keys)
   * - DR-8
     - minor
     - A core reset set the idle-flush count to zero, which turned the flush
       off, so a stream that stops mid-batch without ``tlast`` deadlocks.
       ``tlast`` on a dropped record did not close batches.
     - Batches close by age (``BATCH_AGE``, 48 after reset, a write of 0
       ignored), and ``tlast`` on a dropped record closes them too.
     - ``+test=stall`` (stream stops mid-batch without ``tlast``, and
       ``tlast`` on a record of unknown kind)
   * - DR-9
     - minor
     - At ``SORT_BATCH`` = 16 the oldest pair waits about 250 cycles before its
       gather, which leaves about 50 cycles of the slot budget for the read.
     - The age bound limits the wait at every batch size, and the
       specification gives the slot budget for 4, 8 and 16.
     - ``+test=workload`` at the chosen batch size
   * - DR-10
     - serious
     - Taps at 300 ps, slice trees at 200 ps and a spine tree of 250 ps that
       reaches 420 um from one tap use 70 of the 100 ps skew budget before the
       trees' own skew, and the worst flop reaches about 604 ps with the late
       derate.
     - The spine's registers stand in a 200 um band around the root, so its
       one tap serves a 150 ps tree. Large buffers on double-width wires reach
       every tap in 300 ps, and the slice tree is kept within 30 ps of the
       spine tree. A spine tap beside each pair was not taken, because the
       spine has one tap.
     - tap report of the H-tree script (run ``top_htree``); planned:
       insertion and skew at the top's clock tree stage, flat timing
   * - DR-11
     - serious
     - Boundary registers share the clock only to the root, so a slice flop
       facing a spine flop across a channel needs about 66 ps of data delay at
       FF against 43 to 53 ps of clock-to-Q, about -20 ps on about 370 paths.
     - The spine's register band puts about 100 um of wire on most boundary
       paths, and slice ports get a minimum-delay budget (completed by DR-19).
     - planned: flat hold timing at the fast corner, hold-buffer share at the
       slice
   * - DR-12
     - serious
     - Slice sign-off feeds the slice over its whole M5 straps, but at the top
       current enters only where the top's vias land. With joins 45 um apart
       the drop along slice M5 is about 12 mV (1.7%) and shows in neither
       level's figure.
     - The top joins every slice strap from M6 at most 25 um apart, the slice
       lists the same points as its sources, and bumps are modelled by their
       pad footprint.
     - planned: sign-off IR at both levels
   * - DR-13
     - serious
     - ORing the eight 547-bit release buses at mid-height puts about 2,200
       wires down the north half of the spine, about 95% of its vertical
       tracks.
     - The two slices of a pair are ORed at the pair's latitude and one bus
       runs from pair to pair, about 720 wires (30%).
     - planned: top global route, overflow, and the setup timing of the
       release path
   * - DR-14
     - minor
     - 115 + 12 + 40 + 12 + 115 = 294 um does not fit a 280 um die.
     - The die is near 295 x 860 um, and the east and west pins are on M6
       over the slices.
     - the floorplan check script, in CI
   * - DR-15
     - minor
     - The SRAMs' 50 ps hold needs about five buffers on each of 852 SRAM
       inputs per slice, about 454 um² with scan against a 10% limit of about
       496 um².
     - The SRAM clock pins are hung on the tree about 30 ps early.
     - hold-buffer share at the slice's clock tree (run ``slice_route``)
   * - DR-16
     - serious
     - With pair credits pooled over the pair queue, open batch, sorter and
       run writer (40 per slice), ten back-to-back probes of a key with four
       build records take all 40 credits. The 16-place pair queue receives 40
       pairs in ten cycles and drains one a cycle, so pairs are lost.
     - Pair credits count only the 16 pair-queue places, ``crd_pair`` pulses
       when a pair leaves the queue, and the queue output stalls while the
       open batch, sorter or run writer cannot take a pair.
     - ``+test=clustered`` (runs of back-to-back four-match probes, with
       ``arready`` low), protocol model
   * - DR-17
     - serious
     - The table clear had no scope and no order against accepted records, so
       build records waiting behind a stalled probe entered the table after
       the clear and survived it.
     - The spine places the clear in the record stream (``tready`` low for one
       cycle), and it reaches every slice as ``cfg_clear`` in record order. It
       clears only the valid bits, and earlier matches complete.
     - ``+test=clear`` (clear written with records in flight, and with build
       records held behind a probe stalled on credits)
   * - DR-18
     - serious
     - A fabric reset alone during a write request cleared the crossing's
       address and data while the core could still capture them, which wrote
       a corrupted configuration.
     - The crossing's address, write data and write flag registers have no
       reset and hold until the next request is raised.
     - ``+test=fabric_reset`` (writes of ``BATCH_AGE`` and of both halves
       of ``GATHER_BASE`` cut by a fabric reset under traffic)
   * - DR-19
     - serious
     - Half the pin edge of each of the four middle slices faces the spine's
       register band, so about 1,900 boundary paths lack the 100 um of wire
       that DR-11 counts on for hold.
     - Every slice port gets a minimum-delay budget that covers the uncommon
       clock path with no wire, met by delay cells between port and flop
       inside the slice before its abstract is frozen. Flat hold timing checks
       the result.
     - planned: flat hold timing at the fast corner, hold-buffer share at the
       slice
   * - DR-20
     - serious
     - Holding ``ahb_hreadyout`` low after an abort or a reset breaks
       AHB-Lite. An IDLE transfer must get a zero-wait OKAY, and an address
       phase cannot be refused.
     - ``ahb_hreadyout`` is high while no access is pending. A selected
       transfer is always captured in its address phase, and only its data
       phase is extended while the crossing waits.
     - ``+test=core_reset``, ``+test=fabric_reset`` and ``+test=registers``
       (transfers during each reset and in the first cycle after it, IDLE
       after ERROR, wait states of another slave)
   * - DR-21
     - serious
     - The spine synthesizes to about 39,400 cells, 2.7 times its estimate of
       14,000, which a register band of 200 um cannot hold. With the band at
       400 um the ports of pairs 1 and 2 lie about 12 um of channel from it,
       and the spine tree spans twice the height that its 150 ps budget
       assumed.
     - The band is 400 um tall. Hold at pairs 1 and 2 rests on the slice
       ports' minimum-delay budget of DR-19. The spine tree's budget is open.
     - top placement runs (``top_place`` to ``top_place_budget_view``);
       planned: flat hold timing, the top's clock tree
   * - DR-22
     - serious
     - The H-tree reaches its taps in 314 ps at SS against 300 ps, and the
       slice tree's mean is 203 ps against 150 ps, spread 172 to 234 ps. The
       latest slice flop is then about 602 ps from the pin, over the 590 ps
       limit before the 5% derate.
     - None yet. The slice tree needs fewer levels above and below its clock
       gates.
     - runs ``top_htree`` and ``slice_route``; planned: the insertion script
   * - DR-23
     - minor
     - The kit allows M6 and M7 wires only at 32 nm or at 160 nm and wider,
       so the double-width H-tree wires of the architecture are not legal.
     - The tree uses minimum width with doubled spacing.
     - run ``top_htree``
   * - DR-24
     - serious
     - The slice's share of the IR-drop limit, 0.75% of 3%, is out of reach
       of its grid: with joins every 10.08 um the routed slice drops 1.71% on
       VDD and 1.75% on VSS, worst at clock buffers fed through the M1 and M2
       rails, while the top's mean drop is 0.5%.
     - The split is 1.5% in a slice and 1.5% at the top, and the sum stays at
       3% per rail.
     - sign-off ``ir`` at both levels (runs ``slice_ir_trials`` and
       ``top_route_tree_wires``)
   * - DR-25
     - serious
     - The trees of both levels are balanced on unrouted wires, with 22 ps
       of insertion left (567.7 ps flat). The last routed top added up to
       100 ps to the spine tree alone, which would take insertion to about
       668 ps and the gap between the slice and spine means from 10.9 ps to
       about 110 ps, over the skew limit.
     - Both levels are judged again on routed parasitics, and the spine tree
       is shortened there if routing moves it. The budget table names the
       stage of each figure.
     - flat timing on the routed databases of both levels (run
       ``release_1_0``: 674.8 ps and 183.5 ps; run ``top_rebuild_2``, with
       the spine tree built on a clock wire estimate from the routed
       extraction and the H-tree kept clear of bus wires: 638.5 ps and
       169.4 ps; run ``top_rebuild_4``, with the large spine gates cloned
       and the spine tap 10 ps ahead: 577.8 ps, met, and 103.4 ps, open,
       all of it the slice tree's own spread; run ``top_rebuild_5``, on the
       slice with cloned gates: 576.9 ps and 68.2 ps, both met); run
       ``clock_trees`` for the
       estimate, and run
       ``clock_routed_estimate`` for where routing adds the delay
   * - DR-26
     - serious
     - The slice's minimum-delay budget at its ports leaves about 7 ps of
       hold at FF on slice-to-spine paths without wire. A spine capture clock
       that routing delays by tens of picoseconds removes it, and the
       uncommon clock path is about 330 to 376 ps, not 300, so the derate
       costs about 35 to 40 ps.
     - Hold on the slice-to-spine paths is repaired at the top, at the
       spine's capture registers, after the routed trees are known. The
       slice budget stays as it is.
     - flat hold at FF and SS on the routed databases (planned), with the
       boundary paths counted per slice
   * - DR-27
     - serious
     - The IR-drop limit was taken at the typical corner (0.7 V), while the
       specification's targets stand at SS, 0.63 V. A drop of 10 mV a level
       passes 21 mV but is 3.2% of 0.63 V, and an SRAM at 5 mW draws 11%
       more current at 0.63 V.
     - Sign-off's drop analysis runs at the slow corner at both levels, and
       the specification states 9.45 mV a level.
     - sign-off ``ir`` at both levels (planned on the next routed databases)
   * - DR-28
     - minor
     - The specification put the slice's last M5 pair 3.4 um from the spine
       edge, while 2.36 + 10 x 10.7 um puts it 5.6 um from the die edge.
     - The text gives both edges: 3.4 um from the core's east edge, 5.6 um
       from the die edge.
     - the grid stage's join check (209 patches a net)
   * - DR-29
     - minor
     - The key banks' clock is 19 to 20 ps ahead of the flops' mean, not
       30 ps, so about 30 ps of the SRAM hold is left on some 300 bank input
       pins per slice.
     - None yet. The hold buffers at the bank inputs are counted in the
       slice's hold-buffer share (3.7% at the CTS stage).
     - hold-buffer share at the slice (run ``clock_trees``)

The reviewers also checked and found sound: a build and then a probe on one
set, the four-way compare one cycle after the registered bank read, the
three-cycle gather return, the field widths, the order-queue depth of 512,
results arriving in stream order, slot reuse after a pull, ``arid``
uniqueness, steering beats by ``rlast``, the output buffer under long
back-pressure, slice area at 53%, macro fit, the pin counts of both levels, M6
capacity over the slices, the port budgets, single-cycle reach, the SLVT share
and the slice cell count.

The review of the closure changes worked the join merger's output stage
through tready held high, low for one to six cycles and for 60 cycles,
toggling every cycle and 200 random patterns, and found no row lost,
repeated or reordered, the FIFO never over four rows and the rate back to
one row a cycle after every stall. It also found the join heights equal in
plain and mirrored slices, the bump pads over straps of their own net, and
adding the two levels' drops a valid bound.
