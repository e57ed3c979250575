Top back end: spine clock tree and global route
===============================================

This run took the placed top level ``hj_gather`` through the spine's own
clock tree, repair at both corners and global route (``make top-cts
top-grt``), from a fresh ``make top-place top-htree``. It stopped before
detailed route, because global route left setup and hold short (see
below). Figures are at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner (FF, 0.77 V) for hold, with 5% OCV and 30 ps of setup and
10 ps of hold uncertainty.

Slice views
-----------

The snapshot of the slice's views that was meant for this run carries the
placed slice's clock, not its tree: ``clk`` loads 1,484 fF at SS and the
clock tree path is 0 to 905 ps. With those views the H-tree cannot match its
taps (the failure is in ``top_htree``). We used the views that the slice's
view script wrote from its clock tree database, where ``clk`` loads 16.4 fF
and the slice's own tree runs 175 to 288 ps from its pin at SS (130 to
231 ps at FF), with the snapshot's LEF. Both sets have the same 950 pins.
They are passed to make as ``SLICE_LIB_SLOW``, ``SLICE_LIB_FAST`` and the
``HTREE_`` twins. Placement and the H-tree gave the figures of ``top_place``
and ``top_htree`` again (WNS -0.55 ps, TNS -2 ps, tap spread 0.7 ps at SS).

Spine clock tree
----------------

The tree builder gets the net below the H-tree's spine tap (``clk_spine``),
``hclk`` and the 518 gated nets below them (``clock_tree_synthesis
-clk_nets``), so the H-tree itself is left alone. The first tree had two
faults, both visible in the hold paths.

The five FIFO entries and the output register of the join merger (545 flops
each) load through one clock gate each, and the builder gives each gate a
tree of its own two or three levels deep. These 3,270 flops came out about
80 ps behind the rest (mean 565 ps from the ``clk`` pin against 481 ps). Of
the hold misses at FF with ``scan_en`` held low, 2,330 were scan shift paths
into them. The cts script now hangs each such gate higher on the spine
tree, on the ungated net that brings its flops closest to the mean of the
others, and the gates are ``ICGx2`` in SLVT, because the hoisted gate's
enable (``m_axis_join_tready`` through ``!out_valid || tready``) then
missed setup by 11 ps with ``ICGx1``.

The scan chains were still in the order of placement, so a chain often
hopped between leaves of the tree, and most hold misses on the second tree
were still shift paths (2,163 of them into the join merger). Hold repair on
that tree put in 7,033 buffers and the legalizer then stopped
(``DPL-0017``). The chains are now threaded again after the tree, leaf by
leaf (``flow/top/scan_leaf.tcl``), which left 1,278 hold misses. The
repair that followed also stopped at ``DPL-0017``, because 167 cells that
repair had put on nets over the slices stood where there are no rows. They
are now pulled onto the spine column first, as in placement.

.. code-block:: text

   cts: 6 gates with trees of their own, other spine flops at 524.3 ps (slow, late)
   cts: u_join_out.u_out_gate.u_icg on clknet_1_0_0_clk_spine_regs, flops at 551.2 ps, 26.9 ps from the target
   scan leaf: 8897 spine flops threaded leaf by leaf, 253 idle repeaters removed
   cts: 0 pad buffers, spine tree 185.0 to 296.0 ps, mean 216.1 ps over 8800 flops
   [INFO RSZ-0032] Inserted 1864 hold buffers.
   clock tree slow: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 21.6 ps, TNS 0.0 ps
   clock tree fast: setup WNS 155.6 ps, TNS 0.0 ps, hold WNS -3.9 ps, TNS -10.2 ps
   hold buffers: 1864, 135.9 of 7179.6 um2 (1.89%)

.. list-table::
   :header-rows: 1

   * - tree
     - spine flops after the tap, SS (ps)
     - hold misses at FF
     - hold buffers
   * - clusters of 30 within 50 um
     - 173 to 296, gated flops 80 ps late
     - not counted (TNS -47.6 ns)
     - repair stopped by hand
   * - gates hung higher
     - 166 to 260, mean 208
     - 4,797 (TNS -44.0 ns)
     - 7,033, legalization stopped
   * - clusters of 20 within 25 um, gates in SLVT, chains leaf by leaf
     - 185 to 296, mean 216
     - 1,278 (TNS -9.3 ns)
     - 1,864, 1.9% of cell area

Hold misses are the endpoints that hold repair found, with ``scan_en``
free, and the TNS is from the report before repair, with ``scan_en`` held
low. Clusters of 20 within 25 um were tried on the second tree alone, where
they narrowed the spread from 93 to 84 ps. The spine column is only 40 um
wide, and some leaves of the larger clusters ran 140 um along it. The
remaining spread is still about twice the 50 ps that the specification
leaves within a tree.

