Power grids of both levels
==========================

The routed databases of run ``top_route_tree_wires`` failed the grid check
at the top, and static drop at both levels. We traced each fault on copies
of those databases and changed the floorplan, the grids and the slice
abstract. Nothing was routed again, so every figure after a change is an
estimate on the old routed database with the new grid built into it.

Cause
-----

**VSS cut off at the top.** The spine's rows filled the core, which is the
die, so the bottom row's VSS rail was centred on y = 0, half outside the
die. pdngen removed the vias that would have stuck out, and the rail with
its 386 end, tap and fill cells was left with no connection. The top row's
VDD rail sat on the north edge the same way, and kept vias that reach 23
nm past the die.

.. code-block:: text

   [WARNING PDN-0195] Removing 1156 via(s) between M1 and M2 at (147.5010 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (129.9000 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (126.684um, -0.009um) - (168.318um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Left_3185/VSS at location (126.738um, 0.000um).

**58.8 mV at every slice.** The worst node was not a grid node but the
slice instance itself, and all eight slices read within 2 mV of each
other, pairs 0 and 3 as much as pairs 1 and 2. No join was missing. The
drop analysis feeds a block pin at the centre of each of its shapes, and
each slice pin was a whole M5 strap, so the slice's 95 mA entered at
mid-height (y = 95.04 um in the slice), 3.3 and 6.8 um of 0.12 um M5 from
the two nearest joins:

.. code-block:: text

   u_slice3,VDD,M1,241.3500,530.7840,0.641234
   M5,5.0230,523.9770,M5,5.0520,530.7840,1.704e-03
   M5,5.0230,534.0570,M5,5.0520,530.7840,3.151e-03

**The top's mesh.** With the slices fed at their joins, the worst places
moved to the west end of the spine's register band (x = 127 to 140 um, y =
505 to 545 um), where the read port registers and their clock buffers
draw about 1 mW in 10 x 20 um. VSS was worse than VDD everywhere (mean 7.6
mV against 3.5 mV): the bump pads are centred on a VSS M9 strap, so each
VSS pad covered one strap and each VDD pad two.

**The slice's row ends.** The slice's worst cells stood at the ends of rows
that stop at the ROB macros' halo (x = 56.4 um), 8 um of M1 and M2 rail
from the nearest VDD strap (x = 48.25 um), and east of the last VDD strap
(x = 102.25 um), 10.7 um from the core's edge.

**V6 spacing.** The 13 V6 markers at the east edge are not in the grid's
arrays, which already have a cut pitch of 0.078 um (7 x 7 cuts, 46 nm
apart). They are signal vias of the detailed route's first pass, two nets'
cuts on one M7 track 64 nm apart, for instance at (290.192, 430.864) and
(290.192, 430.928). The grid was not changed for them.

Fix
---

- The first and last rows of the spine column are dropped, and the grid
  stage stops unless both nets pass ``check_power_grid``. On the old
  floorplan it stops on VSS (PSM-0069), on the new one it passes.
- The slice abstract has its supply pins only where the top's M6 straps
  cross its straps, 209 patches of 0.12 x 0.544 um for each net, at the
  join heights that the slice's sign-off already lists. The grid stage of
  the top checks that every patch carries a via of its own net. With one
  patch moved 2 um off its strap, it stops with ``8 of 3344 slice supply
  patches have no join``.
- Top mesh: M9 straps offset by 2.5 um, so that every pad covers two straps
  of its own net, M8 straps every 10 um instead of 20 for each net (M8
  carries no signal), M7 straps every 10.8 um instead of 21.6, and spine M5
  straps 0.312 um wide instead of 0.12. The bump points in the top's
  configuration follow the new M9 straps (816 for VDD, 768 for VSS).
- Slice M5 pairs every 10.7 um from x = 2.36 um instead of every 10.8 um
  from x = 4.86 um, so that one pair runs over the row ends at the ROB
  macros' halo and the last stands 3.4 um from the core's east edge. The
  slice keeps its join heights, and its sign-off sources move with the
  straps (209 for each net).

Results
-------

Slice figures are sign-off's IR check (``--only ir``). For the new grid it
ran on the routed slice with its grid ripped up and built again by the new
script (``-D final_stage=regrid_route``). Top figures are
``analyze_power_grid`` on the routed top with sign-off's instance powers,
layer resistances and bump points. It reproduced sign-off's 58.8 mV
exactly. For the later columns the new abstract replaced the slice master
and the grid was built again with the changes so far.

.. list-table::
   :header-rows: 1

   * - level and step
     - VDD
     - VSS
     - worst place
   * - slice, routed
     - 12.0 mV (1.71%)
     - 12.2 mV (1.75%)
     - ``clkbuf_3_0__f_clk_regs`` (55.7, 45.1 um)
   * - slice, new M5 pairs
     - 6.92 mV (0.99%)
     - 6.77 mV (0.97%)
     - merge buffer macro (50.4, 94.6 um)
   * - top, routed
     - 58.8 mV (8.40%)
     - cut off (64.2 mV without the bottom row)
     - ``u_slice3`` (241.4, 530.8 um), ``u_slice5``
   * - top, pins at the joins
     - 12.8 mV (1.83%)
     - 19.6 mV (2.80%)
     - ``clkbuf_leaf_23_clk_spine_regs``, ``clkbuf_leaf_22_clk_spine_regs``
   * - top, M9 offset
     - 12.9 mV
     - 16.8 mV
     - spine, west end of the band
   * - top, M9 offset and M8 doubled
     -
     - 14.1 mV
     - spine, west end of the band
   * - top, all changes, new slice abstract
     - 8.01 mV (1.14%)
     - 9.05 mV (1.29%)
     - ``clkbuf_leaf_118_clk_spine_regs`` (167.6, 504.1 um), ``clkbuf_leaf_22_clk_spine_regs`` (127.6, 523.3 um)

.. code-block:: text

   pass drop/VDD: 0.98814 % (at most 1.5), 6.92 mV at u_merge.u_buffer.u_macro (50.372, 94.608)
   pass drop/VSS: 0.96771 % (at most 1.5), 6.77 mV at u_merge.u_buffer.u_macro (50.372, 94.224)

Other trials on the top (VSS, with the M9 offset and M8 doubled): spine M5
straps twice as dense gave 8.9 mV but would leave 0.15 um between
straps for the M5 pins on the north and south edges, 0.216 um straps 11.7 mV, 0.312 um
straps 10.9 mV, and straps in pairs at the column's west edge 12.3 mV.

Not run
-------

Neither level was placed and routed again with the new grids, so the
routing cost of the moved slice straps, the wider spine straps and the
denser M7 straps is not known. The H-tree script, which keeps its tracks
clear of the M7 straps, was not run against the new grid. A placement of
the top on the new floorplan (three threads, with the patched abstract but
the old mesh) stopped in detailed placement with 43 cells of the register
band outside their region at its top edge (DPL-0008, y = 629.3 um); the
earlier run on eight threads passed, and the cause was not traced. The
grid and drop checks of sign-off did not run on a top database.
