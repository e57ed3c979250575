Top built again with the platform's wire estimate after its tree
=================================================================

The top level was built again from synthesis on a new machine, whose build
folder was empty, with the same RTL and scripts as run ``top_route_spread``
except for the changes below. The slice was built again first, and gave
the same figures as run ``slice_route_rob_gap`` (flow setup +12.1 ps, hold
-17.3 ps, 2,342 router markers, and the same sign-off items). So that the
top could start while the slice routed, the top read a snapshot of the
slice: the abstract from its power-grid stage and the timing views from
its global-routed database. That abstract differs from the routed one only
in its obstructions on M1 to M5 and the threshold-voltage layers, which
start 0.48 um further from the slice's outer edge (x = 2.16 in place of
1.681 um), where the top has no wires. Sign-off's macro check lists the
11 differences.
Figures are at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV
and 30 ps of setup and 10 ps of hold uncertainty.

Cause
-----

The repair on the global route of run ``top_route_spread`` took 3 h 29 min.
A stack taken from this run's repair shows where the time goes, with no
incremental session of the script's own open::

   rsz::RepairHold::makeHoldDelay
   est::EstimateParasitics::updateParasitics
   grt::GlobalRouter::updateDirtyRoutes
   grt::FastRouteCore::run

The resizer routes each of its changes again as it makes it, so the time
grows with the number of changes. Most of those changes came from the
estimate. Placement and the repair after the tree estimated every signal
wire with M6's resistance, about a third of the platform's average, while
the global route put the spine's wires mostly on M2 to M5 (M6 carries 5.4%
of its tracks, M7 2.0%). The global route then found slew, capacitance and
setup misses that the placement estimate had hidden.

Fix
---

- The repair after the tree estimates signal wires with the platform's
  average resistance and capacitance, and repairs slew and capacitance
  there (``repair_design``) before setup and hold. It inserted 2,859
  buffers in 1,688 nets, which the global route had found before.
- The global route keeps the slice's derating on M2 (50%) and M3 (30%) but
  not its 10% on M4 to M7. Both were run from the same database after the
  tree (table below). With M4 to M7 derated, the router took six times as
  long and pushed long spine wires around, and setup before repair was
  -247.1 ps in place of -66.3 ps.
- The spine's tree is padded until its mean is within 10 ps of the slice
  tree's midpoint (was 30 ps), which added one pad of 16 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route_spread``
     - this run
   * - placed WNS, budget view (ps)
     - -1.7
     - -1.0 (TNS -4.2)
   * - spine tree from its tap, SS (ps)
     - 164.7 to 257.3, mean 207.5
     - 180.5 to 276.2, mean 223.8 (one pad)
   * - spine flops from the ``clk`` pin, SS (ps)
     - 447.4 to 540.4
     - 461.8 to 557.9
   * - after the tree, before repair, setup at SS (ps)
     - (M6 estimate)
     - -184.9 (TNS -66,887)
   * - after the tree and repair, setup at SS / hold at FF (ps)
     - +3.2 / -6.9
     - -96.8 (TNS -553) / -18.4 (TNS -83)
   * - hold buffers after the tree
     - 1,325 (1.34%)
     - 1,363 (1.21%)
   * - SLVT share after the tree
     - 19.6%
     - 18.8%
   * - global routing time
     - 37 min 27 s
     - 4 min 15 s
   * - global route, before repair, setup at SS (ps)
     - -217.3 (TNS -26,717)
     - -66.3 (TNS -2,040)
   * - global route, before repair, hold at FF (ps)
     - -64.1
     - -56.3 (TNS -7,748)
   * - repair on the global route
     - 3 h 29 min, 2,277 + 6 buffers, 325 resized, 1,266 hold buffers
     - 40 min, 24 + 2 buffers, 48 resized, 952 hold buffers
   * - global route, after repair, setup at SS (ps)
     - -367.3 (TNS -19,646)
     - -33.7 (TNS -198.6)
   * - global route, after repair, hold at FF (ps)
     - -26.9 (TNS -862)
     - -27.8 (TNS -804)

The H-tree, built again on this placement, gave the same taps as before:

.. code-block:: text

   spread                        0.8        0.9   limit 20
   insertion                   315.3      232.4   budget 300, over budget
   verdict: PASS

The two global routes from the same database after the tree:

.. list-table::
   :header-rows: 1

   * - derating
     - routing time
     - setup before repair (ps)
     - hold before repair, FF (ps)
   * - M2 50%, M3 30%, M4 to M7 10%
     - 25 min 10 s
     - -247.1 (TNS -2,605)
     - -59.3 (TNS -6,757)
   * - M2 50%, M3 30%
     - 4 min 15 s
     - -66.3 (TNS -2,040)
     - -56.3 (TNS -7,748)

Neither overflowed. Usage of the kept route: M2 14.6%, M3 30.6%, M4 16.4%,
M5 22.7%, M6 5.4%, M7 2.0%. The first trial was stopped after its global
route.