The spine tree's mean is 216 ps from its tap at SS, against 232 ps for the
slice's (the midpoint of its view's shortest and longest path), which is
inside the specification's 30 ps, so no pad buffer went in. It is over the
150 ps that the specification planned for a band of 200 um. From the
``clk`` pin the spine flops see the clock 467 to 580 ps later at SS (mean
498 ps, midway between early and late) and 338 to 448 ps at FF. The SLVT
share rose from 15.9% to 20.5% with the tree and the hold buffers.

Global route
------------

Global route runs on M2 to M7 around the H-tree, whose 16 nets are held as
special wiring so that neither router routes them again
(``flow/top/held_nets.tcl``). It left no overflow, with M3 the fullest layer
at about 24% of its tracks over the die (the spine column is far fuller).
Repair on the routed estimate then took about 70 of the stage's 79
minutes: ``repair_design`` about 35 minutes for 1,167 slew violations, and
hold repair about 30 minutes for 21 buffers.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:04:05
   global route, before repair slow: setup WNS -315.6 ps, TNS -7019.9 ps, hold WNS -4.9 ps, TNS -8.4 ps
   global route, before repair fast: setup WNS -111.3 ps, TNS -162.2 ps, hold WNS -45.4 ps, TNS -4974.3 ps
   [INFO RSZ-0038] Inserted 1617 buffers in 982 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   global route slow: setup WNS -60.0 ps, TNS -1756.6 ps, hold WNS 10.6 ps, TNS 0.0 ps
   global route fast: setup WNS 64.2 ps, TNS 0.0 ps, hold WNS -28.1 ps, TNS -544.9 ps

After the stage the top holds 45,815 standard cells, 19.2% of them SLVT,
and 1,885 hold buffers in all.

The worst endpoint before repair was the scan input of ``u_slice0`` (-316 ps).
Threading the chains leaf by leaf had left the last spine flop of chain 0 in
the band, far from pair 0, and the slice's functional view checks setup on
its scan inputs. Repair buffered that wire.

A fresh global route of the repaired database, in a session of its own,
read setup -65.1 ps (76 endpoints, TNS -1.5 ns) and hold -62.2 ps at FF
(85 endpoints, TNS -5.0 ns). The setup misses are all at the east stream
ports or behind a clock gate:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - output register to ``m_axis_join_tdata``
     - 10
     - -65
   * - ``m_axis_join_tready`` to the output gate's enable and the FIFO counts
     - 11
     - -54
   * - order queue logic to the enables of its entry gates
     - 48
     - -32
   * - register bridge to ``u_read_port0.low_sum_q``
     - 4
     - -28

.. code-block:: text

        1   63.2  136.4   64.9  590.9 ^ output1303/Y (BUFx4_ASAP7_75t_R)
                1181.3  394.0  984.9 ^ m_axis_join_tdata[75] (out)
                              -65.1   slack (VIOLATED)

The port buffers of the east pins stand in the spine column, since no rows
lie under the pins, and ten of them drive 63 fF with 394 ps of wire to the
pin. The guides of ``m_axis_join_tdata[75]`` show why: its port buffer
stands at y = 264 um, 210 um south of its pin, and the net runs north on M7
in the channel beside the spine and then east for 119 um on M2 along the
channel between slices 3 and 5, to climb to the pin on M6 at the edge.

