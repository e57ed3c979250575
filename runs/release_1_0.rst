Release 1.0
===========

Release 1.0 is commit fbd2efb, tagged ``v1.0``. We ran ``make -k -j2
signoff`` once on a clean clone of that commit, with an empty HOME and
nothing in ``build/``, from 13:04 to 18:06 UTC on 2026-12-22. It built
both levels from the RTL to GDS, ran ``signoff run`` on the slice and then
on the top, and started the project's own checks. This record gives its
verdicts and figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open (each on a row of ``signoff/pending``)
   * - ``hj_slice``
     - SIGNOFF OPEN, not signed off
     - 24 checks
     - routing, drc, slack, clocks, electrical
   * - ``hj_gather``
     - SIGNOFF FAIL (the record only), not signed off
     - 19 checks
     - failed: record; open: grid, routing, ir, drc, lvs, slack, clocks, electrical, levels, goals

Among the slice's passing checks are equivalence, LVS, the power grid, IR
drop, gate-level simulation, coverage and mutants. The slice came out
exactly as in run ``slice_closure``: the same netlist size, the same
slack, router and DRC figures, and its record check passed on all 20
figures. So the build repeats at its pinned thread counts.

Targets
-------

Every figure is from this run unless its row names another.

.. list-table::
   :header-rows: 1

   * - target (SS, 0.63 V, 100 C, 5% OCV; hold at FF)
     - limit
     - measured in release 1.0 (commit fbd2efb)
     - run
   * - throughput, one probe or joined row a cycle
     - at least 95%
     - 97.16%; 86.89% with the beats of different bursts interleaved (miss)
     - sign-off bench, ``+test=workload``
   * - setup at 0.9375 ns
     - slack at least 0
     - slice -8.7 ps (10 of 15,054 endpoints, TNS -57.8 ps); top -72.5 ps (51 of 21,158, TNS -963.0 ps), output ports -16.3 ps; flat -78.2 ps in ``func`` (TNS -2,754.8 ps), -10.0 ps in ``shift``
     - ``release_1_0``
   * - hold at the fast corner, and at SS
     - slack at least 0
     - slice -4.5 ps at FF (8 endpoints), +16.9 ps at SS; top -42.8 ps at FF (578 endpoints), -20.9 ps at SS; flat -70.4 ps at FF and -65.5 ps at SS in ``func``, -68.4 and -66.0 ps in ``shift``; slice-to-spine boundary paths -9.8 ps at FF (24 paths)
     - ``release_1_0``
   * - H-tree tap arrival spread
     - at most 20 ps
     - 14.3 ps (SS) and 12.0 ps (FF) on the routed top's extraction, taps at 337.9 to 352.1 ps at SS
     - ``release_1_0`` (``make htree-routed-taps``)
   * - insertion delay, clock pin to any flop
     - at most 590 ps
     - 674.8 ps (spine flops 559.5 to 674.8 ps, slice flops 491.3 to 593.5 ps) flat at SS on both routed levels (miss)
     - ``release_1_0``
   * - skew across the hierarchy
     - at most 100 ps
     - 183.5 ps flat at SS (miss); slice alone 88.2 ps
     - ``release_1_0``
   * - hold buffers
     - at most 10% of cell area
     - slice 7.84%; top 1.11%
     - ``release_1_0``
   * - SLVT cells
     - at most 25% of cells
     - slice 16.56%; top 17.41%
     - ``release_1_0``
   * - static IR drop per rail, at SS
     - at most 3% (1.5% slice, 1.5% top)
     - slice 1.22% (VDD) and 1.19% (VSS); top 1.21% on VDD, VSS not measured (its bottom-row rail is cut off)
     - ``release_1_0``
   * - gather return, west pin to the farthest ROB write
     - at most 5 cycles
     - 3 cycles by construction, asserted in the spine and in the slice
     - sign-off bench
   * - compare and select
     - the cycle after the registered bank read
     - asserted in the key table
     - sign-off bench
   * - slice utilization at RTL freeze
     - 53%
     - 53.6% (cells, taps and macros over the core, at the floorplan)
     - ``release_1_0``
   * - outline (die area)
     - slice 21,884 um2, top 253,688 um2
     - slice 21,883.5 um2, top 253,687.0 um2
     - ``release_1_0``
   * - plain channels
     - at most 12 um
     - 11.52 to 11.56 um
     - ``release_1_0``
   * - router markers, DRC, LVS
     - none beyond a stock block's
     - slice 2 router shorts, 1 DRC marker, LVS clean; top 0 router markers, 2 M5 minimum-area violations, DRC 2 markers, both the slice's own V1.S.2 marker, in the 516 windows drawn, LVS with VSS open at the bottom row
     - ``release_1_0``
   * - cells
     - about 190,000; slice 22,000, spine 14,000
     - slice 25,703 at synthesis (SORT_BATCH 4), 33,098 placed cells; top (spine) 34,836 at synthesis
     - ``release_1_0``
   * - power at TT with the workload's activity
     - (reported, no limit)
     - slice 33.17 mW, flat top 319.53 mW (431.35 mW with every SRAM at 5 mW)
     - ``release_1_0``, ``power``

