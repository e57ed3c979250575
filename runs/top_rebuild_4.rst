Spine tree with cloned gates, and bounded wires
=============================================

Run ``top_rebuild_2`` left the spine's flops up to 638.5 ps from the clock
pin flat, against the limit of 590 ps, and 214 pins over the slew limit.
Its top-level timing on the routed extraction shows where the time goes:

.. code-block:: text

   group of spine flops        count    routed arrival, midway (ps)
   large-gate flops             2725    494.0 to 596.1, mean 536.3
   five-flop gates (ICGx2)      3000    491.8 to 564.9, mean 525.8
   ungated                      2975    501.6 to 564.3, mean 542.8
   split output gates            105    518.9 to 537.1, mean 528.4

The 246 latest flops all sit below the join merger's five 545-flop gates.
Each gate stood on the tap's or a main's net and drove a level of mid
buffers over a gated net of about 200 um of M5, which routed to an 80 ps
edge at the gate and 167 ps at the mid buffers. The spine tap's own net was
the other slow part: it carried four mains and two large gates, 67 fF, and
reached the farthest main 52.5 ps after the tap with a 176.7 ps edge.

The slew misses were long two-pin nets from small drivers, 145 to 290 um of
M3 or M5: the release bus's OR gates between the pairs, port registers,
buffers and tie cells. The global route's repair had left five pins over the
limit, and routing added about 200 more, because the routed wires carried
more capacitance than the estimate.

Changes
-------

This run was built at commit 4d90b0f from the placed top of run
``top_rebuild_3``, so from the H-tree on, with the same slice views.

- Each 545-flop gate is cloned, one SLVT ICGx8DC for each group of about
  five of its leaves, placed at the group's centre and standing with the
  branches. No gated net runs along the band any more, and the gates no
  longer load the tap's net.
- A small spine gate drives its flops alone only if they lie within 30 um,
  where the limit was 40 um.
- The tap's net and the mains' and trunks' nets get double spacing on M4 to
  M7. The kit allows wider wires there only from 0.12 um (M4, M5) or 0.16 um
  (M6, M7), with 72 nm of spacing, so they keep the minimum width.
- The spine tap leads the slice taps by 10 ps, half the tap spread that the
  targets allow, because the spine's tree spans the 400 um band and a
  slice's 190 um.
- The repair after the tree bounds wires at 120 um (5,006 buffers in 3,626
  nets), and the repair after global route keeps a 20% slew margin.

Trials at global route
----------------------

Each change was judged at global route before the detailed route:

.. code-block:: text

   trial                    tree stage (spine flops, SS)   global route (setup SS / hold FF)
   top_rebuild_3            502.9 to 581.4 ps              +13.3 / -3.6 ps
   gates cloned, 30 um      507.4 to 560.4 ps              +8.6 / -0.3 ps, no overflow
   + lead, spacing, wires   507.4 to 560.1 ps              +11.6 / -0.9 ps, no overflow, no slew miss

The lead does not show at the tree stage, which estimates the H-tree's
wires from its pins and not from the folded stubs. At the H-tree stage the
spine tap arrives at 306.7 ps and the slice taps at 315.0 to 317.7 ps, a
spread of 11.0 ps at SS and 10.4 ps at FF.

Two drafts failed on the way. Double width on the spine's upper nets stopped
the global route's parasitics estimate with a segmentation fault, since the
rule covered only M4 to M7 and the estimate looks up the rule on every layer
a net touches. Double width is also not a legal width on M4 to M7 in this
kit. The tree's database of the run was therefore made by an earlier draft
of the tree script and given the committed spacing rule before the repair,
which leaves an unused rule ``spine_wide`` in it. Bounding wires in the
repair after global route ran its first pass for over 30 minutes without
progress, because that repair routes each change again, so the bound moved
to the repair after the tree.

Route and sign-off
------------------

The detailed route ran to its end at 14 threads with other runs on the
machine (2,692 markers after its second pass, none at its end). The flow's
timing on its own extraction of the routed top:

.. code-block:: text

   route: 0 DRC markers after detailed routing
   routed slow: setup WNS -51.5 ps, TNS -1952.4 ps, hold WNS -4.1 ps, TNS -18.0 ps
   routed slow: 8805 spine flops, clock 478.5 to 526.1 ps from the pin, mean 504.2 ps
   routed slow: tap htree_spine_tap/A    313.2 ps
   routed slow: tap spread 9.6 ps
   routed fast: setup WNS 149.5 ps, TNS 0.0 ps, hold WNS -23.4 ps, TNS -4105.9 ps
   routed fast: tap spread 10.2 ps

