Hold across the slice boundary
==============================

The slice's port registers and the spine's registers that face them hang
off H-tree taps that split at the root, so the derates on the branches that
the two clocks do not share act on every short path across a slice pin. We
measured hold on those paths per slice instance with flat timing of
``hj_gather``, the slice netlist in every instance, at FF and SS in both
modes. Each flat session now writes the figures per instance and direction
(``port_groups.txt``) and the worst boundary hold path with both clock
paths pin by pin. ``scripts/boundary_hold.py`` prints the tables below from
any number of flat folders (``make boundary-hold``).

Inputs
------

.. list-table::
   :header-rows: 1

   * - inputs
     - top
     - slice
     - parasitics
   * - routed
     - routed netlist of run ``top_closure``
     - routed netlist of run ``slice_closure``
     - extracted SPEF of both levels, slow and fast
   * - before repair
     - ``cts_tree.odb`` of run ``top_closure``: spine and hclk trees built,
       no repair of any kind
     - ``cts.odb`` of run ``slice_closure``: tree, then setup and hold
       repair of the same session (4,830 hold buffers, 6.93% of the cell
       area), none of the global route's delay cells
     - placement estimates of both levels, one for both corners, with the
       H-tree's own extraction read over the top's (``make
       flat-before-repair``)
   * - slice hold buffers out
     - as before repair
     - the same ``cts.odb`` with its 4,830 hold buffers taken out
       (``FLAT_WITHOUT_SLICE_HOLD=1``)
     - as before repair

No database holds the slice with its tree and without hold buffers,
because the slice repairs hold in the session that builds its tree, so the
third set stands in for it. The top's hold is repaired after its tree
(``cts.odb``) and again at global route, so ``cts_tree.odb`` is the top
before any repair.

Each of the twelve sessions ran at four threads, two at a time. A routed
session took 143 to 194 s and one on the estimates 103 to 158 s, of which
the port groups took 38 to 68 s (a routed functional session alone took
190 s, against 127 s before the port groups were added).

Results
-------

Worst boundary hold slack at FF in the functional mode (ps, failing paths
in parentheses):

.. list-table::
   :header-rows: 1

   * - instance
     - slice to spine, slice hold buffers out
     - before repair
     - routed
     - spine to slice, slice hold buffers out
     - before repair
     - routed
   * - ``u_slice0``
     - +76.9
     - +118.0
     - +76.1
     - +105.1
     - +127.0
     - +188.7
   * - ``u_slice1``
     - +83.0
     - +126.1
     - +100.8
     - +118.4
     - +133.9
     - +181.3
   * - ``u_slice2``
     - +0.6
     - +35.4
     - -28.3 (30)
     - +46.0
     - +70.7
     - +113.7
   * - ``u_slice3``
     - +3.3
     - +37.9
     - -19.5 (6)
     - +32.7
     - +69.3
     - +106.1
   * - ``u_slice4``
     - +4.4
     - +38.4
     - -26.4 (12)
     - +61.4
     - +85.9
     - +127.9
   * - ``u_slice5``
     - -24.5 (1)
     - +12.1
     - -42.1 (10)
     - +59.0
     - +86.5
     - +137.1
   * - ``u_slice6``
     - +70.4
     - +70.4
     - -5.7 (2)
     - +121.7
     - +128.6
     - +199.3
   * - ``u_slice7``
     - +74.0
     - +74.0
     - -6.5 (1)
     - +126.6
     - +128.5
     - +196.0

Before repair no boundary path fails, and without the slice's hold buffers
one does. The routed design misses hold on 61 paths from a slice into the
spine, all at FF and all in ``u_slice2`` to ``u_slice7``. The full tables
follow, as ``boundary_hold.py`` prints them. A path is counted once per
endpoint, and a scan path from one slice into the next counts at both.

Before repair:

========  ==============  ==================  =========  =========  =========  =========
instance  direction       paths func / shift  FF func    SS func    FF shift   SS shift
========  ==============  ==================  =========  =========  =========  =========
u_slice0  slice to spine  3313 / 43           +118.0     +181.0     +118.0     +182.1
u_slice0  spine to slice  350 / 350           +127.0     +251.7     +127.0     +251.7
u_slice0  slice to slice  4 / 1               +216.9     +417.6     +240.5     +417.6
u_slice1  slice to spine  3314 / 43           +126.1     +193.0     +126.1     +194.2
u_slice1  spine to slice  350 / 349           +133.9     +240.2     +133.9     +240.2
u_slice1  slice to slice  4 / 2               +216.9     +417.6     +240.5     +417.6
u_slice2  slice to spine  3314 / 43           +35.4      +75.0      +35.4      +75.0
u_slice2  spine to slice  350 / 349           +70.7      +158.8     +70.7      +158.8
u_slice2  slice to slice  4 / 2               +216.9     +417.5     +240.4     +417.5
u_slice3  slice to spine  3314 / 43           +37.9      +86.4      +37.9      +86.4
u_slice3  spine to slice  350 / 349           +69.3      +169.4     +69.3      +169.4
u_slice3  slice to slice  4 / 2               +216.9     +417.5     +240.4     +417.5
u_slice4  slice to spine  3314 / 43           +38.4      +95.3      +38.4      +95.3
u_slice4  spine to slice  350 / 349           +85.9      +184.3     +85.9      +184.3
u_slice4  slice to slice  4 / 2               +233.1     +417.5     +240.4     +417.5
u_slice5  slice to spine  3314 / 43           +12.1      +95.4      +12.1      +95.4
u_slice5  spine to slice  350 / 349           +86.5      +178.4     +86.5      +178.4
u_slice5  slice to slice  4 / 2               +233.1     +417.5     +240.4     +417.5
u_slice6  slice to spine  3314 / 44           +70.4      +111.8     +70.4      +112.0
u_slice6  spine to slice  349 / 349           +128.6     +230.5     +128.6     +230.5
u_slice6  slice to slice  4 / 1               +216.9     +418.7     +295.8     +511.3
u_slice7  slice to spine  3314 / 44           +74.0      +115.7     +74.0      +116.0
u_slice7  spine to slice  350 / 350           +128.5     +225.1     +128.5     +225.1
u_slice7  slice to slice  3 / 0               +216.9     +418.7     no path    no path
all                                           0 failing  0 failing  0 failing  0 failing
========  ==============  ==================  =========  =========  =========  =========

Routed:

========  ==============  ==================  ==========  =========  ==========  =========
instance  direction       paths func / shift  FF func     SS func    FF shift    SS shift
========  ==============  ==================  ==========  =========  ==========  =========
u_slice0  slice to spine  3313 / 43           +76.1       +156.9     +76.1       +156.9
u_slice0  spine to slice  350 / 350           +188.7      +297.8     +188.7      +297.8
u_slice0  slice to slice  4 / 1               +225.0      +440.7     +225.0      +479.6
u_slice1  slice to spine  3314 / 43           +100.8      +173.4     +100.8      +173.4
u_slice1  spine to slice  350 / 349           +181.3      +288.6     +181.3      +288.6
u_slice1  slice to slice  4 / 2               +225.0      +440.8     +225.0      +479.6
u_slice2  slice to spine  3314 / 43           -28.3 (30)  +9.2       -28.3 (30)  +9.2
u_slice2  spine to slice  350 / 349           +113.7      +243.1     +113.7      +243.1
u_slice2  slice to slice  4 / 2               +227.7      +451.0     +238.1      +497.9
u_slice3  slice to spine  3314 / 43           -19.5 (6)   +26.5      -19.5 (6)   +26.5
u_slice3  spine to slice  350 / 349           +106.1      +215.6     +106.1      +215.6
u_slice3  slice to slice  4 / 2               +228.0      +451.4     +238.1      +497.9
u_slice4  slice to spine  3314 / 43           -26.4 (12)  +21.0      -26.4 (12)  +21.0
u_slice4  spine to slice  350 / 349           +127.9      +238.3     +127.9      +238.3
u_slice4  slice to slice  4 / 2               +229.5      +440.6     +246.6      +510.0
u_slice5  slice to spine  3314 / 43           -42.1 (10)  +12.0      -42.1 (10)  +12.0
u_slice5  spine to slice  350 / 349           +137.1      +258.6     +137.1      +258.6
u_slice5  slice to slice  4 / 2               +229.7      +440.9     +246.6      +510.0
u_slice6  slice to spine  3314 / 44           -5.7 (2)    +36.8      -5.7 (2)    +36.8
u_slice6  spine to slice  349 / 349           +199.3      +295.2     +199.3      +295.2
u_slice6  slice to slice  4 / 1               +227.8      +440.8     +333.0      +636.0
u_slice7  slice to spine  3314 / 44           -6.5 (1)    +35.7      -6.5 (1)    +35.7
u_slice7  spine to slice  350 / 350           +196.0      +308.7     +196.0      +308.7
u_slice7  slice to slice  3 / 0               +228.1      +441.1     no path     no path
all                                           61 failing  0 failing  61 failing  0 failing
========  ==============  ==================  ==========  =========  ==========  =========

