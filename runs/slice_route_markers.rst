Slice: router markers at the ROB slot clock gates
=================================================

The last routed slice (run ``slice_route_rob_gap``) stopped its detailed
router after the first repair pass with 2,342 markers. We read that marker
report against the placement, the clock tree, the grid and the global
route, changed one thing in ``flow/slice/grt.tcl``, and routed the same
clock-tree database again with the router left to run to its end. It
finished with no marker.

Marker map
----------

Every entry of ``route_drc.rpt`` was counted at the centre of its box. Half
of them lie in one strip east of the merge buffer, x = 64 to 76 um and
y = 65 to 125 um, which is 720 um2 or 3.5% of the core. A strip of the same
ROB logic further east, x = 84 to 96 um, holds 111.

.. list-table::
   :header-rows: 1

   * - 10 um square (lower left)
     - markers
     - cell utilization
     - pins per um2
   * - (60, 110)
     - 305
     - 51%
     - 7.4
   * - (70, 70)
     - 266
     - 53%
     - 7.8
   * - (60, 70)
     - 173
     - 54%
     - 7.5
   * - (60, 90)
     - 171
     - 76%
     - 10.1
   * - (70, 110)
     - 120
     - 51%
     - 7.3

Utilization counts the rows inside each square. The key-table squares
along the west macros carry 11 to 16 pins per um2 and 2 to 9 markers, so
cell and pin density do not explain the map (over all squares the markers
correlate with utilization at 0.2 and with pin density at -0.23). The
macro pins are not the cause either, since only 11 markers touch a
merge-buffer net and 10 a ROB macro net. The M5 supply pair at x = 69.6 um runs through the strip,
but the pairs at 80.4 and 91.2 um cross the same logic with few markers,
and the strip routed clean after the fix with the pair in place.

Global route pointed at the strip only weakly. Its demand there was 63% of
the M3 tracks, 64% of M4 and 54% of M5, against 61%, 28% and 48% in the
quiet strip, with no overflow. M3, which held the most markers, looked the
same in both strips.

Cause
-----

The strip holds the clock trees of the ROB slot metadata. Each of the 64
slots has its own clock gate (``u_rob.g_meta[i].u_meta_gate``) for its 31
flops, and the placer spreads every slot's flops over the whole gap
between the ROB macros, bit by bit beside the read-out select. All slots
therefore have the same centroid, and 57 of the 64 gates sit in x = 60 to
75 um, y = 90 to 100 um, the rest just beside them. The tree builder gives
each gate a root ``BUFx16f`` and four ``BUFx16f`` leaves, and the leaves of
every slot land near the same four spots (x = 55 to 80 um at y = 65 to
78 um and at y = 110 to 125 um). That makes 64 gates and 320 buffers in and
around the strip for 1,984 flops, and the 128 nets from each gate to its
root buffer and on to the leaves carry the builder's double-spacing rule
(``CTS_NDR_*``). The 64 root nets are 0.2% of the nets and appear in 504 of
the 2,342 markers, the leaf nets in about 200 more. A typical entry:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_09452_ net:clknet_0_u_rob.g_meta\[0\].meta_clk
           bbox = (65.8670, 87.9300) - (65.8750, 87.9480) on Layer M2

In the strip, clock nets made up 41% of the global-route demand on M3.
With the nets under the rule counted at double spacing, the demand there
was 75% of the M3 tracks instead of 63%.

Fix
---

``flow/slice/grt.tcl`` now takes the rule off every net below a clock gate
before global routing (188 nets, 128 of them in the slots). The main tree
from the clock pin to the gates keeps it. Sign-off's routing check holds
such nets to the LEF's spacing anyway.

Three changes were tried first on a copy of ``cts.odb``, with global
routing alone (47 s a trial) except where noted:

- Padding of 6 sites on the gates and their buffers before legalization,
  in a run of the whole stage. The legalizer left the piles where they were (the 5 um square at
  (65, 90) um stayed at 86%), so this was dropped.