.. code-block:: text

   [INFO RSZ-0038] Inserted 2859 buffers in 1688 nets.
   clock tree slow: setup WNS -96.8 ps, TNS -552.9 ps, hold WNS 0.4 ps, TNS 0.0 ps
   clock tree fast: setup WNS 50.6 ps, TNS 0.0 ps, hold WNS -18.4 ps, TNS -83.2 ps
   [INFO GRT-0303] Global routing runtime = 00:04:15
   global route, before repair slow: setup WNS -66.3 ps, TNS -2040.1 ps, hold WNS -11.2 ps, TNS -57.9 ps
   global route, before repair fast: setup WNS -1.7 ps, TNS -1.7 ps, hold WNS -56.3 ps, TNS -7747.7 ps
   [INFO RSZ-0032] Inserted 952 hold buffers.
   global route slow: setup WNS -33.7 ps, TNS -198.6 ps, hold WNS 2.2 ps, TNS 0.0 ps
   global route fast: setup WNS 23.9 ps, TNS 0.0 ps, hold WNS -27.8 ps, TNS -804.1 ps

The worst setup paths start at the input ``m_axis_join_tready``, whose
wire crosses the east slice, and end at the gate of the output register
(-33.7 ps), which hangs high on the spine tree and so needs its enable
early, and at ``u_join_out.read_index`` (-28.3 ps). The joined-row outputs
follow (-18.6 ps). The worst hold paths are shift paths from one entry of
the join FIFO to the next, whose flops sit on the trees of two different
entry gates (-27.8 ps, FF).

Detailed route
--------------

The detailed route started from that global route at once, since setup
(-33.7 ps) and hold (-27.8 ps) were within the placed goal of -47 ps and
nothing overflowed, and ran its first pass only, on ten threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19491.
   [INFO DRT-0267] cpu time = 06:41:04, elapsed time = 00:42:39, memory = 21607.41 (MB), peak = 24834.58 (MB)
   route: 19491 DRC markers after detailed routing

The first pass took 43 minutes (2 h 30 min in run ``top_route`` on the
densely placed spine) and left 19,491 markers (36,270): 5,692 rechecks,
4,630 end-of-line keep-outs, 3,699 shorts, 3,476 spacing, 1,044 cut
spacing, 745 end-of-line spacing and 205 cut shorts. By layer, M2 has
8,471, M3 5,215, M4 2,457 and M5 1,801. 17,822 of them lie in the spine
column, 12,835 between y = 300 and 500 um, in the middle of the register
band. The antenna check, fill and writing took another 33 minutes.

.. image:: top_route_estimate.png
   :height: 320
   :alt: routed top after the first detailed-route pass

The H-tree's wires
------------------

The routed database had no wires on the 16 H-tree nets. The global route
holds them as special nets with a copy of their wires, so that both
routers route around them, and the detailed router dropped their own
wires, which were not special. The release now draws each tree net's wire
again from its copy before the copy is removed. Drawn from the copies of
the global-routed database, all 16 wires came out shape for shape equal
to the H-tree script's. This run's routed database got its tree wires
back afterwards in the same way, from the copies in its global-routed
database, since the route had already been written.

The extraction still gives the tree nets no parasitics. ``extract_parasitics``
writes all 16 of them when they are the only wires of the database, but
none in the routed top, and the cause was not found. So the top's SPEF
misses the H-tree, and its taps read 129.2 ps at SS in the routed timing
against 315 ps in the tap report, which uses the tree's own extraction.
Flat timing counts 46 loaded nets without parasitics, and the flat target
scripts therefore take none of their figures.

Routed timing
-------------

With the routed slice's views, and the H-tree without parasitics:

.. code-block:: text

   routed slow: setup WNS -174.3 ps, TNS -8006.1 ps, hold WNS 11.6 ps, TNS 0.0 ps
   routed fast: setup WNS -52.9 ps, TNS -206.5 ps, hold WNS -28.1 ps, TNS -606.5 ps

The worst setup path runs from ``u_join_out.rel_pull[6]`` to slice 6. Its
last net, behind a BUFx24, runs 342 um on M3 and 29 um on M4 from the
register band down to the slice pin, and shows 76.1 fF, 1,682 ps of slew
and 557 ps of wire there. Its global-route guides are on M3 as well,
yet the path was not among the failing ones after the global route's
repair; that difference was not traced. In flat timing the same path ends at -470.7 ps, since the
slice puts five hold cells behind that pin. Then follow the input
``m_axis_join_tready`` (-106.7 ps) and the joined-row outputs (-104.7 ps).

.. list-table:: flat timing on the extracted parasitics of both levels
   :header-rows: 1

   * - session
     - setup WNS (TNS), ps
     - hold WNS (TNS), ps
   * - ``func`` at SS
     - -470.7 (-21,011)
     - -22.1 (-131.7)
   * - ``func`` at FF
     - -136.6 (-836.4)
     - -42.6 (-8,497)
   * - ``shift`` at SS
     - +112.7
     - -10.1 (-39.6)
   * - ``shift`` at FF
     - +385.6
     - -28.7 (-874.4)

