Slice: placement spread out, and the detailed route that did not converge
=========================================================================

.. image:: slice_place_spread.png
   :width: 320

The slice's standard cells take 35% of the core area outside the macros
(4,935 um2 of 13,960 um2 on the global-routed database). Global placement ran
at a target density of 0.65, so the placer packed them into about half of
the free rows and left the rest empty (compare ``slice_place.png``). The
diagnosis run (``slice_route_diagnosis``) had found the ROB slot logic, in
the middle band, too dense for the detailed router on four layers. The
target density is now 0.45 (``flow/slice/gpl.tcl``), with the layer
adjustments of that diagnosis. The picture shows the placed slice, with the
key-table logic (orange, blue), the merger (green), the ROB (purple) and the
port registers (red) now spread over all free rows.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.65 (run ``slice_route``)
     - density 0.45 (this run)
   * - placed WNS at SS
     - +36.5 ps
     - +110.8 ps
   * - mean flop latency from the clock pin, SS, late
     - 209.5 ps
     - 222.6 ps
   * - hold buffers after the tree
     - 2.2% of cell area
     - 2.62% (1,786 cells)
   * - SLVT share after the tree
     - 20.4%
     - 20.2%
   * - global route overflow
     - 0
     - 0
   * - global route setup WNS at SS
     - +0.6 ps
     - +22.5 ps
   * - global route hold WNS at FF (TNS)
     - -65.8 ps (-3,383 ps)
     - -25.9 ps (-1,141 ps)
   * - global route wirelength
     - 380,636 um
     - 421,000 um

The tree gets longer because the sinks are spread wider.

Detailed route, left to run
---------------------------

``detailed_route`` ran at eight threads with no iteration limit. Its first
pass was done in 41 minutes (the previous placement had reached 70% of it in
50 minutes), and then each repair pass took about as long again:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - markers after it
   * - first
     - 40 min 55 s
     - 12,681
   * - repair 1
     - 59 min 58 s
     - 3,285
   * - repair 2
     - 53 min 14 s
     - 2,551

Markers after the second repair pass, by rule and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     78      0    102      0
   EOL                  0     50      0     35      0     53      0     17
   Metal Spacing        0    199      0    386      0    143      0     37
   Recheck              2    146      0    112      0     11      0      0
   Short                0     86      8    100      4    113      5     19
   eolKeepOut           0    303      0    179      0    279      0     84

The count fell by only 22% in the second repair pass, so the run was
stopped in its third. At that rate it would have needed many more hours.
The markers are no longer mostly on M2 as in the diagnosis's crops. M3
spacing and the end-of-line rules on M2 and M4 lead, and M4 holds 113
shorts, where the ROB macros' pins take every track. The router writes no
marker file before it ends, so where they lie was not seen.

What followed
-------------

``flow/slice/route.tcl`` now stops the router after its first repair pass
(``-droute_end_iter 1``), so that the routed database, the GDS, the views and
the sign-off runs exist, with the remaining markers listed as misses. The
ECO stage stops its router the same way.

Not checked
-----------

- Where the markers lie, and whether they gather at the ROB pin walls.
- Timing on the routed database of this run, which was never written.
