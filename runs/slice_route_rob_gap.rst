Slice: the gap between the ROB macros spread out, hold and slew kept out before routing
=======================================================================================

.. image:: slice_route_rob_gap.png
   :width: 240

The first routed slice (run ``slice_route_spread``) left 3,285 router
markers, 2,699 of them between the two ROB macros (x 55 to 95 um, y 50 to
140 um), where the cells filled up to 76% of a 10 um bin after the clock
tree. The rest of the slice stayed under 52%. This run changes three things
in the flow and builds the slice again from global placement:

- ``flow/slice/gpl.tcl``: a partial placement blockage over that gap during
  global placement (``create_blockage -max_density 70``), which lets the
  placer fill it to about 70% of the target density. It is removed after
  global placement, because the legalizer took it for a full blockage and
  failed on 23 cells (DPL-0036). A first try at 40% left the gap at about
  20% and pushed its neighbours to 61%.
- ``flow/slice/grt.tcl``: a delay cell in front of every endpoint that fails
  hold on the routed estimate, where setup has room for it (run
  ``slice_eco``).
- ``flow/slice/grt.tcl``: slew margin of 20% instead of 10%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_route_spread``
     - this run
   * - densest 10 um bin after the tree
     - 76%
     - 61%
   * - placed WNS at SS
     - +110.8 ps
     - +42.2 ps
   * - global route: setup at SS, hold at FF
     - +22.5 ps, -25.9 ps (TNS -1,141 ps)
     - +10.8 ps, -19.6 ps (TNS -22.8 ps), after 404 delay cells
   * - router markers after the first pass
     - 12,681
     - 12,204
   * - router markers after the first repair pass
     - 3,285
     - 2,342
   * - of them in the ROB gap
     - 2,699
     - 1,616
   * - shorts among the markers
     - 421
     - 251
   * - routed setup WNS at SS
     - +59.6 ps
     - +12.1 ps
   * - routed hold WNS at FF (TNS)
     - -17.5 ps (-454.2 ps)
     - -17.3 ps (-18.4 ps)
   * - clock from the pin at SS: min, max, mean, skew
     - 176.3, 246.2, 215.6, 69.9 ps
     - 187.6, 263.1, 211.7, 75.4 ps
   * - hold buffers (share of the cell area)
     - 1,787 (2.61%)
     - 1,970 (3.07%)
   * - SLVT cells
     - 20.2%
     - 19.9%

The routed figures are the flow's own (``flow/slice/finish.tcl``). The
route took 2 h 1 min at seven threads, beside the top's route at eight.

What is left
------------

The markers fell by 29%, but the router still stops with 2,342, and 1,244
of them stand in one column east of the merge buffer (x 60 to 80 um, y 60
to 120 um), level with the merge buffer's pin edge, where M5 is nearly
solid (picture: M2 blue, M3 green, M4 orange, M5 purple). Lower cell density
alone does not clear it. The wires that cross this column (the merge
buffer's pins, the record and gather wires to the east edge, and the write
data to both ROB macros) are the next suspect; that is not measured yet.
The remaining hold miss at FF is the clock-enable input of key bank 1,
whose clock arrives later than the other banks', and that path has too
little setup slack for a delay cell.
