Slice: why detailed routing stalls
==================================

.. image:: slice_route_diagnosis.png
   :width: 620

The detailed route of the global-routed slice (``flow/slice/route.tcl`` on
``build/slice/grt.odb``) was stopped after 50 minutes at 70% of its first
pass, with 12,855 markers and 10 GB of memory (see "Slice: clock tree and
routing", section "Detailed route"). This run looks for the cause without a
full route. The slice was not routed to the end, and no flow script was
changed.

The stopped run's log cannot place the slow part. The router takes its
first pass in four batches, each spread like a checkerboard over the whole
slice, and the marker count only moved at the end of a batch (0, 6,567,
12,855).

What was run
------------

Everything ran on copies of ``grt.odb`` and ``grt.guide`` in
``build/route_diag``, at four threads in all:

- The global route was repeated on the whole slice with four sets of layer
  adjustments, and the guides of each were counted per gcell and layer.
- The slice was cropped to three windows of about 60 x 57 um. Cells outside
  a window and nets left with fewer than two pins were removed, and the
  remaining nets were routed in their guides from the whole slice, so they
  follow the paths that they take in the full design. Nets that only pass
  through a window are lost, so a crop is easier than the real region.
  Each crop ran ``detailed_route -droute_end_iter 1`` at two threads.
- The pins and access points of the SRAMs, the east-edge ports and the
  clock nets' rules were read from the database and from the pin access
  statistics of the stopped run.

The windows:

.. list-table::
   :header-rows: 1

   * - window
     - x, y (um)
     - contents
     - cells kept
   * - west
     - 0 to 60, 120 to 177
     - key bank 3, key-table logic
     - 6,346
   * - east
     - 55 to 115.1, 0 to 57
     - ROB macro 0, release-low ports and their registers
     - 3,757
   * - middle
     - 55 to 115.1, 66 to 123
     - ROB slot logic, middle port groups
     - 9,127

The east crop was routed in guides from its own global route, the other
two in the guides of the whole slice.

Where the demand is
-------------------

The picture shows nets per gcell over tracks per gcell on M2 to M5 (left
to right, the bars count the layer), as run (top row) and with the
adjustments proposed below (bottom row). White is empty, red is one net a
track and purple is more nets than tracks. Macros are outlined.

M2 and M3 carry almost all of the demand in the standard-cell areas, while
M4 and M5 stay nearly empty west of the ROB column. The global router had
every layer at 10% derate, so it had no reason to leave the pin layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              453587        115285           25.42%             0 /  0 /  0
   M3              630122        286304           45.44%             0 /  0 /  0
   M4              451634         83451           18.48%             0 /  0 /  0
   M5              445694         75175           16.87%             0 /  0 /  0

The overall use hides the regions. Mean and 99th percentile of nets per
track, by region:

.. list-table::
   :header-rows: 1

   * - region (um)
     - M2
     - M3
     - M4
     - M5
   * - key-table and sort logic (x 19 to 42)
     - 0.35 / 1.09
     - 0.53 / 1.01
     - 0.10 / 0.42
     - 0.06 / 0.51
   * - ROB slot logic (x 61 to 94, y 49 to 140)
     - 0.46 / 1.09
     - 0.64 / 1.07
     - 0.39 / 0.93
     - 0.30 / 0.84
   * - east rows (x 98 to 113)
     - 0.29 / 0.89
     - 0.49 / 0.95
     - 0.17 / 0.67
     - 0.21 / 0.76
   * - strip beside the ports, middle band (x 113 to 115.1, y 49 to 140)
     - 0.04 / 0.68
     - 0.61 / 1.58
     - 0.22 / 0.51
     - 0.07 / 0.25

The hottest 5 x 5 um bins of placement hold 380 to 410 connected pins
(15 to 16.5 pins per um2), in the key-table and sort logic and in the ROB
slot logic.

The pins
--------

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - layer and pitch
     - access points
   * - ``fakeram7_64x256`` (ROB), each
     - 521
     - M4, 48 nm (every track), one edge
     - planar only
   * - ``fakeram_256x64`` (key banks, merge buffer), each
     - 139
     - M4, mostly 288 nm
     - planar only
   * - east-edge ports
     - 948
     - M4, 192 nm (every fourth track)
     -
   * - standard-cell pins
     - 106,624
     -
     - none without access

Pin access found a point for every pin (``#macroNoAp = 0``,
``#stdCellPinNoAp = 0``). The ROB pins can only be left straight east on
M4, so in front of each group of about 130 pins every M4 track is taken
until the wires change layer. In the routed east crop, 311 of these wires
run on M4 for a median of 4.5 um from the macro edge (90% within 8.9 um,
at most 14.9 um) before their first via. This shows as the dark ticks
beside the ROB macros in the M4 panels.

The tree builder gave 196 of the 789 clock nets a rule of its own (96
rules, one per tree), with twice the spacing on M2 to M5. The other 593
clock nets have none. That is too few nets to matter.

Markers in the crops
--------------------

.. list-table::
   :header-rows: 1

   * - crop
     - first batch
     - first pass
     - second pass
   * - east, ROB macro 0 and release-low ports
     - 72 markers, 50 s
     - 591 markers, 4 min 21 s
     - 59 markers, 1 min 24 s
   * - west, key-table logic
     - 541 markers, 1 min 29 s
     - 2,200 markers, 7 min 53 s
     - stopped
   * - middle, ROB slot logic and middle ports
     - 3,482 markers, 5 min 42 s
     - stopped at 40% after 15 min
     - not run

The west crop's first pass, by rule and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     23      0      3      0
   EOL                  0    144      0     41      0     14      0      0
   Metal Spacing        1     70      0    101      0      4      0      0
   Recheck              0    277      0    183      0     40      0      3
   Short                0    220     13     62      0      2      0      0
   eolKeepOut           0    798      0    154      0     47      0      0

Two markers in three are on M2, and the end-of-line keep-out on M2 alone is
36% of them. These come from wires crowding the pin layer between the
cells' M1 pins, not from any edge. The east crop, which holds a full ROB pin
wall and 325 ports, is the cleanest per area. After its second pass 30 of
its 59 markers were in the rows in front of the ports and none in the 4.3 um
halo in front of the ROB pins.

The middle crop is by far the worst. Its first batch, a quarter of the
workers, left 3,482 markers, against 6,567 for the first batch of the whole
slice in the stopped run. About half of the markers, and most of the time,
probably come from the ROB slot logic and the ports level with it, about
16% of the area. This is the one region that is dense on all four layers
(table above), and the strip outside the core beside the middle port groups
carries up to 1.58 nets per M3 track. The second batch of this crop then
ran for more than 9 minutes without getting from 40% to 50%, with and
without the change proposed below, which is the same slowing down as in
the stopped run. Both were stopped, so the middle crop's markers were not
sorted by rule.

Cause
-----

The slice is routed on four layers. At a 10% derate the global route fills
M2 and M3 in the dense logic up to and past one net per track, and in the
ROB slot logic and beside the middle port groups it fills M4 and M5 as
well. The detailed router cannot use tracks at that density, because every
M1 pin needs its own landing on M2 and the end-of-line rules on M2 and M3
take more room than the global router counts. Its first pass then spends
its time ripping up wires there, most of all in the ROB slot logic. The ROB
pin walls and the release ports are not the cause, since their crop routed
to 59 markers in two passes.

Fix to try next
---------------

Derate the lower layers harder in ``flow/slice/grt.tcl``, in place of the
single ``set_global_routing_layer_adjustment M2-M5 0.10``:

.. code-block:: tcl

   set_global_routing_layer_adjustment M2 0.50
   set_global_routing_layer_adjustment M3 0.30
   set_global_routing_layer_adjustment M4-M5 0.10

M4 stays at 10% because the ROB pins take every M4 track in front of the
macros. The four sets of adjustments tried on the whole slice all ended
without overflow:

.. list-table::
   :header-rows: 1

   * - M2, M3, M4, M5
     - extra rounds
     - demand M2 / M3 / M4 / M5
     - wirelength (um)
   * - 10%, 10%, 10%, 10% (as run)
     - 3
     - 115,312 / 284,291 / 83,111 / 77,159
     - 380,636
   * - 25%, 25%, 25%, 25%
     - 10
     - 109,673 / 264,804 / 94,300 / 98,882
     - 386,257
   * - 40%, 20%, 0%, 0%
     - 3
     - 89,131 / 250,710 / 106,217 / 111,158
     - 379,399
   * - 50%, 30%, 10%, 10% (proposed)
     - 10
     - 85,620 / 246,162 / 117,490 / 120,375
     - 387,903

The 25% of the platform, which had left overflow in the earlier run, moves
the least demand off M2. The proposed set moves a quarter of the M2 demand
and an eighth of the M3 demand up to M4 and M5, for 1.9% more wire, and it
was the one taken into the crops:

.. list-table::
   :header-rows: 1

   * - figure
     - as run
     - proposed
   * - key-table logic, M2 nets per track (mean / 99%)
     - 0.35 / 1.09
     - 0.30 / 0.89
   * - key-table logic, M3 nets per track (mean / 99%)
     - 0.53 / 1.01
     - 0.47 / 0.88
   * - west crop, first pass
     - 7 min 53 s, 2,200 markers
     - 6 min 38 s, 1,344 markers
   * - middle crop, first batch
     - 5 min 42 s, 3,482 markers
     - 5 min 17 s, 2,549 markers

The 40%, 20%, 0% set is milder and needs fewer rounds, but it was not
routed in a crop.

The derate helps least in the middle crop (27% fewer markers in the first
batch, against 39% over the whole first pass of the west crop), probably
because that region is full on every layer. If the next full route is still slow
there, the second lever is the placement density of the ROB slot logic
(about 16 pins per um2 in the hottest bins), for example with cell padding
or a lower target density in global placement. The next full route should
be run with ``-drc_report_iter_step 1`` so that the markers of each pass
are written, and judged by the time of the first pass and the count after
the second.

Not checked
-----------

- The full route was not run with the new adjustments, so the time of the
  whole first pass and the final marker count are not known.
- Timing was not looked at. More wire on M4 and M5 lowers resistance but
  adds 1.9% of wirelength.
- The crops lose the nets that only pass through them, and the east crop
  used guides from its own global route, so its counts are low.
- The clock branches that the previous record found on M2 and M3 were not
  checked under the new adjustments.