Shift shows the functional paths again, because the hold checks at the
spine registers' data pins stay active with ``scan_en`` high. The scan
paths themselves are mostly not timed there: OpenSTA passes no clock edge
through a gate whose test enable is held high, so 42,958 of the 65,237
registers have no clock in shift.

Uncommon clock path
-------------------

The worst boundary hold path is the same in every set, from
``u_slice5/u_ports.rel_avail`` to ``u_join_out.avail_q[5]`` in the spine.
Its two clock paths share ``clk`` to ``htree_root/Y`` and then part. The
launch takes the south half of the H-tree into the slice's own tree, and the
capture takes the spine's half, its tap and the spine tree. Routed, at FF:

.. code-block:: text

     20.8  137.9 ^ htree_root/Y (BUFx16f_ASAP7_75t_SL)
     19.3  157.1 ^ htree_half_south/A (BUFx16f_ASAP7_75t_SL)
     ...
      2.5  349.4 ^ u_slice5/u_ports.rel_avail$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

     23.1  156.4 ^ htree_root/Y (BUFx16f_ASAP7_75t_SL)
     20.1  176.5 ^ htree_spine_half/A (BUFx16f_ASAP7_75t_SL)
     ...
     21.3  302.9 ^ htree_spine_tap/Y (BUFx16f_ASAP7_75t_SL)
    107.3  410.2 ^ spine_main_0/A (BUFx24_ASAP7_75t_SL)
     ...
      2.8  520.8 ^ u_join_out.avail_q[5]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
     10.0  530.8   clock uncertainty
    -18.6  512.3   clock reconvergence pessimism
      6.9  519.2   library hold time
            -42.1   slack (VIOLATED)

With 5% derates on every cell and net, the launch branch is timed early
(0.95) and the capture branch late (1.05). What that costs on the two
uncommon branches, against the pessimism given back on the shared part:

.. list-table::
   :header-rows: 1

   * - inputs, corner
     - launch branch (ps)
     - capture branch (ps)
     - derate cost (ps)
     - pessimism given back (ps)
     - slack (ps)
   * - before repair, FF
     - 196.5
     - 273.0
     - 23.3
     - 17.0
     - +12.1
   * - routed, FF
     - 211.5
     - 364.4
     - 28.5
     - 18.6
     - -42.1
   * - routed, SS
     - 292.8
     - 430.7
     - 35.9
     - 24.9
     - +9.2

The derate costs about what the slice's minimum-delay budget allowed for
(about 30 ps of the 50 ps by which a spine clock may move against the
slice's). What breaks the budget is the nominal lag of the spine branch.
Without derates the spine register sees the clock 53 ps after the slice
register before repair and 124 ps after it routed, at FF. The wire from
the spine tap to ``spine_main_0`` takes 107.3 ps routed and 53.0 ps on the
placement estimate, which is the stretch of the spine tree after routing
that run ``top_closure`` records.

Where the delay went
--------------------

The slice closes its pins against input and output minimum delays of -10
and -60 ps. Its hold buffers take 7.84% of its cell area (run
``slice_closure``), and the top's take 1.06% (run ``top_closure``). On the
worst path the slice's buffers are worth 36.6 ps at FF (-24.5 ps without
them, +12.1 ps with them, before repair), and across the slice-to-spine
paths they move the worst slack of each instance by 0 to 43 ps. The top's
repair, run on the slice's own timing views, left two buffers on the worst
path (``hold9061``, ``hold8830``), and the path still misses by 42.1 ps
once routed.

Still failing and not checked
-----------------------------

Routed, 61 slice-to-spine paths miss hold at FF (TNS -636.6 ps), in the
``res_``, ``gat_``, ``rel_``, ``crd_`` and ``evt_`` groups of
``u_slice2`` to ``u_slice7``. None misses at SS, and every spine-to-slice
and slice-to-slice path passes with at least 106 ps at FF. No repair was
tried in this run. The lag of the spine tree has to come out of the routed
tree first, because hold buffers on 61 paths would only cover a tree that
was balanced on an estimate. The before-repair figures rest on placement
estimates, and the third set is a slice database edited for this
measurement, not one that the flow writes. Scan shift paths behind clock
gates are not timed in flat timing.

Release 1.0
-----------