A gate's enable loses the time by which the gate's clock pin comes before
its flops' clock. That is larger for the hoisted output gate, and for the
order queue's gates, whose flops hang one leaf further down.
The hold misses are spread over the spine (order queue read data, credits,
the hash unit's sums), which follows from the spread of its tree.

Detailed route not started
--------------------------

Detailed route was not started. Global route met the overflow condition
but not the timing one (setup -60 ps against the trial goal of -47 ps, hold
-28 ps), and the remaining time box would not have covered a detailed route
on four threads. So there is no routed database, DEF, SPEF, routed netlist,
GDS or routed picture of the top yet. The stages are written
(``flow/top/route.tcl``, ``finish.tcl``, ``routed_timing.tcl``, ``gds.py``,
``route_picture.py``) and their make targets exist.

The route script was started once on an earlier trial database (the first
clock tree, without repair) to see whether the router takes the held
H-tree nets. It read them, did pin access (11 minutes on four threads) and
began its first iteration without an error. It was stopped 25 minutes into
that iteration, at 15 GB, to leave the memory to the slice's route beside
it, and before it had reported a marker count. That run is not a result.

The GDS script was tried by hand on a top GDS streamed from that trial's
global-routed DEF. With a stand-in slice GDS the flat merge filled the eight
references and kept the top's own copy of a standard cell that the stand-in
also held. With a slice GDS whose ``hj_slice`` cell is empty, it failed
(``ERROR hj_slice is still empty``), which is what ``make
top-gds-flat-test`` expects. That target needs the routed top GDS and has
not been run. Until the slice's own GDS exists, ``top-gds-flat`` stops at
its check for the file.

Detailed route, started anyway
------------------------------

With the global route at -60 ps, the detailed route was started once
(``make top-route``, eight threads, capped at its first repair pass), so
that the top would have a routed database however dirty. Pin access took
10 minutes. The router then printed its guide counts per layer and ran for
another 35 minutes at six threads and 16 GB without starting track
assignment, and it was stopped to leave the machine to the slice. Why it
stalled there was not looked into.

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:47:54, elapsed time = 00:10:11, memory = 1681.06 (MB), peak = 1795.45 (MB)
   [INFO DRT-0036] M3 guide region query size = 87053.
   [INFO DRT-0036] M7 guide region query size = 1065.

Next steps
----------

- Balance the spine tree better in the 40 um column (a spread of 111 ps at
  SS now, against 50 ps), which should remove most of the hold misses.
- The order queue's gates sit one level above their flops, so their
  enables lose that level's delay. Moving them down trades the enable's
  setup against the skew of their five flops.
- Keep the output register and the port buffers of the east stream pins
  near their pins' heights (each port buffer stands beside its flop, and
  the register's 545 flops stand between y = 262 and 417 um), and keep the
  stream nets off M2 and M3 in the channels, so that they cross the slice
  on M6 as the floorplan intends.
- Repair on the routed estimate takes over an hour. Most of it is
  ``repair_design``, which the placement stage already runs.

Not checked
-----------

Everything after global route: DRC, antennas, fill, extraction, routed
timing at both corners, the skew and insertion across the hierarchy with
the slices' own trees, IR drop, and whether the detailed router keeps the
H-tree's via stacks at the buffer and slice pins clean. Hold was repaired
with the slice's fast view, whose arcs may differ from flat timing by a few
picoseconds.

Detailed route, second start
----------------------------

The 45 minutes of "set-up" in the first start were not a stall. The router
writes its log through a buffer of 4 kB, and the stopped run's log simply
ended at a buffer edge. A debugger attached once to the second start, about
an hour in, found the router in its search and repair workers.

The second start ran from the same global-routed database, at eight
threads, beside the slice's route at seven. Its first pass took 2 h 30 min
and left 36,270 markers, most of them on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    791      0    425      0     94      0     16      0
   EOL                  0   1206      0   1040      0    248      0     29      0      6      0      0
   Metal Spacing        7   1814      0   4722      0    614      0     38      0     67      0      0
   Recheck             10   2396      0   2177      0    896      0    174      0     12      0      0
   Short                0   3350    337   3410     60    290     47    838      5    144      3     28
   eolKeepOut           0   5988      0   3429      0   1326      0    212      0     18      0      0
   Total wire length = 1397330 um.
   Total wire length on LAYER M3 = 533021 um.

The first repair pass had brought them to 25,064 at 40% after about 1 h
40 min, at 24 GB, when the run was stopped, because it could not end before
the session's landing. So the top still has no routed database.

The top's global route runs with no layer adjustment (``flow/top/grt.tcl``
sets none), while the slice derates M2 by 50% and M3 by 30%. To see whether
that hid a shortage of tracks, the same database was routed globally once
more with the slice's adjustments (M2 0.50, M3 0.30, M4 to M7 0.10), as a
diagnosis outside the flow. It also ended without overflow, after 13 extra
iterations and 20 min 42 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1595354        270701           16.97%             0 /  0 /  0
   M3             2654581        821121           30.93%             0 /  0 /  0
   M4             2438743        497056           20.38%             0 /  0 /  0
   M5             2414449        548243           22.71%             0 /  0 /  0
   M6             3280307        165432            5.04%             0 /  0 /  0
   M7             5787780        214059            3.70%             0 /  0 /  0

So the markers do not come from a shortage of tracks over the die as a
whole. Where they lie was not seen: the router had written no marker file
when it was stopped (in the slice's runs its step reports began with the
first repair pass). The spine column carries about 2.4 times the cells that the
plan assumed (DR-21), which makes it the first place to look. The next start
needs the marker places of the first pass before any change is made.
