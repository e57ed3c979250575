Slice clock skew: cloned gates, four mains and a balanced tree
===============================================================

The slice's clock tree in its first level-by-level form missed two
sign-off items and left too much spread for the top (run
``slice_eco_reroute``): clock slew at TT of 163.6 ps on 1,974 of 7,054
clock pins against 60 ps, 3 of 944 port registers more than 46.9 ps from
the mean clock arrival at SS, and flop arrivals from the slice's clock pin
of 118.6 to 217.2 ps at SS in the slow view. The top's skew limit of
100 ps over all flops of both levels leaves the slice about 60 ps, with
its latest flop no later than 217 ps. This run (``slice_clock_skew``)
built a new tree form, judged it at global route and took it through
detailed route, the ECO stage, the views and sign-off, with the flow of
commit e6f590d.

Cause
-----

We read the release's routed tree driver by driver, on its extracted
parasitics at SS.

The slew comes from the 64 ROB entry gates. Each drives its 31 flops,
which lie bit by bit over the whole ROB gap (x 43 to 89 um, y 51 to
142 um), and every gate sits at the centre of its flops, so all 64 stood
together at x 64 to 75 um, y 96 to 102 um. Their flops saw 115 to 176 ps
of slew at SS, and within one gate the flops arrived 20 to 50 ps apart.

The spread comes from these flops:

.. list-table::
   :header-rows: 1

   * - flops
     - driver
     - from the pin at SS, no derate (ps)
   * - earliest
     - ``clock_leaf_50`` (6 flops) and the leaves of ``clock_branch_11``,
       on the trunks next to the root
     - 124.0 to 136.5
   * - early
     - ROB entry flops nearest their gates
     - 135 to 146
   * - latest
     - leaves of ``clock_branch_0``, 57 um east of its trunk
       ``clock_trunk_0``
     - 207.9 to 217.1
   * - late
     - the far leaves of the key table's probe gate and of the ROB buffer
       gates
     - 200 to 212

The eight trunks switched 36 ps apart (73.5 to 109.4 ps, late), because
the root's net is long, and a trunk that grouped a far branch with near
ones put 79 ps on its own net. Nothing in the tree evens these out.

Fix
---

The tree script (``flow/slice/cts.tcl``) now builds a different form:

- A small gate whose flops spread over more than 50 um (half perimeter),
  or over more than 1,200 flop-um, is cloned by location. Its flops are
  halved across their longer side until each group fits, and each group
  gets its own gate at its centre, on the same enable and scan enable. A
  clone stands with the leaves and takes its clock from the nearest
  branch, so no level and no long clock net is added. The enable net
  crosses the gap in place of the gated clock. Large gates are cloned the
  same way over their leaves. Of 94 gates, 308 clones were made (402 gates
  in all).
- Four mains stand between the root and the 16 trunks, so that the root's
  net has five loads.
- Large gates stay on the trunk that k-means gives them, since hanging
  them by arrival put a ROB buffer gate on a trunk 80 um away.
- A balancing pass (``flow/slice/clock_balance.tcl``) slows the early
  drivers, level by level from the mains down: mains and trunks by pad
  buffers (BUFx16f SLVT, about 30 ps each) in front of their input, judged
  by the mean of their flops, branches and leaves by the LVT and RVT
  flavours of their own cell, judged by their earliest flop. A driver
  steps only while its latest flop stays under the tree's latest, so the
  latest flop is not moved. Gates keep their SLVT cell, since a slower
  gate asks for its enable earlier.
- Global route (``flow/slice/grt.tcl``) balances branches and leaves again
  on its own estimate, with flavours only, after its repair. The hold
  delay loop there now passes over output ports.

.. code-block:: text

   cts: 2413 ungated flops on 85 leaves, 373 small and 29 large gates (308 clones among them, 71 leaves), 65 branches, 16 trunks, 4 mains
   cts: flops 180.3 to 235.6 ps (slow, late) before balancing, window 190.6 to 235.6 ps
   cts: trunk level balanced in 3 steps, flops 193.2 to 235.6 ps
   cts: 3 pad buffers
   global route, before repair slow: setup WNS 51.5 ps, TNS 0.0 ps, hold WNS 28.1 ps, TNS 0.0 ps
   global route, before repair fast: setup WNS 177.1 ps, TNS 0.0 ps, hold WNS -14.5 ps, TNS -345.9 ps
   global route: branch level balanced in 83 steps, flops 207.2 to 278.9 ps
   global route: leaf level balanced in 71 steps, flops 219.3 to 278.9 ps
   global route, after balancing fast: setup WNS 194.9 ps, TNS 0.0 ps, hold WNS -0.1 ps, TNS -0.1 ps