The same script on the flat sessions of run ``release_1_0`` (``make
boundary-hold`` with the routed sessions of the own checks and ``make
flat-before-repair``, with and without the slice's hold buffers, on that
build's databases):

.. list-table::
   :header-rows: 1

   * - inputs
     - worst boundary hold at FF, func
     - failing paths, FF func / FF shift
     - at SS
   * - slice hold buffers out
     - +3.1 ps (``u_slice5``, slice to spine)
     - 0 / 0
     - +32.4 ps, none failing
   * - before repair
     - +36.3 ps (``u_slice3``, slice to spine)
     - 0 / 0
     - +72.7 ps, none failing
   * - routed
     - -9.8 ps (``u_slice4``, slice to spine)
     - 24 / 12
     - +19.2 ps, none failing

The routed misses are fewer and smaller than in run ``top_closure`` (61
paths, -42.1 ps), although the capture clock still takes about 150 ps more
than the launch clock on its uncommon part at FF; we have not traced which
change moved them. They are still all from a slice into the spine, at FF, in ``u_slice2`` to
``u_slice5``, the pairs whose pins face the spine's register band. The
routed table, as the script prints it:

.. code-block:: text

    ========  ==============  ==================  ==========  =========  ==========  =========
    instance  direction       paths func / shift  FF func     SS func    FF shift    SS shift
    ========  ==============  ==================  ==========  =========  ==========  =========
    u_slice0  slice to spine  3313 / 43           +71.7       +99.1      +71.7       +99.1
    u_slice0  spine to slice  350 / 350           +184.2      +312.5     +184.2      +312.5
    u_slice0  slice to slice  4 / 1               +225.4      +441.0     +225.4      +480.0
    u_slice1  slice to spine  3314 / 43           +108.4      +136.0     +108.4      +136.6
    u_slice1  spine to slice  350 / 349           +191.2      +307.7     +191.2      +307.7
    u_slice1  slice to slice  4 / 2               +225.4      +440.8     +225.4      +480.0
    u_slice2  slice to spine  3314 / 43           -0.4 (1)    +33.0      -0.4 (1)    +33.0
    u_slice2  spine to slice  350 / 349           +108.3      +223.3     +108.3      +223.3
    u_slice2  slice to slice  4 / 2               +227.7      +451.1     +234.9      +493.6
    u_slice3  slice to spine  3314 / 43           -2.9 (4)    +19.2      -2.9 (4)    +19.2
    u_slice3  spine to slice  350 / 349           +101.8      +234.8     +101.8      +234.8
    u_slice3  slice to slice  4 / 2               +227.9      +451.3     +234.9      +493.6
    u_slice4  slice to spine  3314 / 43           -9.8 (18)   +33.3      -6.2 (6)    +33.3
    u_slice4  spine to slice  350 / 349           +118.1      +218.3     +118.1      +218.3
    u_slice4  slice to slice  4 / 2               +229.5      +440.6     +247.5      +511.2
    u_slice5  slice to spine  3314 / 43           -7.7 (1)    +54.5      -7.7 (1)    +54.5
    u_slice5  spine to slice  350 / 349           +125.0      +225.2     +125.0      +225.2
    u_slice5  slice to slice  4 / 2               +229.5      +440.6     +247.5      +511.2
    u_slice6  slice to spine  3314 / 44           +41.7       +76.5      +41.7       +76.5
    u_slice6  spine to slice  349 / 349           +165.4      +266.4     +165.4      +266.4
    u_slice6  slice to slice  4 / 1               +227.8      +440.8     +331.9      +632.7
    u_slice7  slice to spine  3314 / 44           +31.6       +74.1      +31.6       +74.1
    u_slice7  spine to slice  350 / 350           +164.7      +281.1     +164.7      +281.1
    u_slice7  slice to slice  3 / 0               +228.1      +441.1     no path     no path
    all                                           24 failing  0 failing  12 failing  0 failing
    ========  ==============  ==================  ==========  =========  ==========  =========

Where the worst routed path's clock paths split, and what the derates cost
on the uncommon parts (ps):

.. code-block:: text

    ========  =====  ============  ======  =======  =========  ===========
    session   slack  split at      launch  capture  pessimism  derate cost
    ========  =====  ============  ======  =======  =========  ===========
    SS func   +19.2  htree_root/Y  291.7   418.8    24.9       35.3
    FF func   -9.8   htree_root/Y  205.1   356.4    18.5       27.8
    SS shift  +19.2  htree_root/Y  291.7   418.8    24.9       35.3
    FF shift  -7.7   htree_root/Y  206.6   303.4    18.5       25.3
    ========  =====  ============  ======  =======  =========  ===========
