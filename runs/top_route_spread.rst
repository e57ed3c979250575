Top rebuilt with the spine spread over its band
===============================================

The top level ``hj_gather`` was built again from synthesis, because its
databases predated the last RTL change (run ``gatesim_power_up``), with the
routed slice's views of run ``slice_route_rob_gap``. Two settings changed on
the way, both aimed at the detailed router's markers of run ``top_route``.
Figures are at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV
and 30 ps of setup and 10 ps of hold uncertainty, from wire estimates.

Cause
-----

The second detailed route of run ``top_route`` left 36,270 markers after
its first pass, most of them shorts, spacing and end-of-line keep-outs on
M2 and M3, while its global route had no overflow with or without layer
adjustments. We measured the cell area and pin count of its global-routed
database in 20 um steps along the spine column (41.7 um wide). The spine
was packed into the middle of its 400 um band:

.. list-table::
   :header-rows: 1

   * - y (um)
     - placed at density 0.68
     - after the tree and repairs
     - pins per um2 after repairs
   * - 260 to 360
     - 27% to 37%
     - 33% to 45%
     - 6.1 to 8.3
   * - 360 to 420
     - 46% to 56%
     - 51% to 70%
     - 11.2 to 13.8
   * - 420 to 480
     - 54% to 55%
     - 79% to 82%
     - 14.9 to 15.0
   * - 500 to 600
     - 23% to 46%
     - 30% to 55%
     - 5.7 to 12.9

The clock tree's buffers, 1,864 hold buffers and 1,617 repair buffers went
mostly into the middle, which ended at about 80% of the rows. The slice,
whose cells fill about 45% of their free area, left 12,204 markers after
its first pass for about 30,000 cells, and the top 36,270 for about 46,000.
We take the packing in the middle of the band, where every cell pin needs
M2 and M3, as the cause. The marker places themselves were not seen.

Fix
---

- Placement density 0.50 in place of 0.68 (``TOP_PLACE_DENSITY``). The
  band's cells then fill 35% to 47% of its rows in every 20 um step from
  y = 260 to 580 um after placement.
- The slice's global-route derating in the top as well: M2 by 50%, M3 by
  30%, M4 to M7 by 10%, so that the global route keeps room for pin access
  on M2 and M3 in the spine column.

.. image:: top_place_spread.png
   :height: 320
   :alt: placed top with the spine spread over its band

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route`` (density 0.68)
     - this run (density 0.50)
   * - placed WNS, budget view (ps)
     - -0.6
     - -1.7
   * - spine tree from its tap, SS (ps)
     - 185.0 to 296.0, mean 216.1
     - 164.7 to 257.3, mean 207.5
   * - spine flops from the ``clk`` pin, SS (ps)
     - 467 to 580
     - 447.4 to 540.4
   * - hold buffers after the tree
     - 1,864 (1.89%)
     - 1,325 (1.34%)
   * - after the tree, setup at SS / hold at FF (ps)
     - +0.2 / -3.9
     - +3.2 / -6.9
   * - SLVT share after the tree
     - 20.5%
     - 19.6%
   * - global route, before repair, setup at SS (ps)
     - -315.6 (TNS -7,020)
     - -217.3 (TNS -26,717)
   * - global route, before repair, hold at FF (ps)
     - -45.4
     - -64.1
   * - global routing time
     - 4 min 5 s
     - 37 min 27 s

.. code-block:: text

   cts: 0 pad buffers, spine tree 164.7 to 257.3 ps, mean 207.5 ps over 8800 flops
   [INFO RSZ-0032] Inserted 1325 hold buffers.
   clock tree slow: setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 17.8 ps, TNS 0.0 ps
   clock tree fast: setup WNS 171.6 ps, TNS 0.0 ps, hold WNS -6.9 ps, TNS -126.9 ps
   insertion slow: 8800 spine flops, 447.4 to 540.4 ps from the clk pin, mean 490.6 ps, tap 283.9 ps
   [INFO GRT-0303] Global routing runtime = 00:37:27
   global route, before repair slow: setup WNS -217.3 ps, TNS -26716.8 ps, hold WNS -4.4 ps, TNS -4.4 ps
   global route, before repair fast: setup WNS -98.0 ps, TNS -377.6 ps, hold WNS -64.1 ps, TNS -6127.9 ps