Global route
------------

Both trees were routed globally with the flow's settings and measured on
the global-route estimate in sessions of our own (slew at TT, arrivals
from the pin at SS without derate, all clock pins including the seven
SRAMs). The clones did not crowd the channels beside the merge buffer
SRAM: global route needed 5 extra iterations against 6, with 2% more wire.

.. list-table::
   :header-rows: 1

   * - global route
     - first form
     - this run
   * - setup / hold at SS before repair (ps)
     - +32.3 / -1.7
     - +51.5 / +28.1
   * - hold at FF before repair (ps)
     - -58.9 (TNS -3,333.2)
     - -14.5 (TNS -345.9)
   * - hold at FF after repair and balancing (ps)
     - +5.0
     - -0.1
   * - extra iterations, wire length
     - 6, 402,357 um
     - 5, 410,413 um
   * - clock slew at TT, worst (ps)
     - 191.0, 2,027 pins over 60 ps
     - 76.6 at a key bank's SRAM, 9 pins over
   * - flops from the pin at SS (ps)
     - 121.8 to 247.7 (125.9)
     - 162.8 to 232.6 (69.8)

The first form's figures on this estimate are later than its routed ones
(247.7 against 217.2 ps for the latest flop), since the estimate puts the
ROB entry gates' long nets on M2 and M3.

Results
-------

The slice was then routed (1 marker after the router's passes, against
2), taken through the ECO stage (335 nets changed by the repair, 1
marker), the finish, the views, the GDS and the abstract. Sign-off ran on
the ECO's database one group at a time, each with its own output folder
(``--only clocks``, ``routing``, ``slack`` and ``electrical``).

.. code-block:: text

   eco, after slow: setup WNS 27.8 ps, TNS 0.0 ps, hold WNS 12.8 ps, TNS 0.0 ps
   eco, after fast: setup WNS 199.4 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
   clock tree slow: 7054 flops, latency from the pin min 162.4, max 204.6, mean 182.6 ps, skew 42.2 ps, pin 28.1 ps
   slew/func/TT fail 62.499 ps (at most 60), u_rob.g_buffer[3].data[190]$_DFF_P_/CLK; 9 of 7054 pins over
   port_skew/func/SS/clk pass 0.021977 ns (at most 0.046875), u_ports.rel_data[194]$_SDFF_PN0_/CLK at 0.2327, mean 0.2107; 0 of 944 port registers over
   FAIL  clocks       8 of 11 items passed, 516 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 238 s
   OPEN  routing      5 of 6 items passed, 325 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (``slice_eco_reroute``)
     - this run
   * - clock slew at TT, worst (ps)
     - 163.6 on 1,974 of 7,054 pins
     - 62.5 on 9 of 7,054 pins
   * - port registers beyond 46.9 ps of the mean at SS
     - 3 of 944, worst 47.8 ps
     - 0 of 944, worst 22.0 ps (27.0 ps at FF)
   * - flops from the pin at SS, slow view (ps)
     - 118.6 to 217.2 (98.6)
     - 143.2 to 211.4 (68.2)
   * - sign-off clock skew, mean arrival at SS (ps)
     - 88.7, 199.5
     - 46.4, 210.7
   * - setup WNS at SS / FF (ps)
     - +7.7 / +194.4
     - +27.8 / +205.9
   * - hold WNS at SS / FF (ps)
     - +21.4 / +2.0
     - +12.8 / +0.9
   * - router markers
     - 2 (M4 shorts at SRAM pins)
     - 1 (M4 short at a merge buffer pin)
   * - cell area (um2), hold buffer share
     - 5,168.4, 7.95%
     - 5,299.3, 5.75%

The latest flop is 5.8 ps earlier than before, and the earliest 24.6 ps
later. The earliest flops now lie below the leaves of the match gate and
the sorter's stage gates and below the ROB clones near the root; the
latest are still the leaves in the south-east corner, east of ROB macro 0,
which the tree reaches through a main and a trunk over about 60 um each.

Trials
------

