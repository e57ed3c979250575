Top built again with the H-tree drawn to its pins and joins every 10.08 um
==========================================================================

The top was built again from its floorplan with the routed slice's
abstract and timing views (run ``slice_route_rob_gap``), with the fixes
that run ``top_route_estimate`` found (scan threading, supplies of the tree
buffers, ``scan_en`` buffering) and with the changes below. It was routed
to GDS and flat GDS, extracted, timed flat with both levels' parasitics and
given a full, recorded sign-off run. Figures are at SS for setup and FF for
hold, with 5% OCV and 30 ps setup and 10 ps hold uncertainty.

Cause
-----

Sign-off of run ``top_route_estimate`` found three faults in the H-tree's
own wires, which nothing had checked against the rules before:

- Each wire ended on a via stack at the average point of a pin's shapes.
  On a large buffer's U-shaped output that point lies on the buffer's
  internal net, so 15 nets were open at M1 and shorted to the cell.
- The jogs into and out of buffers in one row ran on M6 at the pins'
  height, so they overlapped each other (38 M6 shorts on tree nets, most
  of them between two tree nets).
  Some tracks and stubs also lay on M6 and M7 supply straps.
- The pads of a via stack are under the minimum area on M2 to M5 (128
  markers), and the stubs to the slices landed on M5 inside the slice's
  own M5 keep-out.

The extraction then gave the tree nets parasitics, but not where they
belonged. The release after the detailed route drew each tree net's wire
again shape by shape from its held copy, so the wire lost its junctions;
the drivers dropped out of the nets' SPEF connections, which left the
tree unannotated in the routed and flat timing (46 loaded nets).

The slice's IR drop counted joins every 21.6 um at fixed slice heights,
while the top's M6 straps stood 20 um apart, so the points that the
slice's sign-off fed were not the ones that the top built.

Fix
---

- Each pin is entered on the centre of its tallest rectangle. A wire rises
  on a via stack to M5 and on M5 to an M6 jog at a height of its own,
  which keeps clear of the M6 straps and of every other tree jog. M7
  tracks keep clear of the M7 straps, and the buffers are placed so that
  no pin stands under an M5 strap. Stubs drop to M4 in the channel and
  enter the slice pin on M4. Each layer inside a via stack gets a short
  stub of its minimum area.
- Holding a tree net keeps its wire as the encoder's steps, and the release
  writes those steps back, with junctions and all. The 16 tree wires of the
  routed database are shape for shape those of the H-tree script.
- The channel is 11.52 um, so the pairs stand 201.6 um apart, and the M6
  straps are 10.08 um apart. Every slice sees its joins at the same heights
  (VSS at 2.52 + 10.08 k, VDD 5.04 um above), which the power-grid stage
  checks, and the slice's sign-off lists exactly those points.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route_estimate``
     - this run
   * - placed WNS, budget view (ps)
     - -1.0
     - -0.1
   * - tap spread / arrival, tree's own extraction, SS (ps)
     - 0.8 / 315.3
     - 1.1 / 317.3 (FF 1.3 / 234.2)
   * - after the tree and repair, setup SS / hold FF (ps)
     - -96.8 / -18.4
     - -101.0 (TNS -221) / +1.2
   * - global route before repair, setup / hold (ps)
     - -66.3 / -56.3
     - -130.5 / -67.3
   * - global route after repair, setup / hold (ps)
     - -33.7 (TNS -199) / -27.8
     - -25.3 (TNS -70) / -29.5 (TNS -437)
   * - detailed route, first pass
     - 42 min 39 s, 19,491 markers
     - 33 min 56 s, 19,387 markers
   * - router markers on tree nets
     - not counted
     - 19, spacing and shorts to signal wires at the stacks
   * - routed setup SS / hold FF (ps)
     - -174.3 / -28.1, tree unextracted
     - -200.5 (TNS -14,486) / -45.4 (TNS -2,983)
   * - taps on the routed extraction, SS (ps)
     - not extracted
     - 327.0 to 337.0, spread 10.0 (FF 10.2)
   * - flat setup SS / hold FF (ps)
     - not counted
     - -459.5 (TNS -37,647) / -69.0 (TNS -9,531)
   * - flat insertion / skew, SS (ps)
     - not counted
     - 714.0 / 157.7
   * - hold buffers / SLVT, top
     - 2.42% / 18.30%
     - 3.07% / 17.80%
   * - slice IR drop VDD / VSS
     - 2.77% / 2.67%
     - 1.71% / 1.75%

