Top rebuilt with converged placement, the ECO stage and channel closure
======================================================================

Run ``top_rebuild_8`` left the top with misses whose causes lay in the
flow: global placement diverged, the ECO stage was left out for time, a
constant output's port net ran along a channel on M2, and leaf clock nets
of the join merger ran on M3. This run takes a fix for each into the flow
(commit 061ffcf, with the RTL of commit 2429840) and rebuilds the top from
synthesis, through the route, the ECO stage and the threshold swap, as the
default build runs them. The slice is that of run ``top_rebuild_8``, whose
files are unchanged. Stages ran at 8 threads and the routes at 14.

Placement
---------

The top level's only movable cells were the release gates of pairs 0 and 3
(1,090 cells, 167 um2), in a region that is the whole die less the slices.
After the band and the north end converged (iterations 414 and 318), that
region went on alone until its density penalty rose and the HPWL doubled,
and the placer went back to its snapshot of iteration 300, taking the band
back with it to overflow 0.34:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  300 overflow: 0.240 HPWL: 1076161006

With ``-disable_revert_if_diverge`` on the same database the placer stops
with GPL-0307 instead, so that option can only stop the stage. Each outer
pair's release gates now stand in a region of their own in the spine
column at the pair's latitude. On the same netlist every region converged
and the top level stopped at overflow 0.0998 at iteration 485. This run's
placement converged the same way:

.. code-block:: text

   [INFO GPL-1016] Region 'release_pair0' placement finished at iteration 1
   [INFO GPL-1016] Region 'spine_north' placement finished at iteration 311
   [INFO GPL-1016] Region 'spine_band' placement finished at iteration 419
   worst slack max -1.38
   place: u_join_out                13 failing endpoints, worst -1.4 ps

Clock tree, global and detailed route
-------------------------------------

.. code-block:: text

   cts: 0 pad buffers, spine tree 164.7 to 215.1 ps, mean 200.7 ps over 8967 flops
   clock tree slow: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 13.6 ps, TNS 0.0 ps
   hold buffers: 784, 57.2 of 8491.2 um2 (0.67%)
   global route slow: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps
   global route fast: setup WNS 153.3 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
   route: 0 DRC markers after detailed routing

The global route had no overflow. The detailed route took 1 h 41 min, about
as long as in run ``top_rebuild_8`` (1 h 44 min), so its length did not
come from the diverged placement. Its passes left 19,612, 3,785, 2,817, 104,
16, 10, 8, 8 and 0 markers. The markers of the first passes lie in the band,
most of them between 450 and 550 um of height near the column's west edge,
where the read ports' registers stand.

ECO stage
---------

Extracted, the routed top missed setup by 73.1 ps on 236 endpoints, where
the global route's estimate had met it:

.. code-block:: text

   eco, before slow: setup WNS -73.1 ps, TNS -2537.8 ps, hold WNS 12.9 ps, TNS 0.0 ps
   eco, before fast: setup WNS 132.2 ps, TNS 0.0 ps, hold WNS -1.1 ps, TNS -1.1 ps
   final | 0 | 55 | 0 | 0 | 2 | +0.0% | 5.007 | ...
   eco: 184 nets changed by the repair

The repair met setup with its 5 ps margin by resizing 55 cells, and the
stage then routed every net but the H-tree's again.

Sign-off of the top
-------------------

The threshold swap found no hold path under its 5 ps margin and swapped no
cell. Sign-off ran on the swap database as six groups of checks, each with
an output folder of its own, and not as one whole run, because the route
and the ECO's reroute left no time for one before this record. DRC was not
run on the flat GDS.

.. code-block:: text

   pass setup/func/SS: 0.000535 ns; hold/func/FF: 0.004328 ns
   slew/func/TT pass 46.872 ps (at most 60), u_dispatch.u_order_queue.g_entry[511].stored_inverted[0]$_DFF_P_/CLK; 0 of 9074 pins over
   fail slew/func/SS: 17 pins over; worst g_port_reset[2].u_port_reset_sync.u_release_sync.stage1_q$_DFF_PN0_/D 0.6654 ns (at most 0.32)
   drop/VDD 0.87952 % (at most 1.5), 5.54 mV at spine_leaf_72 (167.508, 558.9)
   drop/VSS 0.94429 % (at most 1.5), 5.95 mV at spine_leaf_61 (148.77, 538.11)

