Top floorplan: fenced spine band
================================

The first placements of ``hj_gather`` never got past detailed placement.
Two causes were found, and both changed the floorplan.

The spine's registers were first put in an ``INCLUSIVE`` region 200 um tall
at mid-height, with the rest of the spine free. The global placer treats
every region as a fence, so the 30,000 combinational cells of the spine were
kept out of the band and placed above and below it. After global placement
the design read:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    28.508 %   (spine_band, registers only)
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   worst slack max -2632.61

The second cause was repair. ``repair_design`` puts buffers on the route of
long nets, and the routes of the east and west port nets and of the nets to
the slice pins run over the slices and through the channels, where there are
no rows. The detailed placer searches only about 27 um to either side, so it
ran for more than 15 minutes without result and was stopped.

We now put every spine cell in the band except the release bus (the gates
between the slices' ``rel_`` outputs and the first register behind them
that read nothing else, 1,637 cells) and the hclk side of the AHB-Lite
slave, which has its own region at the north end. Port and repair buffers are given to the region at
their height before each legalization, and cells that repair left outside
the spine column are moved onto its nearest edge first.

With all of the spine in it, 200 um of band holds 92% of the column's area,
so the band had to grow. At 320 um and a placement density of 0.55 the band
sat at 54% and the placer diverged again. At 340 um and 0.68 global placement
converged, but repair then added 33,469 buffers with the platform's average
wire estimate, and legalization stopped:

.. code-block:: text

   [INFO RSZ-0038] Inserted 33469 buffers in 8112 nets.
   place: 25204 cells pulled into the spine column
   [ERROR DPL-0017] cannot place instance wire9189.

.. list-table::
   :header-rows: 1

   * - run
     - band
     - density
     - band use at start
     - global placement
     - end
   * - registers fenced
     - 200 um
     - 0.55
     - 29%
     - diverged, WNS -2633 ps
     - legalization stopped after 15 min
   * - all spine fenced
     - 320 um
     - 0.55
     - 54%
     - diverged
     - stopped
   * - all spine fenced
     - 340 um
     - 0.68
     - 51%
     - converged, WNS -16156 ps before repair
     - DPL-0017 after 33,469 buffers
   * - M6 wire estimate
     - 400 um
     - 0.68
     - 44%
     - see the placement record
     -

Note that the band no longer keeps about 100 um of wire between every slice
port register and its spine register. Pairs 1 and 2 stand beside the band,
and their port registers are about 12 um of channel from it, so the hold
margin at those ports rests on the minimum-delay budget of the slice ports.

Not checked here: the clock tree over a band of 400 um, which the specification's
spine tree budget of 150 ps assumed to be 200 um tall.