Equivalence
-----------

Sign-off's equivalence check found 2 outputs, 10 registers and 4 slice
inputs that differ from the synthesized netlist (``ahb_hrdata[4]``,
``m0_axi_araddr[32]``, ``u_dispatch.result_*``, ``rd_data[98]`` of
slices 4 to 7), and the workload bench fails on the routed netlist at
cycle 1089 with a wrong read address. Sign-off runs of the check on each
stage's database put the cause in the clock-tree stage. There the chains
are threaded again leaf by leaf, and the old tail's repeaters that led to
the next slice's scan input were moved to the new tail whole, with the
logic that they also drove. Now only the scan loads themselves move. From
the same H-tree database with the fix, the clock-tree database differs
from the synthesized netlist in nothing but the seven slice scan inputs
that spine flops now drive, which it does at placement as well. Sign-off
can not be told that those are scan pins, because ``[[inserted]]`` takes
top-level ports only. The routed database of this run still has the bug.

Sign-off
--------

``signoff run`` on this database took 1 h 33 min and ended in SIGNOFF
FAIL, because six pending rows had nothing left under them (placement,
antenna, corners, sdc, constrained, exceptions; they are removed) and
``runs/signoff.csv`` has no row of the top yet. Lock, size, design, bench,
coverage, mutants, crossings, constrained, sdc and goals passed. DRC ran on
the top GDS with the slices as abstracts, since ``files.gds`` pointed at it;
it now points at the flat GDS, on which LVS ran once more. The failing
items, and what they come from:

.. list-table::
   :header-rows: 1

   * - check
     - what fails
   * - equiv, rtl, gatesim, power, ir
     - the scan-threading fault (2 outputs, 10 registers and 4 slice inputs
       differ; the workload fails on the routed netlist), and slice RTL
       assertions that fire at time 0 from random starts in gate-level runs
   * - routing, lvs
     - 11,847 rule violations (3,310 shorts); 15 open H-tree nets, whose
       wires do not reach a pin on M1; 1,087 shorts and 16 opens on the flat
       GDS
   * - parasitics
     - the 15 H-tree nets without parasitics
   * - slack, clocks, electrical
     - the 342 um M3 net into slice 6, the joined-row outputs, shift hold in
       the join FIFO, port skew up to 63.3 ps, the unbuffered ``scan_en``
   * - drc
     - 1,509 markers in 17 rules, most M4 bends (418), V4 spacing (417)
       and M4 spacing (461), many at the H-tree's via stacks near
       (147, 430 um)
   * - grid
     - H-tree buffers on no supply net; 389 VSS pins and shapes cut off
   * - macros
     - the snapshot abstract against the routed one

Own checks
----------

The scan shift simulation ran on the routed top netlist with the routed
slice netlist in every slice instance, and its cut copy failed as it
should (``make scan-sim-top scan-sim-top-cut``):

.. code-block:: text

   scan: hj_gather, 290095 cells, 65329 scan flops, 8 chains
   scan: 17327 bits checked, 0 wrong, 0 unknown
   SCAN PASS
   scan-sim-top-cut: the cut chain failed the simulation

``make targets`` on this build:

.. code-block:: text

   hj_gather_tap_spread       0.9 ps        at most 20 ps      PASS    -
   hj_gather_insertion_delay  none          at most 590 ps     FAIL    listed
   hj_gather_skew             none          at most 100 ps     FAIL    listed
   hj_flat_setup              none          WNS at least 0 ps  FAIL    listed
   hj_flat_hold               none          WNS at least 0 ps  FAIL    listed
   hj_slice_hold_buffers      3.07%         at most 10%        PASS    -
   hj_gather_hold_buffers     2.42%         at most 10%        PASS    -
   hj_slice_slvt              19.88%        at most 25%        PASS    -
   hj_gather_slvt             18.30%        at most 25%        PASS    -
   hj_slice_utilization       53.6%         53 +/- 1%          PASS    -
   hj_gather_channels         11.52 um      at most 12 um      PASS    -

Not done
--------

- The spine's ``scan_en`` net had no buffers. The functional constraints
  hold it constant, so ``repair_design`` passed its 9,415 loads by, and the
  global route's slew report gives about 475 ns on every SE pin. The
  repair after the tree now lifts the constant for ``repair_design``, as
  the slice's placement does. That fix was made after this run's global
  route, so the database that went on to detailed routing has the
  unbuffered net. A second repair from the same tree with the fix inserted
  3,347 buffers in 1,689 nets (488 more). Its global route took 2 min 1 s
  and ended at setup -34.0 ps (TNS -334.0) and hold -20.4 ps at FF (TNS
  -515.1) after 1,143 hold buffers, with 93 pins over the slew limit
  against 9,415 in the kept route. The worst of the 93 (up to 438 ps) are
  outputs of the cells ``_45790_`` and its neighbours, which were already
  just over the limit after the tree and were not traced.
- The snapshot abstract and views mean that ``make`` builds the top again
  from its floorplan once it reads the routed slice's files.