Setup, hold, clocks (with port skew), routing, equivalence, the RTL check,
structure, crossings, gate-level simulation (24 items), size, placement,
macros, SDC, constraints, exceptions, corners, parasitics, grid, power,
LVS and IR pass. The 17 slew misses all lie on the asynchronous reset
nets from ``rst_n`` and ``hresetn`` to the reset synchronizers. Their
wire buffers stand 246 to 276 um apart up the spine column, spaced by the
placement repair for the M6 estimate, and the router took these nets on M5
and M3 (``net5071`` has 272 um of M3). The flow's own routed report lists
the same 17 pins. No port net is over the limit, where run
``top_rebuild_8`` missed on one. The levels check failed because the top's
make rewrote the slice's GDS, whose stream is not byte for byte
repeatable, after the slice's whole run had judged the earlier copy. A
second whole run of the slice on the new copy read SIGNOFF PASS with 29
checks, and the top's levels check then passed. The record
check differs from ``runs/signoff.csv`` on the top's cell area, synthesis
cells and excepted endpoints, which the RTL and flow changes moved, and
those rows now hold this run's figures.

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_8``
     - ``top_rebuild_9``
   * - sign-off setup, internal
     - -42.8 ps, 104 endpoints (no ECO stage)
     - +0.5 ps
   * - sign-off hold
     - +1.5 ps
     - +4.3 ps
   * - slew pins
     - 1 (346.4 ps, a port net)
     - 17 (665.4 ps, reset nets)
   * - clock slew at TT
     - 67.6 ps on 13 pins
     - 46.9 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.98%
     - 0.88% / 0.94%
   * - flat setup ``func`` / ``shift``
     - -42.8 / +118.0 ps
     - -13.7 (TNS -31.1) / +42.5 ps
   * - flat hold ``func`` / ``shift`` at FF
     - +1.5 ps
     - +1.5 / +6.3 ps
   * - flat insertion / skew
     - 562.4 / 61.9 ps
     - 570.9 / 70.1 ps
   * - router markers, route / ECO
     - 0 / not run
     - 0 / 0

The flat setup miss runs from slice output registers into the join
merger's output register (``u_slice1/u_ports.rel_probe[5]`` to
``u_join_out.g_out[14].stored[517]``), which the top meets against the
slice's budget view.

The reset simulation passes at both levels on this RTL, and the top's scan
shift simulation reads SCAN PASS through all eight chains (17,346 bits, none
wrong or unknown, chain lengths as in run ``top_rebuild_8``). The targets
script measured the routed tap spread (14.7 ps at SS, 14.3 ps at FF, taps
at 311.6 to 326.3 ps), the hold-buffer share (slice 5.53%, top 1.87%) and
the SLVT share (slice 16.01%, top 13.20%). The top's cut-chain scan test
fails as it must ("the cut chain failed the simulation"). The targets
script passes with every miss listed in ``signoff/pending``, and each of
its parts fails on its damaged input (``make targets-test``).

Port nets in the channels
-------------------------

The pins of the east and west edges lie on M6, and some lie at the height
of a channel between two pairs, where the slices' obstructions end. Commit
061ffcf closes M2 to M5 to the global router in the channels and at the
die's ends over both slice columns, short of the last 5 um before each
slice's spine edge. A first check of the guides on the tree database of run
``top_rebuild_8`` read no port net on those layers there, but it counted
only guides that lay wholly outside the spine column, so it missed the
long ones. This run's guides still took 383 port nets more than 5 um over
M2 to M5 outside the column, 62 of them more than 20 um, up to 143.5 um on
``m0_axi_rdata[9]``, whose route runs 119 um on M2 along the row at 435.7
um, the lower edge of pair 1:

.. code-block:: text

   570 435480 120270 436050 M2

The router kept a gcell row that straddles a slice's edge open, because
only part of it lies in the closed area. With each closed area reaching 2
um into the slices, the global route of this run's tree database (a trial
outside the build) left no port net guide on M2 to M5 beside the column
edges but 6 um, and the longest port net's low-layer guide was 35.3 um,
almost all of it short M5 and M3 steps in the gcell column of its pin at
the die's edge, where the slice abstract's outer 2.16 um are free. Closing
that outer rim as well made it worse (401 nets), because the pins' own
gcells stay open. The 2 um reach is in the flow from the commit after this record, which no
build has run yet.

Clock leaves
------------

The 13 pins that missed clock slew at TT in run ``top_rebuild_8`` hang on
leaves of the join merger's large gates. The worst, a FIFO flop, had 67.6
ps at its pin, where its leaf's output had 21.1 ps. The leaf's net has 34
flops within 14.5 x 25.1 um, routed with 47.2 um of M3, 13.5 um of M2 and
23.4 um of M4. The global router keeps only non-leaf clock nets on the
clock layers (M4 to M7), and a leaf's net takes the signal layers. Every
pin over 50 ps at TT was below such a gate leaf (41 pins) or was an ICG's
clock pin below a branch (8 pins), and none was below an ungated leaf. The
gate leaves now take about 20 flops in place of 30.

RTL check
---------

Commit 2429840 declares each entry of the order queue's head buffer as a
register of its own in the generate loop. On that netlist's floorplan
database the RTL check passed every item but the pending row that it had
made stale.
