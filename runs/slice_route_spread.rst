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

The capped route repeated the first two passes exactly (12,681 and then
3,285 markers) in 1 h 49 min, slower than before because the top's route
ran beside it. Extraction and timing of the routed database
(``flow/slice/finish.tcl``, before the ECO):

.. code-block:: text

   routed slow: setup WNS 59.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   routed fast: setup WNS 229.7 ps, TNS 0.0 ps, hold WNS -17.5 ps, TNS -454.2 ps
   clock tree slow: 7054 flops, latency from the pin min 176.3, max 246.2, mean 215.6 ps, skew 69.9 ps, pin 27.7 ps
   clock tree fast: 7054 flops, latency from the pin min 122.8, max 171.6, mean 149.5 ps, skew 48.8 ps, pin 13.2 ps
   hold buffers: 1787, 130.3 of 4983.3 um2 (2.61%)
   vt SL   6064 cells  20.2%

The SRAM clock pins arrive 172.0 to 192.0 ps from the pin at SS, 24 to
44 ps ahead of the flops' mean, as planned. The ECO stage stopped at once
(RSZ-0089, no wire resistance for repair), because it did not load the
platform's wire RC. The script is fixed but was not run again, so the GDS
(13 s), the views, the scan-shift simulation and the sign-off run below
read the routed database before the ECO (``SLICE_FINAL_STAGE=route``).

The scan-shift simulation passes on the routed netlist (four chains of
1,763 and 1,764 flops, 1,030 bits checked, none wrong), and its copy with
a cut chain fails.

.. image:: slice_route_spread_routed.png
   :width: 240

The routed slice from its GDS (M2 blue, M3 green, M4 orange, M5 purple;
the SRAMs have no layout in the platform and show as their names). M5 is
nearly solid over the ROB slot logic between the two ROB macros.

Sign-off's own router check (``routing``) reads 2,231 marker places on the
capped route. 1,910 of them (86%) lie in the ROB slot logic, x = 55 to
95 um and y = 50 to 140 um, the same window that the diagnosis found full
on all four layers, and 54 lie east of x = 95 um, in front of the ROB pins
and the ports. 205 involve a supply wire. The end-of-line keep-out on M2,
M4 and M3 leads (477, 324 and 212), then M3 spacing (180) and shorts on M2
to M4 (about 130 each). So the next step is the cell density of the ROB
slot logic itself, not the ROB pin walls.

Not checked
-----------

- The ECO on the routed database.
