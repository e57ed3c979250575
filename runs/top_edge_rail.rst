Top edge rails and the band's region check
==========================================

The top's rows lie only in the spine column (x = 126.684 to 168.318 um).
Until this run they filled the die's height, 3,185 rows of 0.27 um from
y = 0 to 859.95 um, so the outer rails lay on the die edges: the bottom
row's VSS rail on y = 0 and the top row's VDD rail on y = 859.95 um. In
this run (``top_edge_rail``) we built the top's floorplan and grid once
from commit 8fbf7ac and once with the fix, both from the same slice views
and synthesized netlist, then placed the fixed top once at four threads
(48 minutes). Every figure below is from this run unless another run is
named.

Cause
-----

**The cut-off rail.** pdngen draws the M1 and M2 followpins 18 nm wide and
centred on the row edge, so the bottom rail ran from y = -0.009 to 0.009 um.
It removed every via on that rail as half outside the die: the V1 array of
1,156 cuts and the stacks from M2 up to each of the eight VSS M5 straps.

.. code-block:: text

   [WARNING PDN-0195] Removing 1156 via(s) between M1 and M2 at (147.5010 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 19 via(s) between M2 and M5 at (129.9000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (126.684um, -0.009um) - (168.318um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_0/VSS at location (168.264um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

With no via left, the rail, its two end cells and its tap cell, and later
its fill cells, had no path to the mesh. On the routed release top this is
the 359 cut-off pins and shapes of sign-off's grid check and the VSS open
of its LVS check (run ``release_1_0``). The top row's VDD vias were kept,
although they reach 9 to 23 nm past the die, so VDD passed with 10 wires
and 25 vias outside the outline. We did not find out why pdngen treats the
two edges differently.

**The region check.** The first fix of the rail (run ``power_grid``)
removed the two edge rows but left the core at the die's outline, so the first row started one row above the
core's origin. The detailed placer's region check then disagreed with its
own legalizer by exactly one row: the legalizer filled the band's topmost
row, which lies inside the region's box, and the check counted those cells
as outside (DPL-0008, run ``top_band_legalizer``). This explains why moving
the box up or down by a row only moved the failing row with it. We
reproduced it on a small block in the same kit: 400 buffers in one region
on row edges, a 10 um column of rows, legalized from a start that packs half
of them under the region's top edge.

.. list-table::
   :header-rows: 1

   * - rows and core
     - check_placement
   * - rows over the full height, core on the die
     - pass
   * - bottom and top rows removed, core on the die
     - DPL-0008 on 36 cells, all in the region's top row (21.60 to 21.87 um, box top 21.87 um)
   * - two bottom rows and the top row removed, core on the die
     - DPL-0008 on 72 cells, all in the region's two top rows
   * - bottom and top rows removed, core from the first row
     - pass

The legalizer's source is not on this machine, so this rule is inferred
from its behaviour: the check sees the region lower than the legalizer
does, by the gap between the core's origin and the first row. The two
agree when the lowest row starts at the core's origin.

Fix
---

The core now runs from one row above the die's bottom to one row below its
top (0.27 to 859.68 um, full width, commit 8f598cc), and
``initialize_floorplan`` makes its 3,183 rows from the core's origin. The
floorplan stops if the first row does not start there. One row is the
period of the kit's M2 track pattern, so the M2 track grid is unchanged
and every cell keeps its pins on tracks.
The band and the north region have their edges on row edges counted from
the core's origin (band 230.04 to 629.91 um, north 819.99 to 859.68 um).

pdngen counts stripe offsets from the core's origin, and with the first try
the M6 joins moved 0.13 um off the slice heights that the slice's sign-off
lists. The M6 and M8 offsets are now given less the core's bottom, so the
M6 to M9 straps are the same 455 shapes as in the release's grid, and the
joins stand at the same slice heights (VSS at 2.52 + 10.08 k um). The grid
stage stops unless both nets pass ``check_power_grid``. The count of supply
shapes past the die in the table below came from a short odb query run
outside the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (8fbf7ac)
     - after
   * - rows, core
     - 3,185, 0 to 859.95 um
     - 3,183, 0.27 to 859.68 um
   * - die
     - 295.002 x 859.950 um (253,687.0 um2)
     - unchanged
   * - vias removed as outside the die (PDN-0195)
     - 1,308 on VSS, in 9 warnings
     - 0
   * - ``check_power_grid``, VDD
     - pass
     - pass
   * - ``check_power_grid``, VSS
     - fail (PSM-0069), 2 rail shapes and 3 cells cut off
     - pass
   * - supply shapes past the die
     - VDD 10 wires and 25 vias, VSS 10 wires
     - 0
   * - slice supply patches joined
     - 3,344
     - 3,344
   * - top placement
     - DPL-0008 with the edge rows removed (run ``top_band_legalizer``)
     - complete, no DPL message, ``check_placement`` passes

The placement stage ran ``make top-place TOP_THREADS=4`` on the fixed grid
and reached its placed database. Both legalizations and the final check
passed, and no band or north cell lies outside its box. The spine uses the
new end rows (cells from 0.27 to 859.68 um). On the placed database the
grid check of both nets passed again with every placed cell's pins
(``check_power_grid`` without ``-floorplanning``).

.. code-block:: text

   place: 1379 port buffers held at the spine column's edge and end rows
   [INFO RSZ-0038] Inserted 3937 buffers in 1805 nets.
   Total Placement Failures:          0
   worst slack max -1.38
   tns max -9.79
   place: u_join_out                20 failing endpoints, worst -1.4 ps

.. list-table::
   :header-rows: 1

   * - placed top
     - this run
   * - setup WNS at SS (ps)
     - -1.4
   * - setup TNS at SS (ps)
     - -9.8
   * - cells and taps
     - 48,109
   * - cell area without the slices (um2)
     - 7,286.28
   * - floorplan check of the placed top
     - pass (keep-outs, pins, orientation, channels, scan, layers)
   * - early sign-off of the placed top
     - SIGNOFF PARTIAL, 5 passed (taps by the rows on 40,151 of 40,151 cells, SDC, exceptions)

The last recorded top placement read -2.9 ps after repair (run
``top_closure``). The flow has changed since then, so the two figures are
not a like-for-like comparison.

Not checked
-----------

The fixed top was not taken through its clock trees or routed, so hold is
not known and sign-off's grid, LVS and IR checks did not run on it. The
359 cut-off shapes of the release are therefore not yet shown to be gone
on a routed database. The landing checks build the top's grid against the
slice's grid-stage abstract. We ran that case only with an abstract written
from the slice's existing grid-stage database, where both nets passed and
all 3,344 patches were joined, and not as a full landing run. The small
test block was run by hand and is not part of the flow.
