Top clock H-tree
================

.. image:: top_htree.png
   :width: 150

The ``clk`` H-tree of ``hj_gather`` was built by ``make top-htree`` on a copy
of the top's placed database, with its register band of 400 um. In
the picture the slices are grey, the spine column light grey and its register
band light blue. M7 wires are blue, M6 stubs red, buffers black and the nine
taps green. The tree's tracks lie within about 7 um of the centre line, so at
this scale the branches overlap.

Structure
---------

The script finds the slices' ``clk`` pins by instance and pin name and every
other pin on ``clk`` as a spine sink. The centre line is midway between the
two pins of a pair (x = 147.501 um), which is also the middle of the spine
column and the clock pin's x. The root sits at the mean height of the four
pairs. Every slice tap is reached through the same three buffers after the
root, on the same lengths of wire.

.. list-table::
   :header-rows: 1

   * - segment
     - from, to (y, um)
     - layer
     - length (um)
     - driving cell
   * - port to first trunk buffer
     - 0, 1
     - M7
     - 1.7
     - SDC driving cell
   * - trunk, three segments
     - 1 to 437.2
     - M7
     - 145.4 each
     - ``BUFx16f_ASAP7_75t_SL``
   * - root to half branch
     - 437.2 to 538.0 and 336.4
     - M7
     - 100.8 each
     - ``BUFx16f_ASAP7_75t_SL`` (root)
   * - half branch to quarter
     - to 638.8 and 235.6
     - M7
     - 100.8 each
     - ``BUFx16f_ASAP7_75t_SL``
   * - quarter to pair
     - to 739.6, 538.0, 336.4, 134.8
     - M7
     - 100.8 each
     - ``BUFx16f_ASAP7_75t_SL``
   * - pair stubs to the slice ``clk`` pins
     - pair latitude
     - M6
     - 32.6 each, west and east
     - ``BUFx16f_ASAP7_75t_SL``
   * - spine branch, three folded wires
     - about 424 to 495
     - M7, M6 turns
     - 100.8, 100.8, 100.8
     - root, then ``BUFx16f`` and ``BUFx10`` (SLVT)
   * - spine stub to the tap buffer
     - 430.0 (band centre)
     - M7, M6 turn
     - 133.6, tuned
     - ``BUFx6f_ASAP7_75t_SL``

Lengths are the pure centre-line distances. The jogs on M6 from a buffer pin
to its net's track add 1 to 5 um a net, and a north net and its south twin use
tracks at the same distance from the centre, so their jogs match. The spine
tap is the input of ``htree_spine_tap`` (``BUFx16f_ASAP7_75t_SL``), whose
output net ``clk_spine`` carries all 5,739 spine clock pins. The tree has 16
cells, all SLVT, so the SLVT share stays at 13.8%. The buffers take the sites
at their computed points, and the 15 cells that stood there moved 44.7 um in
all to the nearest free sites in their own region.

The spine branch drives one tap, while a pair buffer drives two slices of
16.4 fF each, so the spine branch is the faster one. With the same cells as
the slice branches it needed a stub of 167 um, and the match held at SS only
(7.1 ps of spread at FF). Smaller cells on its last two stages bring the cell
delays closer at both corners, and the script then lengthens the last stub by
secant steps until the spine tap is within 0.5 ps of the slice mean at SS.

Wires and parasitics
--------------------

The wires are written into the database as routed paths, on a non-default
rule ``htree_spacing`` for M6 and M7, and every tree net and cell is marked
do-not-touch. The rule keeps the minimum width (32 nm) and doubles the
spacing to 64 nm. A double-width wire is not possible, because the kit's
M6 and M7 width table (``LEF58_WIDTHTABLE``) allows only 32 nm or 160 nm and
wider.

Parasitics come from the script's own wire list, as SPEF with one pi section
per 5 um, using the platform's per-layer resistance and capacitance and its
via resistance. The capacitance is the platform's value at minimum spacing,
which is a little high for the doubled spacing. The tap report reads that
SPEF and stops if a routed clock net is missing from it.

Tap report
----------

Each corner is timed in its own session, without derates, from the ``clk``
port. The SDC's driving cell at the port is counted in every tap.

.. code-block:: text

   htree: spine stub 133.6 um against 32.6 um for the slices, spine tap -0.0 ps from the slice mean at slow

   tap                       SS (ps)    FF (ps)
   u_slice0/clk                313.7      231.0
   u_slice1/clk                313.7      231.0
   u_slice2/clk                314.0      231.4
   u_slice3/clk                314.0      231.4
   u_slice4/clk                313.5      230.9
   u_slice5/clk                313.5      230.9
   u_slice6/clk                313.2      230.6
   u_slice7/clk                313.2      230.6
   htree_spine_tap/A           313.6      230.6
   spread                        0.7        0.8   limit 20
   insertion                   314.0      231.4   budget 300, over budget
   verdict: PASS

