Top rebuilt on the ECO'd slice, with a calibrated clock estimate
===============================================================

The top was built again from its floorplan (commit 229f94e) on the slice
views that the slice's ECO stage writes (run ``slice_eco_reroute``), and
routed to its end. Four changes went in with it, each from a measured
cause:

- The spine tree and its repair estimate clock wires at 22.8 ohm/um and
  0.220 fF/um. The release's routed extraction gives its long spine clock
  nets 22 to 24 ohm/um and 0.22 fF/um (``clk_spine`` 5,403 ohm and
  54.6 fF over 247 um, mostly M5), where the M4 and M5 average that the
  tree was built on is 19.8 ohm/um and 0.181 fF/um. The upper nets of the
  tree (tap net, mains, trunks, the large gates' mids) carried 20 to 30%
  more wire capacitance routed than estimated, the leaves 4%.
- While the routers run, the held H-tree wires on M6 and M7 get an
  obstruction one pitch wider on each side. The routers keep only the
  default spacing to special wiring, so the free track that the tree's
  spacing rule asks for was lost, and the root carried 13.7 of its 52.2 fF
  as coupling (run ``clock_routed_estimate``). The boxes are removed again
  when the nets are released.
- A spine gate of up to 40 flops whose flops spread over more than 40 um
  drives them through buffers of its own and stands one level up. Three
  output-register gates qualify. One of them, ``u_join_out.g_out[2]``,
  drove a flop 118 um away and gave the release's worst clock slew (242.7 ps
  at TT).
- The H-tree's M5 landings get a stub (run ``htree_min_area``).

The top's ECO stage, which holds port nets since this commit, was not run.

.. image:: top_rebuild_2.png
   :height: 320

The routed top: slices in grey, the read data and joined rows on M6 (red)
over pairs 1 and 2, and the spine column's long wires on M7 (cyan).

Flow
----

.. code-block:: text

   cts: 2975 ungated flops on 103 leaves, 525 small, 3 split and 5 large gates, 68 branches, 15 trunks, 4 mains
   cts: 0 pad buffers, spine tree 163.8 to 226.8 ps, mean 199.7 ps over 8805 flops
   insertion slow: 8805 spine flops, 499.4 to 580.9 ps from the clk pin, mean 537.3 ps, tap 337.6 ps
   global route slow: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps
   global route fast: setup WNS 186.9 ps, TNS 0.0 ps, hold WNS -4.5 ps, TNS -13.4 ps
   held nets: 16 H-tree nets held as special wiring, 625 shapes, 81 keep-out boxes
   route: 0 DRC markers after detailed routing
   routed slow: 8805 spine flops, clock 491.8 to 596.1 ps from the pin, mean 534.8 ps
   routed slow: tap spread 4.7 ps

Global route had no overflow. The detailed route left 16,803 markers after
its first pass and none at its end, in 55 minutes at 14 threads with other
runs on the machine.

Results
-------

