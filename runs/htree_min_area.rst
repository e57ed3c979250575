H-tree minimum area at M5 landings
==================================

Each driver pin of the ``clk`` H-tree rises on one via stack from M1 to M5,
and every branch of its net leaves the top of that stack on M5 for an M6
jog, which the script puts 0.384 um from the pin where the M6 straps and the
other tree jogs leave room. A sink is reached the other way round, by a drop
from M6 to M5, an M5 run to the pin's height and a stack down to M1. Inside
a stack every layer that is passed gets a short stub, so that pad and stub
together meet the layer's minimum area. The layer on which a stack stops
got no stub, and on M5 the area was left to the run to the jog.

Cause
-----

The routing check of the release's sign-off (run ``release_1_0``) found
two shapes on M5 under the minimum area:

.. code-block:: text

   violation type: Min Area
           srcs: net:htree_spine_pair_net
           bbox = (146.9490, 429.9480) - (146.9730, 430.0020) on Layer M5
   violation type: Min Area
           srcs: net:htree_trunk2_net
           bbox = (148.0830, 292.5180) - (148.1070, 292.5720) on Layer M5

Both boxes are exactly the M5 pad of ``VIA56`` (0.024 by 0.054 um, so
0.001296 um2), with the smaller M5 pad of ``VIA45`` inside it and no M5 wire
at all. The ASAP7 technology LEF gives M5 a width of 0.024 um and a minimum
area (``AREA``) of 0.002 um2, so a shape on M5 that stands alone must be at
least 0.084 um long. The routed net shows the stack turning straight onto
M6:

.. code-block:: text

   NEW M4 TAPER  ( 148095 292545 ) VIA45
   NEW M5 TAPER  ( 148095 292545 ) VIA56
   NEW M6 ( 147117 292545 ) ( 148095 292545 )

The first marker is the top of the riser from ``htree_trunk2/Y`` at
(148.095, 292.545 um). Its preferred jog height of 292.161 um lies in a VDD
strap on M6 (291.832 to 292.376 um), and the jog search steps 64 nm up and
down with a margin of 0.12 um to the straps. The first free height is its
sixth step up, 0.384 um, which is the pin's own height, so the branch leaves
the riser on ``VIA56`` with no M5 run.

The second marker is not at a riser but at the foot of the drop into
``htree_spine_tap/A`` at (146.961, 429.975 um). The riser of that net, at
``htree_spine_pair/Y``, measures 0.030 um2. The spine stub is drawn again at
every step of the secant tuning, and the M6 jogs of the earlier steps stay
reserved, so each pass finds its end jog further from 430.359 um. The fifth
and last pass took the height six steps down, again the pin's own height.
The jog search of the unchanged script, with its choices printed, gave:

.. code-block:: text

   JOG pref 292.161 got 292.545 k 6 sign 1 span 147.117 148.095
   JOG pref 430.359 got 430.359 k 0 sign 1 span 146.961 155.757
   JOG pref 430.359 got 430.551 k 3 sign 1 span 146.961 155.757
   JOG pref 430.359 got 430.167 k 3 sign -1 span 146.961 155.757
   JOG pref 430.359 got 430.743 k 6 sign 1 span 146.961 155.757
   JOG pref 430.359 got 429.975 k 6 sign -1 span 146.961 155.757

Every other riser and drop has a real M5 run and measures 0.0058 um2 or
more. The router reported neither shape because both routers see the tree
as held special wiring, a fixed obstruction. The shapes are checked only
when sign-off reads every net back as routed wiring.

Fix
---

The wire writer (``flow/clock/wires.tcl``) now draws a stub on every stack
that stops on M5, at the top of a riser and at the foot of a drop, out and
back along M5 like the stubs inside a stack. Its length comes from the
technology LEF rather than from a table. It is the minimum area over the
width, less one width for the two half-width end extensions, rounded up to
the grid, which gives 0.060 um on M5. The stub meets the rule by itself,
whatever height the jog search returns, so no M5 landing of any tree net can
fall under it again. The two shapes above grow to 0.024 by 0.099 um. Like
the other stubs, the new ones are not in the tree's path list, so the SPEF
and the tap arrivals do not change.

Run
---

The release's placed top (``build/top/place.odb`` of run ``release_1_0``)
was copied into the worktree's build folder, and the tree was built on it
twice with the release's slice views. The before column comes from the
unchanged script (commit 8fbf7ac) run by hand, the after column from
``make top-htree`` with the fix. Each tree took under two minutes. The
areas were measured by a short odb script run outside the flow, which
merges each tree net's wire and via rectangles into shapes per layer. On
the release's routed top it gives the same two shapes as sign-off.

Area of the M5 shape at each riser, against 0.002 um2:

.. list-table::
   :header-rows: 1

   * - net
     - driver pin
     - before (um2)
     - after (um2)
   * - ``htree_trunk0_net``
     - ``htree_trunk0/Y``
     - 0.010416
     - 0.011592
   * - ``htree_root_net``
     - ``htree_root/Y``
     - 0.015024
     - 0.016200
   * - ``htree_half_north_net``
     - ``htree_half_north/Y``
     - 0.010416
     - 0.011592
   * - ``htree_quarter_north_net``
     - ``htree_quarter_north/Y``
     - 0.015024
     - 0.016200
   * - ``htree_trunk1_net``
     - ``htree_trunk1/Y``
     - 0.010416
     - 0.011592
   * - ``htree_trunk2_net``
     - ``htree_trunk2/Y``
     - 0.001296, under
     - 0.002376
   * - ``htree_pair0_net``
     - ``htree_pair0/Y``
     - 0.010416
     - 0.011592
   * - ``htree_pair1_net``
     - ``htree_pair1/Y``
     - 0.005808
     - 0.006984
   * - ``htree_half_south_net``
     - ``htree_half_south/Y``
     - 0.010416
     - 0.011592
   * - ``htree_quarter_south_net``
     - ``htree_quarter_south/Y``
     - 0.015024
     - 0.016200
   * - ``htree_pair2_net``
     - ``htree_pair2/Y``
     - 0.015024
     - 0.015024
   * - ``htree_pair3_net``
     - ``htree_pair3/Y``
     - 0.010416
     - 0.011592
   * - ``htree_spine_half_net``
     - ``htree_spine_half/Y``
     - 0.010416
     - 0.011592
   * - ``htree_spine_quarter_net``
     - ``htree_spine_quarter/Y``
     - 0.010416
     - 0.011592
   * - ``htree_spine_pair_net``
     - ``htree_spine_pair/Y``
     - 0.030384
     - 0.031560

Area of the M5 shape at each drop onto a buffer input (the pair branches end
on the slices' M4 pins and have no drop on M5):

.. list-table::
   :header-rows: 1

   * - net
     - sink pin
     - before (um2)
     - after (um2)
   * - ``htree_trunk0_net``
     - ``htree_trunk1/A``
     - 0.010416
     - 0.011496
   * - ``htree_root_net``
     - ``htree_half_north/A``
     - 0.010416
     - 0.011496
   * - ``htree_root_net``
     - ``htree_half_south/A``
     - 0.010416
     - 0.011496
   * - ``htree_root_net``
     - ``htree_spine_half/A``
     - 0.010416
     - 0.011496
   * - ``htree_half_north_net``
     - ``htree_quarter_north/A``
     - 0.010416
     - 0.011496
   * - ``htree_quarter_north_net``
     - ``htree_pair0/A``
     - 0.010416
     - 0.011496
   * - ``htree_quarter_north_net``
     - ``htree_pair1/A``
     - 0.015024
     - 0.016104
   * - ``htree_trunk1_net``
     - ``htree_trunk2/A``
     - 0.010416
     - 0.011496
   * - ``htree_trunk2_net``
     - ``htree_root/A``
     - 0.010416
     - 0.011496
   * - ``clk``
     - ``htree_trunk0/A``
     - 0.010416
     - 0.011496
   * - ``htree_half_south_net``
     - ``htree_quarter_south/A``
     - 0.010416
     - 0.011496
   * - ``htree_quarter_south_net``
     - ``htree_pair2/A``
     - 0.010416
     - 0.011496
   * - ``htree_quarter_south_net``
     - ``htree_pair3/A``
     - 0.010416
     - 0.011496
   * - ``htree_spine_half_net``
     - ``htree_spine_quarter/A``
     - 0.010416
     - 0.011496
   * - ``htree_spine_quarter_net``
     - ``htree_spine_pair/A``
     - 0.013488
     - 0.014568
   * - ``htree_spine_pair_net``
     - ``htree_spine_tap/A``
     - 0.001296, under
     - 0.002376

The tap report of the new tree passed and is the same as the old one's
(the SPEF is identical byte for byte):

.. code-block:: text

   spread                        2.7        2.4   limit 20
   insertion                   317.8      235.3   budget 300, over budget
   verdict: PASS

What was not checked
--------------------

The sign-off routing check was not run on the new tree, because it needs a
routed top, and the top was not routed in this run. The fix is shown on
the placed tree only. The first routed top with
the new script will settle the ``hj_gather:routing`` item.

Spacing of the new stubs was not checked. Each stub reaches 0.072 um past
its via along M5, on the pin's own column, and the buffers keep their pins
0.15 um from the M5 straps over 3 um each way.

The router's own DRC check was tried on the old tree alone, with the other
cells and nets removed and the supply cropped to the column. It flagged the
two M5 shapes, but also the pads on M2, M3 and M4 at each of the 31 stacks
and the M6 pad of the port's stack, none of which sign-off reports on the
routed top, so it is not a fair stand-in. It needed 9.2 GB on the whole
placed top and 6.9 GB on the cut-down one, and it was not run on the new
tree.

The tuning loop still leaves the jogs of its earlier passes reserved, which
moves the spine stub's jogs up to 0.83 um from their preferred heights. That
is harmless now, and changing it would change the tuned spine stub, so it is
left for a change of its own.

The first routed top with the stubs (run ``top_rebuild_2``) passed
sign-off's routing check, so both markers are gone.