The spread meets the specification's limit of 20 ps with a wide margin. The
insertion misses the specification's budget of 300 ps from pin to tap by
14 ps at SS. Each stage costs about 25 ps of cell delay and 13 ps of wire per 100 um at
minimum width, and the budget was set for double-width wire.

Note that the specification's limit of 590 ps from the clock pin to any flop
is at risk on the slice side. The slice view used here gives clock tree
paths of 175 ps (shortest) to 288 ps (longest) from the slice's ``clk`` pin at
SS, without derates, so the latest slice flop is about 314 + 288 = 602 ps
from the clock pin before derating, and about 632 ps with the 5% late
derate. Most of the excess is in the
slice tree, whose latest register is 113 ps behind its earliest one.

.. list-table::
   :header-rows: 1

   * - tree
     - SS insertion (ps)
     - SS spread (ps)
     - FF spread (ps)
   * - four trunk segments, spine branch on ``BUFx16f``
     - 324.6
     - 1.3
     - 7.1
   * - smaller cells on the spine branch's last two stages
     - 324.6
     - 1.3
     - 1.2
   * - ``INVx13`` repeaters, tap cell ``BUFx16f``
     - 330.2
     - 1.7
     - 8.8
   * - ``BUFx24`` repeaters
     - 354.9
     - 1.2
     - 1.6
   * - two trunk segments
     - 319.9
     - 1.2
     - 1.2
   * - three trunk segments
     - 318.3
     - 2.1
     - 1.9
   * - three segments, mirrored tracks, trunk 4 um off the centre line
     - 321.4
     - 0.7
     - 0.8
   * - three segments, mirrored tracks, trunk beside the centre line
     - 314.0
     - 0.7
     - 0.8

The first six rows routed the nets on tracks taken in order outward from the
centre, so the south nets had longer jogs and the south slices arrived about
2 ps after the north ones. The first four also left the 1.7 um from the port
to the first buffer without parasitics, which is worth about 1 ps. Moving the
trunk 4 um off the centre line cost 7 ps of jogs. The last row is the tree as
it stands.

The check of the report
-----------------------

``make htree-test`` builds the same tree with the quarter-to-pair wire of
pair 2 lengthened by 120 um and expects the report to fail on the spread.

.. code-block:: text

   u_slice4/clk                353.8      267.2
   u_slice5/clk                353.8      267.2
   htree_spine_tap/A           323.9      240.1
   spread                       40.1       36.2   limit 20
   verdict: FAIL (spread 40.1 ps at SS over 20 ps, spread 36.2 ps at FF over 20 ps)
   htree-test: the tap report failed the unbalanced tree

The report's two structural checks, a routed clock net missing from the
SPEF and a cell other than a tree cell or a tap on a tree net, were each seen
to fail once on an edited database (a clock gate moved onto
``htree_trunk1_net``, and ``htree_pair3_net`` taken out of the SPEF). These
cases have no make target.

The slice view
--------------

The slice's timing views in the slice build are still written from its
placed database, in which ``clk`` loads 1,484 fF at SS (1,702 fF at FF).
Built against those, the slice taps arrive near 1.8 ns, the stub search
stops at its limit of 201.6 um and the report fails:

.. code-block:: text

   htree: the spine tap cannot be matched within a stub of 201.6 um; check the slice clk pin load
   spread                     1493.0     1250.4   limit 20
   verdict: FAIL (spread 1493.0 ps at SS over 20 ps, spread 1250.4 ps at FF over 20 ps)

The figures above use views written from the slice's clock tree database by
the slice's own view script, where ``clk`` loads 16.4 fF at SS. They are
estimates until the slice build writes its views from the routed slice.

Run time
--------

``make htree-test``, which builds a tree and runs the report at both
corners, took 2 minutes on four threads while other jobs ran on the machine. About
two thirds of that is the tree stage, most of it spent in reading the
database and in the four to six timing updates of the stub search.

Not done
--------

- The spine's own tree. ``clk_spine`` carries the 5,739 spine clock pins
  unbuffered and is left to the clock tree stage, which should root it at
  ``htree_spine_tap``. The register band is now 400 um tall, against the
  200 um for which its 150 ps budget was set.
- The ``hclk`` tree at the north end.
- Routing by the detailed router. Whether it keeps the tree's wires, and the
  DRC of the via stacks at the buffer and slice pins, was not checked.
- Setup and hold with the tree in place.