- A region adjustment over the strip (M2 0.6, M3 0.5, M4 and M5 0.3).
  Global routing was still in its overflow rounds after 25 of them (about
  5 minutes) and was stopped, because the strip's own nets cannot leave
  it.
- The rule taken off, which is the one that went in. In the strip the
  global route's M3 demand rose to 73% of the tracks, since the freed room
  was filled, and M4 and M5 fell to 59% and 49%.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - before (8 threads, stopped after the first repair pass)
     - after (4 threads)
     - after, in the strip
   * - first
     - 12,204 in 15 min 58 s
     - 8,901 in 8 min 8 s
     -
   * - repair 1
     - 2,342 in 23 min 33 s
     - 1,209 in 9 min 22 s
     - 119 (before 1,172)
   * - repair 2
     -
     - 597 in 4 min 18 s
     - 51
   * - repair 3
     -
     - 20 in 1 min 25 s
     - 0
   * - repair 4
     -
     - 0 in 5 s
     - 0

Pin access took another 2 min 11 s, and the whole stage 26 min. An earlier
route of the same slice at density 0.45 without the gap blockage (run
``slice_route_spread``) had taken 41, 60 and 53 minutes for its first three
passes, with 12,681, 3,285 and 2,551 markers. After the first repair pass
about half of the markers were gone, most of them on M3 to M5, and the
shorts fell from 264 to 70:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     23      0     12      0
   EOL                  0     47      0     12      0     13      0      0
   Metal Spacing        2     17      0    125      0     15      0      0
   Recheck              5    302      0    193      0     28      0      2
   Short                0     27      1      6      0     35      0      1
   eolKeepOut           0    235      0     41      0     67      0      0

Of those 1,209, 684 were still in the gap between the ROB macros, spread
along it rather than in one strip, and 287 in the key-table logic. The
router cleared them in three more passes.

Timing and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure (``flow/slice/finish.tcl``)
     - before
     - after
   * - setup WNS at SS
     - +12.1 ps
     - +2.9 ps
   * - hold WNS at FF (TNS)
     - -17.3 ps (-18.4 ps)
     - -11.7 ps (-12.7 ps)
   * - clock skew at SS
     - 75.4 ps
     - 66.3 ps
   * - pins over the slew limit at SS
     - 8, worst 390.8 ps
     - 1, 325.2 ps
   * - hold buffers
     - 3.07%
     - 3.11%

Sign-off's own timing (``--only slack,electrical``) reads setup -8.5 ps
at SS on 4 of 15,054 endpoints (TNS -19.5 ps) and hold -11.7 ps at FF on 2
(TNS -12.7 ps). The setup misses are the inputs ``rd_data[11]``, ``[13]``,
``[14]`` and ``[15]`` into their port registers. Each passes four hold
buffers from the tree stage and two delay cells from the global-route
stage, as before the fix, when the worst of them had +1.1 ps at sign-off.
The path moves by about 10 ps with the clock arrivals, so it gets a
pending row of its own. The hold miss is the same clock-enable input of key
bank 1, and the one slew miss is 5 ps over the limit at SS.

``signoff run signoff/hj_slice.toml --only routing`` and ``--only drc,lvs``
on the new route fail only on their pending rows, which have nothing left
under them, so those three rows are removed and the timing rows carry the
new figures. The DRC deck ran on 48 of the 240 windows, the same number as
before, when it found 55 markers. The routing check printed:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 156 s
           fail pending/*: nothing fails under the pending row hj_slice:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Not checked
-----------

- The route before the fix ran at eight threads and this one at four. Make
  runs the router at eight (``ROUTE_THREADS``), and results repeat only at
  the same count, so the route at eight threads with the fix has not been
  run. The strip's own drop from 1,172 markers to 119, while the rest of
  the slice stayed near 1,100, points at the fix rather than the threads.
- The slot trees are still built as before, 320 ``BUFx16f`` for 1,984
  flops. A shallower tree below each slot gate would remove the piles
  themselves, and that belongs to the clock-tree stage. It was not tried.
- The ECO stage still stops its own router after the first pass.
- IR drop, the views and the full sign-off run were not repeated.