.. code-block:: text

   routed slow: setup WNS -200.5 ps, TNS -14486.3 ps, hold WNS -3.6 ps, TNS -4.1 ps
   routed slow: tap spread 10.0 ps
   routed fast: setup WNS -29.6 ps, TNS -67.4 ps, hold WNS -45.4 ps, TNS -2983.0 ps
   flat timing: unannotated_loads                0
   flat timing: setup_worst_from                 u_join_out.rel_pull[6]$_SDFF_PN0_/QN
   flat timing: clock_spine_max                  714.0
   fail drop/VDD: 1.7076 % (at most 0.75), 12 mV at clkbuf_3_0__f_clk_regs (55.674, 45.09)

Sign-off
--------

The full, recorded run gave SIGNOFF FAIL with 14 checks passed. The
gate-level runs (24 of 24), power, parasitics, macros and equivalence now
pass; they failed only on pending rows that this run makes stale, which
are removed. Equivalence passes with the slice scan inputs held low along
with ``scan_en``, since the stitching rewires them and they reach only the
first scan flop of a slice chain. That replaces the 'tool:' row, which
came from naming them as inserted ports, which the command takes only at
the top level.

The routing check could not read the database back: the tree's wires kept
the spacing rule on their M4 and M5 segments below M6, which has no width
there. The release now starts a plain path where a wire leaves M6 or M7,
and the routed database's 16 tree wires were written again that way by
the same procedure (shapes unchanged, checked net by net), before
equivalence, the RTL check and the routing check were run again. The
routing check then read it and found no open net and 11,824 rule
violations, 35 of them on tree nets, among them 12 cut shorts where two
paths of one tree net leave the same driver pin on stacks of their own.

In the full run the RTL check found 83 registers of the AHB-Lite slave
that differ from the RTL or have no partner. Run again with the slice scan
inputs held, it passed every item. Nothing else in the netlist changed
between the two runs, and the reason for the difference was not found.

.. code-block:: text

   SIGNOFF FAIL hj_gather (not signed off): 14 passed; failed: gatesim, equiv, macros,
     power, parasitics, record; open: rtl, grid, routing, ir, drc, lvs, slack, clocks,
     electrical, levels
   fail drop/VDD: 8.3951 % (at most 2.25), 58.8 mV at u_slice3 (241.35, 530.784)
   fail rule/M4.AUX.3: 454 of 'M4 may not bend' at (129.85, 491.95) in hj_gather ...
   fail connected/VSS: 388 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_3185/VSS ...

The scan shift simulation passes on the routed netlists (8 chains, 17,327
bits) and fails on its cut copy. The target scripts pass for tap spread,
hold buffers, SLVT share, utilization and channels, and fail for insertion
delay, skew and flat setup and hold, each listed in ``signoff/pending``.

.. image:: top_route_tree_wires.png
   :height: 320
   :alt: routed top after the first detailed-route pass

What is left
------------

The worst setup path is still the pull into slice 6: a BUFx24 drives
342 um of M3 down the channel west of the spine (75 fF, 516 ps of wire,
1,557 ps of slew at the slice pin). The global route had put the same net
on M3, yet its timing after repair showed nothing of it, and why the
estimate missed it was not found. The next worst paths start at
``m_axis_join_tready`` (-154.2 ps at the output register's gate) and at
``u_join_out.read_index`` (-109.9 ps into the output register).

The extracted tree puts the taps 10 to 20 ps later than the script's own
estimate, and the spine's own tree
(207 to 335 ps from its tap, against a budget of 150 ps) puts the latest
spine flop at 714.0 ps flat, over the 590 ps limit, with 157.7 ps of skew
against 100 ps. Hold misses at FF are the join FIFO's shift paths and the
read data inputs (-57.1 ps at SS from ``m0_axi_rdata[16]``).

The router markers stand where they stood, in the middle of the register
band, since this run changed nothing there. No further router pass was
run.