Spreading the band shortened the spine's tree by 40 ps at its latest flop
and narrowed its spread from 111 to 93 ps, and the tree needed fewer hold
buffers. Setup on the global-routed estimate before repair is better at
the worst endpoint but spread over far more endpoints, because the band's
wires are longer and the derated layers push more of them up and around.

Flat estimate
-------------

Flat timing ran once with the routed slice of run ``slice_route_rob_gap``
and the rebuilt top after its clock tree, on the placement estimate of its
wires (``scripts/targets/development_inputs.tcl`` on ``cts.odb``, then
``make flat-func_slow flat-func_fast`` with ``FLAT_INPUTS=development``).
These are estimates and count for no target.

.. code-block:: text

   func_slow: setup_wns -107.0   setup_tns -7006.4   hold_wns 12.8
   func_slow: clock_spine_min 436.6   clock_spine_max 512.6   clock_spine_mean 475.9
   func_slow: clock_slice_min 538.8   clock_slice_max 607.9   clock_slice_mean 579.2
   func_slow: clock_insertion 607.9   clock_skew 171.3
   func_fast: setup_wns 100.6   hold_wns -5.4   hold_tns -18.5

Here the spine's flops see the clock about 100 ps before the slices' flops
on average, and the worst setup paths start at input ports
(``m_axis_join_tready``, ``m1_axi_arready``), whose budget counts from the
mean arrival over all registers, most of them in the slices. The tree
stage reported the spine tree at 447.4 to 540.4 ps from the ``clk`` pin,
about 15 to 30 ps later than this estimate, which is not explained. Either
way the spine's tree is balanced to the midpoint of the slice view's
shortest and longest clock path (219.5 ps after the tap), while the slice's
flops sit later than that, so the spine tree's target must follow the
slice's flops. The insertion delay over 590 ps is the risk of review
finding DR-22, and it comes from the slice: 314 ps to the tap and up to
294 ps inside the slice in this estimate.

Global route and its repair
---------------------------

The global route with the derated layers ended without overflow after its
extra iterations, with M3 the fullest layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1576841        285674           18.12%             0 /  0 /  0
   M3             2630587        936187           35.59%             0 /  0 /  0
   M4             2412353        504856           20.93%             0 /  0 /  0
   M5             2391778        545835           22.82%             0 /  0 /  0
   M6             3267853        136790            4.19%             0 /  0 /  0
   M7             5787780        202356            3.50%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:37:27

The repair on it then ran for 3 h 29 min (08:52 to 12:21), inside an
incremental global route, so every change was routed again at once. Six
stack samples of the hold repair, taken with a debugger, were all inside
the global router's update of the changed nets
(``GlobalRouter::updateDirtyRoutes``), five of them in its overflow counts
over the whole grid (``FastRouteCore::getOverflow3D`` and
``getOverflow2Dmaze``). So the time went into routing again after every
change, not into the repair itself. It also did not help the slack:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2277 buffers in 1388 nets.
   [INFO RSZ-0094] Found 485 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0051] Resized 325 instances: 139 up, 0 up match, 0 down, 186 VT
   [INFO RSZ-0032] Inserted 1266 hold buffers.
   global route slow: setup WNS -367.3 ps, TNS -19645.6 ps, hold WNS 3.9 ps, TNS 0.0 ps
   global route fast: setup WNS -115.2 ps, TNS -2350.2 ps, hold WNS -26.9 ps, TNS -861.9 ps

The worst path is the input ``m0_axi_arready``: its wire from the west pin
across a west slice to the port buffer in the spine column loads the port with
82.3 fF, and its slew of 328.7 ps costs 354 ps. Nothing can be placed over
the slice, so repair cannot shorten that wire.

The script file of this stage was edited while the run was still reading
it, and the run ended with a Tcl error on the last, garbled line, after
``write_guides``. Its database and guides are complete, but make counted
the stage as failed, and it reruns anyway with the changed script.

The script now repairs outside the incremental session, as the platform's
own flow does, and routes the changed nets once, after legalization.

Not done
--------

No detailed route was started on this global route, since its setup is
367 ps short and the session had no time left for a route. So there is no
routed database, GDS, sign-off run or flat timing on extracted parasitics
of the rebuilt top. The marker places of the first detailed route were not
seen either, so whether the spread removes the markers is still to be
shown by the next detailed route.