Time taken
----------

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - slice, synthesis to views (route 17.5 min at 8 threads)
     - 33 min
   * - slice sign-off (in parallel with the top's build)
     - 26 min
   * - top, synthesis to GDS and flat GDS (route 61 min at 14 threads)
     - 2 h 42 min (13:04 to 15:46, the floorplan waiting for the slice's
       abstract until 13:35)
   * - top sign-off
     - 2 h 20 min (15:46 to 18:06), 2 h 19 min of it in DRC
   * - own checks
     - 70 min (16:27 to 17:37, by hand on the first build)

A fault of the build changed how the own checks ran. The stages of the
top listed the slice's abstract and timing views among the files whose content they hash, and ``make`` computes those
hashes when it reads the makefiles. In a clean build the views did not
exist yet at that moment, so the stamps held a hash without them. The
own checks start a second ``make``, which found the views, wrote new
stamps and began to build the top again from its floorplan, while the
top's sign-off was running on the first build. We stopped that second
build in its placement, long before it would have written the routed
database, netlist, SPEF or GDS, so sign-off saw only the first build. Then
we ran the same own-check targets by hand on the first build, with those
files marked as old
(``make -o``), so that nothing was rebuilt. The top's scan shift
simulations took 62 minutes. The fix, after release 1.0 (commit
446fe6e), lists the slice views as ordinary prerequisites of the top's
stages and keeps the content stamps to committed files. We checked it with
``make -t`` on an empty build and the views then changed in content but not
in date: ``make -n`` plans no top stage, where before the fix it planned
the floorplan onward. A full clean build has not run with it yet.

Top level
---------

The top was built from the output register's sixteen clock gates, the
held end-row port buffers, tie cells per load and clock nets on M4 to M7,
the changes of run ``top_grt_trial``, and is the first routed top with all
of them.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top_closure``
     - release 1.0
   * - spine tree from its tap (CTS estimate)
     - 160.3 to 233.7 ps
     - 155.8 to 215.1 ps, mean 187.7 ps
   * - spine flops from the clock pin at SS (CTS estimate)
     - 443.9 to 516.3 ps
     - 435.7 to 517.1 ps
   * - global route, before repair, setup / hold at FF
     - -19.3 / -18.0 ps
     - -12.3 / -10.1 ps
   * - global route, after repair, setup (TNS)
     - -42.9 ps (-42.9 ps)
     - -7.7 ps (-13.2 ps)
   * - global route, after repair, hold at FF (TNS)
     - -6.7 ps (-22.5 ps)
     - -8.6 ps (-51.9 ps), 271 hold buffers added
   * - router markers by pass
     - 16,514, 2,832, 2,264, 96, 13, 12, 12, then 3
     - 16,495, 2,906, 2,300, 92, 22, 22, then 1 for seven passes, 3, and 0
   * - detailed route, wall time and peak memory
     - 33 min
     - 61 min, 34.6 GB
   * - routed setup at SS, flow (TNS)
     - -103.8 ps (-10,689 ps)
     - -72.5 ps (-987.4 ps)
   * - routed hold at FF, flow (TNS)
     - -40.4 ps (-5,198 ps)
     - -72.4 ps (-26,220 ps)
   * - spine flops from the clock pin at SS, routed
     - 528.6 to 635.6 ps
     - 524.1 to 630.4 ps, mean 566.4 ps
   * - tap spread on the routed extraction, SS / FF
     - 13.1 / 10.7 ps
     - 14.3 / 12.0 ps, taps at 337.9 to 352.1 ps at SS (``make htree-routed-taps``)

The router now runs to no marker at all. Routing still makes the spine
tree about 90 to 110 ps later than its estimate at the clock tree stage,
which is what keeps insertion delay and skew over their limits (DR-25).

Sign-off of the top
-------------------

The top's run took 2 hours 20 minutes, 2 hours 19 of them in DRC over 516
windows (``top_closure``'s subset run had no DRC). Every check ran. The
failed one is the record:

.. code-block:: text

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 8022.6, recorded as 8468.8 (within 169)
            fail power_mw: 555.32, recorded as 573.91 (within 11.5)
            fail setup_slack_ns: -0.0725, recorded as -0.2005 (within 0.0187)
            fail synth_cells: 34836, recorded as 33871 (within 677)
    SIGNOFF FAIL hj_gather (not signed off): 19 passed; failed: record; open:
      grid, routing, ir, drc, lvs, slack, clocks, electrical, levels, goals

The recorded figures were those of run ``top_route_tree_wires``, and the
rebuilt top moved all four. After the run we renewed them on the same
build with ``signoff run --only size,structure,design,power,slack
--record`` and ``--only placement --record`` (20 and 4 minutes), which
wrote cell area 8,022.65 um2, power 555.321 mW, setup -72.5 ps, hold -42.8
ps and 34,836 synthesized cells into ``runs/signoff.csv``; the other
recorded top figures were within 2%. Equivalence, the RTL check, gate-level simulation
(24 of 24), coverage, mutants, crossings, the macros and power pass. What is
open:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ``top_closure``
   * - slack
     - setup -72.5 ps at SS (51 endpoints, TNS -963.0 ps), outputs -16.3 ps,
       shift -10.0 ps; hold -42.8 ps at FF (578 endpoints), -20.9 ps at SS
     - setup -95.4 ps (318 endpoints), outputs -54.0 ps; hold -69.8 ps at
       FF, -21.1 ps at SS
   * - clocks
     - port skew 16 of 1,312 registers (57.5 ps); clock slew 242.7 ps at TT
       on 91 pins below the output register's sixteen gates
     - port skew 39 of 1,312 (56.8 ps); clock slew passed
   * - electrical
     - 175 slew pins at SS, worst 490.2 ps
     - 241 slew pins, worst 2.196 ns at the scan outputs
   * - routing
     - 2 M5 minimum-area violations at H-tree risers
     - 5 violations, with the clk and scan_in[6] short
   * - grid, LVS
     - 359 VSS pins and shapes cut off at the bottom row; LVS has that one
       open and no short
     - 388 cut off; LVS not run
   * - IR
     - VDD 1.21%, VSS not measured
     - VDD 0.82%, VSS not measured
   * - DRC
     - 2 V1.S.2 markers, the slice's own, in two instances; 420,378 markers
       in 17 classes that stock blocks have too
     - not run
   * - levels, goals
     - the slice is OPEN; interleaved throughput 86.89%
     - the same

The clock slew at TT is new: each of the output register's sixteen gates
drives its flops without a buffer below it. It passed with the single gate,
whose flops hung on the spine tree's buffers.

Flat timing and own checks
--------------------------

The own checks ran on the first build (see Time taken). Scan shift passes
on both routed levels: the slice's 4 chains with 1,030 bits checked and the
top's 8 chains (8,311 to 10,075 flops, and 99 on ``hclk``) with 17,324
bits, and both cut copies fail as they must. The reset simulation passes on
both levels. Flat timing, with both levels' routed netlists and SPEF, and
the targets that sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_closure``
     - release 1.0
   * - flat setup at SS, func (TNS)
     - -104.8 ps (-12,874 ps)
     - -78.2 ps (-2,754.8 ps)
   * - flat setup at SS, shift
     - +64.2 ps
     - -10.0 ps
   * - flat hold at FF, func / shift
     - -106.5 / -102.9 ps
     - -70.4 / -68.4 ps (TNS -25,002.1 ps in func)
   * - flat hold at SS, func / shift
     - -72.0 / -71.8 ps
     - -65.5 / -66.0 ps
   * - boundary hold at FF, slice to spine
     - -42.1 ps, 61 paths
     - -9.8 ps, 24 paths (``runs/boundary_hold.rst``)
   * - insertion delay, flat at SS
     - 685.2 ps
     - 674.8 ps (spine 559.5 to 674.8 ps, slice 491.3 to 593.5 ps)
   * - skew, flat at SS
     - 187.9 ps
     - 183.5 ps
   * - tap spread, routed extraction, SS / FF
     - 13.1 / 10.7 ps
     - 14.3 / 12.0 ps
   * - hold buffers, slice / top
     - 7.84% / 1.06%
     - 7.84% / 1.11%
   * - SLVT, slice / top
     - 16.56% / 17.79%
     - 16.56% / 17.41%
   * - slice utilization, widest channel
     - 53.6%, 11.56 um
     - 53.6%, 11.56 um

``make targets`` passed: every missed target (insertion, skew, flat setup,
flat hold) has its row in ``signoff/pending``, and ``make targets-test``
saw each check fail on its damaged input. Two functional flat sessions that
we ran earlier on a copy of the first build's top outputs gave the same
summaries as the own checks' sessions, byte for byte.

After the run we wrote the hand-off views (``scripts/handoff.py``, 22
files with the manifest), the port budget tables of the integration notes
(``make port-budgets``), the boundary hold tables (``make
flat-before-repair``, ``make boundary-hold``) and the power figures (``make
power``, 20 minutes; ``runs/power.rst``), all from this build.

What was not run
----------------

- The own checks did not run inside ``make signoff`` (see Time taken); the
  same targets ran on the same files by hand.
- ``make handoff`` was not run as a make target, because its prerequisites
  would have rebuilt the top; its last step (``scripts/handoff.py``) ran on
  the release build.
- DRC covers 516 of the die's 2,580 windows, as the sign-off deck draws
  them.
- The RTL bench, mutants and coverage ran inside both sign-off runs, not
  again by hand.