Sign-off ran its slack, electrical, clocks, routing, equivalence and
structure checks on the routed top, each in an output folder of its own.
Grid, LVS and IR were not run again on this top. They passed on the routed
top of ``top_rebuild_3``, whose floorplan and grid this run shares. DRC did
not run.

.. list-table::
   :header-rows: 1

   * - figure (SS, hold at FF)
     - ``top_rebuild_2``
     - this run
   * - spine flops, routed, flow's extraction (ps)
     - 491.8 to 596.1, mean 534.8
     - 478.5 to 526.1, mean 504.2
   * - tap spread, routed, SS / FF (ps)
     - 4.7 / 4.1
     - 9.6 / 10.2 (the spine tap leads by design)
   * - sign-off setup, ``func``
     - -47.5 ps (68 endpoints)
     - -51.5 ps (103 of 21,174, TNS -1,974 ps), ``gather_base[7]`` into the read port's address sum
   * - sign-off setup, ``shift``
     - -9.8 ps
     - -2.7 ps (1 endpoint, AHB address into ``gather_base[9]``)
   * - sign-off hold, FF / TT
     - -36.0 / -24.4 ps
     - -20.1 / -14.2 ps (296 and 159 endpoints, ``m0_axi_rdata`` into ``u_read_port0.rd_data``); SS passes
   * - slew pins over 320 ps at SS / TT / FF
     - 214 / 124 / 113, worst 589.3 ps
     - 47 / 18 / 17, worst 385.0 ps at ``m1_axi_arburst[1]``
   * - clock slew at TT (at most 60 ps)
     - 63.3 ps on 33 pins
     - 68.1 ps on 29 pins, below a leaf of the cloned FIFO gates (``u_join_out.g_fifo[1]``)
   * - port skew
     - passes
     - passes
   * - routing
     - passes
     - 1 M3 corner spacing marker between ``_18101_`` and ``htree_root_net`` at (146.943, 336.320 um)
   * - equivalence, structure
     - passed on the release
     - pass (the gate clones are proved as enables)
   * - hold buffers at the tree stage / SLVT
     - 1.19% / 17.4%
     - 0.65% / 16.7%

The new routing marker lies against the H-tree's root wire, which is held
as special wiring while the routers run. The router reported no marker, and
the cause was not traced. Sign-off's routing check notes that nets with a
non-default rule were held to the LEF's spacing and not to that rule's.

Flat timing
-----------

Flat timing ran on both levels' routed netlists and extractions, with the
slice of the release's ECO stage (run ``slice_eco_reroute``), in ``func`` at
SS and FF:

.. code-block:: text

   flat timing: clock_insertion                  577.8
   flat timing: clock_skew                       103.4
   clock_spine_min 510.9, clock_spine_max 564.8, clock_spine_mean 539.7
   clock_slice_min 474.4, clock_slice_max 577.8, clock_slice_mean 532.6
   flat timing: setup_wns                        -51.5   (SS)
   flat timing: boundary_setup_wns_spine_to_slice -7.6   (SS)
   flat timing: hold_wns                         -16.2   (FF)
   flat timing: boundary_hold_wns                44.0    (FF)

.. list-table::
   :header-rows: 1

   * - flat figure (SS, hold at FF)
     - ``top_rebuild_2``
     - this run
   * - insertion delay (at most 590 ps)
     - 638.5 ps
     - 577.8 ps, met
   * - skew (at most 100 ps)
     - 169.4 ps
     - 103.4 ps
   * - spine flops
     - 526.2 to 638.5 ps, mean 572.8 ps
     - 510.9 to 564.8 ps, mean 539.7 ps
   * - slice flops
     - 469.1 to 571.8 ps, mean 525.3 ps
     - 474.4 to 577.8 ps, mean 532.6 ps
   * - setup, ``func``
     - -54.8 ps
     - -51.5 ps (TNS -1,966.0 ps)
   * - hold, ``func``
     - -55.1 ps; boundary -3.2 ps
     - -16.2 ps (TNS -1,970.9 ps); boundary +44.0 ps
   * - setup / hold at FF, ``shift``
     - -9.8 / -54.4 ps
     - -2.7 / -13.5 ps (-8.6 ps at SS)

The insertion delay now meets its limit, and the spine's flops lie inside
the slices' range. The whole of the remaining skew is the slice tree's own
spread: this top holds the slice's first tree form, whose flops lie 118.6 to
217.2 ps from the slice pin. The slice with cloned gates (run
``slice_clock_skew``) narrows that to 142.9 to 211.7 ps, but no top has
been built on its views yet. The top ECO stage, DRC and the scan and reset
simulations did not run on this top.