Flat timing ran on both levels' routed netlists and extractions. Sign-off
ran its slack, clocks, electrical, routing, grid, IR and LVS checks on the
routed top. Figures at SS, hold at FF, unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release (``release_1_0``)
     - this run
   * - H-tree taps, routed extraction, SS (ps)
     - 337.9 to 352.1
     - 316.4 to 321.1
   * - tap spread, routed, SS / FF (ps)
     - 14.3 / 12.0
     - 4.8 / 4.1
   * - flat spine flops (ps)
     - 559.5 to 674.8, mean 605.6
     - 526.2 to 638.5, mean 572.8
   * - flat slice flops (ps)
     - 491.3 to 593.5, mean 549.1
     - 469.1 to 571.8, mean 525.3
   * - flat insertion delay (ps, at most 590)
     - 674.8
     - 638.5
   * - flat skew (ps, at most 100)
     - 183.5
     - 169.4
   * - flat setup, func (ps)
     - -78.2 (TNS -2,754.8)
     - -54.8 (TNS -2,214.6)
   * - flat hold at FF, func (ps)
     - -70.4 (TNS -25,002.1)
     - -55.1 (TNS -16,582.0)
   * - flat boundary hold at FF, slice to spine (ps)
     - -9.8 (24 paths)
     - -3.2
   * - flat boundary setup, spine to slice (ps)
     - -78.2
     - -30.5
   * - sign-off setup, func (ps)
     - -72.5 (51 endpoints, TNS -963.0)
     - -47.5 (68 endpoints, TNS -1,324), ``gather_base[25]`` into ``u_read_port1.araddr[39]``
   * - sign-off output setup (ps)
     - -16.3
     - -14.1 (5 of 671)
   * - sign-off shift setup (ps)
     - -10.0
     - -9.8
   * - sign-off hold at FF / TT / SS (ps)
     - -42.8 / -31.1 / -20.9
     - -36.0 (494 endpoints) / -24.4 / -19.5, the read ports' data registers
   * - sign-off slew at SS, pins over 320 ps
     - 175, worst 490.2 ps
     - 214, worst 589.3 ps at ``g_pair[3].u_pair_ports/stored[77]``
   * - hold buffers, tree stage
     - 0.86%
     - 1.19%
   * - SLVT
     - 17.41%
     - 17.4%
   * - sign-off clock slew at TT (ps, at most 60)
     - 242.7 on 91 pins
     - 63.3 on 33 pins, ``u_join_out.g_out[0].stored[7]``
   * - sign-off port registers beyond 46.9 ps of the mean
     - 16 of 1,312 at SS
     - none, at every corner
   * - sign-off VDD drop at SS
     - 1.21%
     - 0.99% (6.3 mV)
   * - sign-off routing
     - 2 M5 minimum-area markers on H-tree nets
     - passes; its only failed item was the stale pending row
   * - sign-off grid and LVS
     - 359 VSS shapes cut off, VSS open
     - the same (this build has the old floorplan)

The H-tree's taps now arrive as its own extraction has them (317.8 ps at
SS on the tree stage's extraction, 316.4 to 321.1 ps routed), so the keep-out
boxes removed the coupling. The slices meet the insertion limit, and the
port registers meet their skew. The spine tree is still too slow. Its
latest flops are the join merger's FIFO entries
(``u_join_out.g_fifo[0].stored_inverted[10]`` at 638.5 ps flat), below
ICGx8DC gates of 545 flops whose gated nets run about 200 um of M5 along the
400 um register band, and the spine's mean arrival is 47.5 ps after the
slices'. Removing the mains level, so that the tap drives the trunks, made
the tree slower on the calibrated estimate (mean 206.3 and 203.5 ps from the
tap in two trials, against 197.2 ps), because the tap's net then spans the
band.

The clock slew left at TT is under gates whose flops lie within the 40 um
at which a gate gets buffers of its own. The slew misses at SS grew from 175
to 214 pins, in the port registers of pair 3 and the release OR of pair 1,
where the routed wires are longer than the global route's estimate that
the last repair saw. The ECO stage repairs them on the routed database and
was not run. Hold at the read ports' data registers improved from -42.8 to
-36.0 ps but is still open, for the same reason as before: their clock
arrives later than the mean against a minimum input delay of 0.

Not run on this build: DRC (2 h 19 min in the release run), the bench,
gate-level simulation, coverage, mutants, equivalence and the scan and
reset simulations, none of which the changes touch. The top's ECO stage was
not run.

What follows
------------

- The spine's large gates: gated nets of 200 um that the tree cannot
  shorten. Either the gates are split by location, each half with its own
  flops, or the register band is made shorter so that the FIFO entries
  stand closer together.
- A lower spread limit for gates (about 30 um) would take the last 33 clock
  pins under the slew limit.
- The ECO stage, with port nets now held, for the slew pins and the
  read-port hold.