Each trial below was built from the release's placed slice and routed
globally before anything else was changed.

.. list-table::
   :header-rows: 1

   * - trial
     - what went wrong
   * - clones at 60 um, 15 trunks on the root, large gates hung by arrival
     - a ROB buffer gate at x = 107 um hung on a trunk at x = 27 um; at
       global route that trunk's flops came 80 ps late (up to 375 ps), with
       the resistance-aware route as well
   * - slower flavours on trunks
     - behind the root's slow edge an RVT trunk took 64 ps against 34 ps
       in SLVT, and balancing overshot the latest flop by 46 ps
   * - clones at 50 um, pads on trunks
     - spread 75.2 ps at global route, and 64 pair queue flops at up to
       78.4 ps of slew at TT; those 16 gates drive 34 flops over 40 to
       55 um
   * - 1,200 flop-um as well, 16 trunks on the root
     - the root's net carried 84 fF and reached its trunks with 26 to
       75 ps of Elmore delay, which a pad placed at the tree stage then
       made worse (late window of 86 ps)
   * - four mains in BUFx24, large gates on leaves of 24 flops
     - the root's net to the south-west main went 4.5 kohm round the merge
       buffer SRAM (77.8 ps Elmore), hold -80.6 ps at FF before repair
   * - flavour swaps at global route ahead of the repair
     - ``repair_design`` stopped with EST-0104 after any ``replace_cell``,
       with a fresh estimate or inside an incremental route

The last two rows are why the balance at global route comes after the
repair, and why the build keeps four mains in BUFx16f and large-gate
leaves of 30 flops, the form whose root net routed in 39 fF with at most
34 ps of Elmore delay.

What is open
------------

- Clock slew misses by 2.5 ps on 9 flops of ``u_rob.g_buffer[3]``
  (``data[190]`` to ``data[199]``), below one leaf of that ROB buffer gate.
  Its leaves take 30 flops each along the east column, and global route
  put their nets on M2 and M3, where the tree stage's M4 and M5 estimate
  saw about 30 ps of slew. On the global-route estimate five of them read
  60.2 to 60.7 ps at TT, and routed nine read up to 62.5 ps. Leaves of 24 flops were tried, but that tree's
  root net went round the merge buffer SRAM (trials above), and its slew
  was not measured.
- The spread is 68.2 ps, not 60 ps. At global route it read 69.8 ps, and
  the balance there had run out of flavours on the early branches.
  Slowing them further needs pads after global route, which the stage
  does not place yet.
- The clocks group fails on the pending row for port skew, which nothing
  matches any more. The row can go.
- The root's net is still routed by global route. In two of the trials it
  went the long way round the merge buffer SRAM, and the tree stage's
  estimate cannot see that. Drawing the root's net on M4 and M5 and holding
  it as special wiring, as the top does with the H-tree, was not tried.
- DRC, equivalence (which must prove the cloned gates as enables), LVS
  and the other groups were not run on this database, and the top was not
  built again on the new views, so the flat skew is not known.

Combined with the SRAM pin blockages
------------------------------------

The tree was then built again together with the M5 blockages over the SRAM
pin columns (run ``slice_sram_pin_shorts``), from the placed slice through
the ECO stage, views, abstract and GDS, at the merged commit. The route
stage ended with one marker, and the ECO stage, which routes every net
again, with none:

.. code-block:: text

   eco: 0 DRC markers after detailed routing
   eco, after slow: setup WNS 24.1 ps, TNS 0.0 ps, hold WNS 12.7 ps, TNS 0.0 ps
   eco, after fast: setup WNS 202.1 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps

Sign-off's clocks, slack and routing checks then passed every item on that
database. The clocks check failed only on its two pending rows, which had
nothing left under them and are removed:

.. code-block:: text

   clocks  slew/func/TT 57.934 ps (at most 60), u_rob.g_buffer[3].data[190]$_DFF_P_/CLK; 0 of 7054 pins over
   clocks  port_skew/func/SS/clk 0.02225 ns (at most 0.046875); 0 of 944 port registers over
   slack   setup/func/SS 0.024099 ns, hold/func/FF 0.002756 ns
   routing shorts 0 shorts, rules 0 violations

The slow view gives the flops 142.9 to 211.7 ps from the slice pin. Equivalence,
DRC, LVS, IR and gate-level simulation did not run on this slice, and the top
has not been built on its views.
