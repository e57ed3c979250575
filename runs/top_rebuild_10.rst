Top rebuilt with each tie cell beside its load
==============================================

Run ``top_rebuild_9`` failed sign-off's electrical check on 17 pins, up to
665.4 ps of slew against 320 ps. Its record put them on the asynchronous
reset nets. They are in fact the tie-high nets of the reset synchronizers,
which drive each stage's D and SETN pins. This run rebuilds the top from
the floorplan with the fix below (commit ec51f88) and with the global
route's channel areas reaching 2 um into the slices (commit 8500ba3), which
no build had run before. The slice and the top's netlist are those of run
``top_rebuild_9``, whose files are unchanged. Stages ran at 8 threads and
the routes at 14.

Cause of the slew misses
------------------------

The placement stage inserts one tie cell per load with
``repair_tie_fanout`` before global placement, when no cell is placed yet,
and then gave each new cell the region at its height. At that point the
synchronizer flops stand at the die's origin, so their ties joined
``release_pair3`` or ``release_pair0``, the outer pairs' regions that
commit 061ffcf added. The placer kept them there, up to 238 um from their
flops, placement repair buffered the tie nets for the M6 estimate, and the
router took them up the spine column on M3 and M5. A probe of the routed
database of run ``top_rebuild_9`` traced each failing pin back to its tie:

.. code-block:: text

   == u_fabric_reset_sync.u_release_sync.stage2_q$_DFF_PN0_/SETN
     net5070 (2 iterms; M3 0, M4 5, M5 276) driven by wire5071 BUFx16f_ASAP7_75t_R at 132.4 545.7
     net5071 (2 iterms; M3 272, M4 16) driven by wire5072 BUFx16f_ASAP7_75t_R at 126.8 273.5
     net1399 (2 iterms; M3 110, M2 1, M4 1, M5 128) driven by u_fabric_reset_sync.u_release_sync.stage2_q$_DFF_PN0__1400 TIEHIx1_ASAP7_75t_L at 126.8 35.1

The flop stands at 822 um of height and its tie at 35 um. Of the 59 ties,
20 had a load more than 20 um away, all of them on synchronizers.

Fix
---

Each tie now joins its load's group. A tie whose load has no group, a port
buffer or a slice pin, is first moved to its load and then takes the region
at that height. In this run's placement every tie stands within 20 um of
its load (``spine_band`` 53, ``spine_north`` 6), where run
``top_rebuild_9`` had 20 more than 20 um away:

.. code-block:: text

   place: tie cells by their load's group: {load without group} 39 spine_band 15 spine_north 6

The same commit moves to the north end every unnamed band cell whose
neighbours all stand there. Three cells move, among them the inverter
between the two stages of each ``hclk`` synchronizer, which had stood at
the band's top edge, 190 um from both flops, with three wire buffers each
way.

Placement, clock tree and global route
--------------------------------------

.. code-block:: text

   [INFO GPL-1016] Region 'spine_north' placement finished at iteration 315
   [INFO GPL-1016] Region 'spine_band' placement finished at iteration 419
   place: u_join_out                15 failing endpoints, worst -1.8 ps
   cts: 0 pad buffers, spine tree 170.1 to 218.1 ps, mean 205.1 ps over 8967 flops
   hold buffers: 640, 46.7 of 8427.3 um2 (0.55%)
   global route slow: setup WNS -1.9 ps, TNS -2.6 ps, hold WNS 14.7 ps, TNS 0.0 ps
   global route fast: setup WNS 195.5 ps, TNS 0.0 ps, hold WNS 0.5 ps, TNS 0.0 ps

Every region converged, and the global route had no overflow. Its layer
usage shows where the wires run: M3 40.5%, M5 29.2%, M2 19.1% and M4 19.7%,
against 7.8% on M6 and 1.8% on M7.

The global route stage's own report lists 98 new slew misses, all at the D
pins of bit 4 of the order queue's entries (454.8 ps at worst). The setup
repair reached them from -124.8 ps by removing two buffers, and one
``BUFx16f`` then drove 136 of those pins. The stage runs no slew repair
after the setup repair, so the misses went on to the route. The ECO stage's
slew repair, on the routed extraction, is the next to see them.

The flat setup miss
-------------------

Run ``top_rebuild_9`` met setup at the top, on the slice's timing view,
and missed it flat by 13.7 ps on paths from the slices' release outputs
into the join merger's output register. Timed on that run's database, the
same path reads +31.1 ps at the top and -13.7 ps flat, 44.8 ps apart. The
difference lies almost all on one net, from the slice's port buffer to the
pair's OR gate:

.. code-block:: text

   top, slice view:
     30.2   93.5  406.5  749.0 v u_slice1/rel_probe[5] (hj_slice)
           104.8   17.7  766.7 v _35097_/B (OR2x4_ASAP7_75t_SL)
     22.4   67.3   60.5  827.2 v _35097_/Y (OR2x4_ASAP7_75t_SL)
   flat:
     30.1  101.4   57.5  718.1 v u_slice1/output927/Y (BUFx4_ASAP7_75t_R)
           228.1   72.3  790.4 v _35097_/B (OR2x4_ASAP7_75t_SL)
     22.4   74.6   79.7  870.2 v _35097_/Y (OR2x4_ASAP7_75t_SL)

The view's arc ends at the slice pin with the pin's own slew (93.5 ps),
and the top then times its wire as driven by that edge: 17.7 ps, and 104.8
ps of slew at the gate. Flat, the slice's ``BUFx4`` port buffer drives the
whole wire, which then takes 72.3 ps and leaves 228.1 ps of slew at the
gate, and the gate takes 19.2 ps longer. Against that, the view's arc is
30.9 ps slower than the flat cells up to the port buffer, and the rest of
the path adds 1.8 ps, which leaves the 44.8 ps. The wire is
71 um of M2 and M3 in the spine column (``rel_probe[33]``: M3 38, M2 33),
because the OR gate stands 38 um south of the pins, toward the pair's
output. The top's repair and sign-off both time it on the view, so neither
sees the miss. This build keeps the same slice and the same placement rules
for these gates, so the miss is expected again.

Detailed route and ECO stage
----------------------------

The detailed route took 1 h 47 min to 0 markers (passes 19,377, 3,328,
2,601, 92, 23, 22, 22, 3, then 1 for seven passes, then 0), with a peak of
41.3 GB. Extracted, the routed top missed setup by 69.5 ps:

.. code-block:: text

   eco, before slow: setup WNS -69.5 ps, TNS -4113.9 ps, hold WNS 13.3 ps, TNS 0.0 ps
   eco, before fast: setup WNS 148.9 ps, TNS 0.0 ps, hold WNS -1.3 ps, TNS -3.3 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   final |       0 |      12 |        0 |      0 |     2 |    +0.0% |    7.431 | ...
   [INFO RSZ-0032] Inserted 69 hold buffers.
   eco: 188 nets changed by the repair
   eco: 0 DRC markers after detailed routing

The slew repair put one buffer on the order queue's 136-pin net, the
setup repair met its 5 ps margin with 12 resizes, and the reroute of every
net took 1 h 40 min to 0 markers (passes 19,488, 3,385, 2,527, 89, 15, 13,
13, 2, 0). The threshold swap found no hold path under its margin.

The flow's routed timing then reads a setup miss again, all of it on bit 4
of the order queue's push data:

.. code-block:: text

   routed slow: setup WNS -43.2 ps, TNS -2509.2 ps, hold WNS 15.6 ps, TNS 0.0 ps
   routed fast: setup WNS 166.6 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps

   0.0    0.0   clock clk (rise edge)
 536.1  536.1   clock network delay (propagated)
  71.4  607.5 v u_dispatch.u_order_queue.push_data_q[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
  50.3  657.9 v wire4136/Y (BUFx16f_ASAP7_75t_R)
  40.9  698.8 v wire10733/Y (BUFx16f_ASAP7_75t_R)
  88.2  787.0 v load_slew4134/Y (BUFx16f_ASAP7_75t_SL)
  67.5  854.5 v load_slew4133/Y (BUFx16f_ASAP7_75t_R)
  84.6  939.1 v wire4132/Y (BUFx16f_ASAP7_75t_SL)
  73.2 1012.3 v load_slew4130/Y (BUFx16f_ASAP7_75t_SL)
  80.4 1092.7 v load_slew4129/Y (BUFx16f_ASAP7_75t_R)
  79.7 1172.5 v load_slew4128/Y (BUFx16f_ASAP7_75t_R)
  79.6 1252.0 v wire4127/Y (BUFx16f_ASAP7_75t_R)
  98.9 1350.9 v wire12221/Y (BUFx16f_ASAP7_75t_R)
  65.8 1416.7 v u_dispatch.u_order_queue.g_entry[178].stored_inverted[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                -43.2   slack (VIOLATED)

The push register's bit 4 reaches its 512 entries through a chain of ten
buffers, each driving 28 to 90 pins and the next buffer. The last of them,
``wire12221`` with 90 pins and 81.7 fF, is the ECO's slew buffer. The ECO
reads the route's extracted parasitics, and a net that its repair creates
has none, so it timed this buffer's new net on pin loads alone (the stage
prints ``EST-0027 no estimated parasitics. Using wire load models``) and
saw the path as met. Routed, that net alone costs 98.9 and 65.8 ps. The
136-pin net itself came from the global route stage, whose setup repair
removed two buffers of this tree and ran no slew repair after it.

Sign-off of the top
-------------------

Sign-off ran on the swap database in groups of checks, each with an output
folder of its own, and not as one whole run. DRC was not run on the flat
GDS. The electrical check passes, with no pin over the slew limit (the
worst at SS is 276.3 ps, at ``_43709_/B``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 574 s
         fail pending/*: nothing fails under the pending row hj_gather:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 575 s
         fail setup/func/SS: -0.043196 ns (at least 0), u_dispatch.u_order_queue.push_data_q[4]$_DFF_P_/QN to u_dispatch.u_order_queue.g_entry[178].stored_inverted[4]$_DFF_P_/D; 89 of 21505 endpoints miss, by 2.509 ns in all
   drop/VDD 0.87889 % (at most 1.5), 5.54 mV at _48488_ (167.805, 547.02)
   drop/VSS 0.81905 % (at most 1.5), 5.16 mV at _36404_ (126.954, 524.61)

Of the 89 setup misses, 82 are bit 4 of the order queue's entries, and 7
run from read port 1's ``head_valid[2]`` into its request entries, up to
-9.7 ps. The ECO had met those 7 with its margin before it routed every net
again. Hold passes at every corner (+4.5 ps at FF, +15.6 ps at SS), and
the shift mode's setup has +88.9 ps. Clocks pass (clock slew at TT 39.3
ps, port skew 26.2 ps at SS against 46.9 ps), and so do grid, power, IR,
LVS, the RTL check, size, design, equivalence, structure, crossings,
placement, corners, parasitics and the bench.

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_9``
     - ``top_rebuild_10``
   * - sign-off setup
     - +0.5 ps
     - -43.2 ps, 89 endpoints (TNS -2,509 ps)
   * - sign-off hold
     - +4.3 ps
     - +4.5 ps
   * - pins over the slew limit
     - 17 (665.4 ps, the synchronizers' tie nets)
     - 0 (worst 276.3 ps)
   * - clock slew at TT
     - 46.9 ps
     - 39.3 ps
   * - IR drop VDD / VSS
     - 0.88% / 0.94%
     - 0.88% / 0.82%
   * - flat setup ``func``, all paths / slice to spine
     - -13.7 / -13.7 ps
     - -43.2 / -0.2 ps
   * - flat hold ``func`` at FF
     - +1.5 ps
     - +1.9 ps
   * - flat insertion / skew
     - 570.9 / 70.1 ps
     - 574.1 / 66.2 ps
   * - tap spread SS / FF
     - 14.7 / 14.3 ps
     - 15.8 / 15.0 ps
   * - hold buffers, top / SLVT, top
     - 1.87% / 13.20%
     - 1.72% / 13.15%
   * - router markers, route / ECO
     - 0 / 0
     - 0 / 0
   * - detailed route / ECO reroute
     - 1 h 41 min / about 1 h 40 min
     - 1 h 47 min / 1 h 40 min

Flat timing in the shift mode has +88.9 ps of setup at SS and +5.8 ps of
hold at FF. The reset simulation passes at both levels. The targets script
measured the routed tap spread, the insertion delay and skew and the
hold-buffer and SLVT shares above, and passes with its one miss listed:

.. code-block:: text

   hj_flat_setup              -43.2 ps      WNS at least 0 ps  FAIL    listed
   targets: PASS, every missed target is listed in signoff/pending

Not run on this build
---------------------

A whole sign-off run of the top, DRC on its flat GDS, the top's scan shift
simulation and its cut-chain test (the first was still running when this
record was written), ``make targets-test``, and a second whole run of the
slice on the slice GDS that the top's make wrote again, which the top's
levels check needs. Of the groups that were started, routing, gate-level
simulation, macros, SDC, constraints, exceptions, goals and the record
check had not finished either.

Next
----

- Time the ECO's new nets on an estimate, and keep the setup repair from
  removing buffers at global route or repair slew after it.
- Give the order queue's push data a fanout tree that the repair cannot
  turn into a chain.
- Keep the spine column's long wires, and the release wires from the slice
  pins, off M2 and M3, and time the slice's port buffers on the top's
  wires.
