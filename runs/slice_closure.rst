Slice rebuilt for closure
=========================

The slice was built again from its unchanged netlist with three changes
of the back end, and given a full recorded sign-off run. The changes:

- the clock tree built level by level below the pin (run ``clock_trees``),
  in its first form (leaves, branches, trunks and a root, gates hung at
  the level that matches their delay);
- the grid with M5 pairs every 10.7 um and the supply pins as patches
  under the top's M6 straps (run ``power_grid``);
- the double-spacing rule taken off the nets below every clock gate, and
  the detailed router let run to its end (run ``slice_route_markers``).

The second form of the tree, which buffers below gates whose flops spread
over more than 40 um and gives early branches slower flavours, met clock
slew at the tree stage but failed at global route:

.. code-block:: text

    123.5   37.9   42.5   74.4 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
     37.2   94.3  542.2  616.7 ^ clock_trunk_5/Y (BUFx16f_ASAP7_75t_SL)
   global route, before repair slow: setup WNS -526.8 ps, hold WNS -499.7 ps

The north trunk (``clock_trunk_5`` at 55.1, 161.5 um) drives branches on
both sides of ROB macro 1, and the global route's estimate put about 500
ps on the path from the root to it. Its guides do not explain that: the
root's net reaches the trunk over about 120 um, west on M4 at y = 86 um,
north on M5 at x = 41 um and east on M4 at y = 161 um, and the whole net
has 84.8 fF of wire. Two further trials of the global route on this tree
(a spacing rule on the root and trunk nets, and clock nets on M4 and M5
only) ended in congestion (GRT-0116). The cause was not found, so the
build keeps the first form, which misses clock slew at TT.

The router ended after its passes with 2 markers, both shorts at SRAM
pins on M4, in 9 min 34 s at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``slice_route_rob_gap``)
     - now
   * - router markers
     - 2,342 after the first repair pass (stopped)
     - 2, router run to its end
   * - setup at SS, sign-off
     - +1.1 ps
     - -8.7 ps, 10 endpoints (``rd_data`` port registers)
   * - hold at FF, sign-off
     - -17.3 ps (key bank 1)
     - -4.5 ps, 8 endpoints (ROB macro 1's address)
   * - clock tree, pin to flop at SS (flow)
     - latest flop about 315 ps from the pin (flat timing)
     - 121.8 to 210.0 ps, mean 169.9 ps
   * - clock slew at TT
     - under 60 ps
     - 165.7 ps on 1,979 of 7,054 pins
   * - port registers over 5% from the mean
     - 29 of 944
     - 3 of 944
   * - IR drop at SS, VDD / VSS
     - 1.71% / 1.75% (at TT)
     - 1.22% / 1.19%
   * - DRC markers
     - 55
     - 1 (V1.S.2)
   * - LVS
     - 119 shorts
     - pass
   * - pins over the slew limit at SS
     - 8, worst 390.8 ps
     - 1, 323.6 ps
   * - hold buffers / SLVT
     - 3.07% / 19.9%
     - 7.84% / 16.6%

Sign-off (full run, recorded): SIGNOFF FAIL with 21 checks passed. It
failed on power and IR because the drop analysis named its corner
``slow``, which sign-off does not take (``SS``), and on the three new
items above; a run of power and IR alone then gave the figures in the
table. Equivalence, the RTL check, LVS, the grid, gate-level simulation
(24 of 24), bench, coverage and mutants pass.

Not done: the ECO stage, which is still out of the build, and the second
form of the tree's global-route fault.
