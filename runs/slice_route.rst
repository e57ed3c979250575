Slice: clock tree and routing
=============================

The placed slice (``make slice-place``) was taken through the clock tree
(``make slice-cts``) and global routing (``make slice-grt``). Detailed
routing (``make slice-route``) had not finished its first pass after 50
minutes and was stopped, so extraction, the GDS, the routed views and the
sign-off run are still to come (see the end). Timing is at the slow corner
(setup) and the fast corner (hold) with 5% derates, 10% on the SRAMs,
30 ps of setup and 10 ps of hold uncertainty, and the port budgets against
the mean clock arrival.

Clock tree
----------

The tree builder splits the clock into a tree for the 94 clock gates, which
it treats like macros, and one for the 2,413 ungated flops, then balances
the second against the first with delay buffers. Every flop behind a gate
therefore sees three buffer levels above its gate and three below. With the
stock buffer choice and the RTL's ``ICGx1`` in RVT the mean flop arrival
was 313 ps at the slow corner, twice the 150 ps that the specification
plans for each of the slice and spine trees, and hold repair then found
5,510 violating endpoints.

Each level costs about 25 ps at SS even in SLVT, so the levels and the gate
are what we could change. Trials on the placed slice, stopped after the
tree (mean arrival midway between early and late, with the 35 to 45 ps of
the SDC's port driver included):

.. list-table::
   :header-rows: 1

   * - buffers
     - clock gates
     - flop clusters, gate clusters
     - mean arrival, slow / fast (ps)
   * - LVT x4 to x12
     - ``ICGx1`` RVT
     - 20 in 40 um, builder's default
     - 313 / not measured
   * - SLVT x4 to x16f
     - ``ICGx1`` RVT
     - 20 in 40 um, builder's default
     - 263 / 164
   * - SLVT x4 to x16f
     - ``ICGx1`` RVT
     - 30 in 60 um, 8 in 30 um
     - 272 / 170
   * - SLVT x4 to x16f
     - ``ICGx2`` SLVT
     - 30 in 50 um, 16 in 60 um
     - 232 / 149
   * - SLVT x4 to x16f
     - ``ICGx4`` SLVT
     - 40 in 60 um, 16 in 60 um
     - 230 / 149

``flow/slice/cts.tcl`` takes the fourth row: the clock gates are swapped to
``ICGx2_ASAP7_75t_SL`` (same function, so equivalence is not affected) and
the tree uses SLVT buffers. The root padding in the script, which would
bring a short tree up to the target, does not act, because the tree is long.

SRAM clocks
-----------

The seven SRAM clock pins are taken off the net before the tree is built.
Each pin loads 25 fF, which on a leaf net gave 126 to 176 ps of slew and
put most SRAMs up to 40 ps after the flops instead of before them. Each SRAM
now has its own ``BUFx12_ASAP7_75t_SL`` beside its pin, fed from the
ungated tree net that brings the pin 30 ps ahead of the flops' mean. The
wire and buffer delay is guessed first and then measured, in three rounds,
and every SRAM ends within 14 ps of the target (``cts: ... from the
target`` in the log). After repair the SRAM pins sit 27 to 45 ps before
the flops' mean at SS and 14 to 28 ps at FF.

Hold and the scan chains
------------------------

Hold is repaired with ``scan_en`` free, so that the shift paths and the
enable are repaired too. After the first tree, 5,080 endpoints failed hold
(worst -71 ps), almost all of them scan inputs. The chains had been
stitched by location before the tree existed, so neighbours in a chain sit
on different leaves and gates, up to 60 ps apart in clock arrival. The
repair put in 8,493 buffers, 11.3% of the cell area, over the
specification's 10%.

``scan_stitch.tcl`` now runs a second time after the tree. Each flop is
stitched at the centre of its leaf net, so that a chain passes through the
30 or so flops of a leaf in one piece and only the steps between leaves can
fail hold. The bands and chain lengths are unchanged (1,763 or 1,764 flops),
and 140 buffers that had only driven a scan input were removed.

.. list-table::
   :header-rows: 1

   * - chains
     - hold endpoints
     - worst hold (ps)
     - hold buffers
     - share of cell area
   * - stitched at placement
     - 5,080
     - -71.3
     - 8,493
     - 11.3%
   * - stitched by leaf after the tree
     - 865
     - -81.8
     - 1,442
     - 2.1%

Two chain heads were left at -31 and -12 ps (RSZ-0064): the scan inputs had
no port buffer, because the RTL leaves ``scan_in`` without a load and holds
``scan_en`` constant, so ``buffer_ports`` passed them by. The global route
stage now gives the four scan inputs and the enable a ``BUFx4_ASAP7_75t_R``
at the pin, and puts a delay cell in front of any scan input that the
repair leaves failing.

Global route
------------

Global routing runs on M2 to M5 with ``set_routing_layers``. With the
platform's 25% derate on every layer the router still had overflow after
ten of its extra rounds, although the average use was 28%. At 10% it
reached no overflow after three rounds (35 s), with M3 the busiest layer
at 44%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              454298        113199           24.92%             0 /  0 /  0
   M3              630122        280253           44.48%             0 /  0 /  0
   M4              451634         78322           17.34%             0 /  0 /  0
   M5              445694         80900           18.15%             0 /  0 /  0

Hold repair on the global-route estimate did not finish: on 515 to 622
endpoints ``repair_timing -hold`` ran for 13 and 14 minutes without ending,
once inside an incremental routing session and once outside it, and was
stopped both times. The stage now repairs slew and setup only, and puts an
``HB4xp67`` delay cell in front of each failing scan input (17 of them).

The hold that is left comes from the clock wiring. The tree was built and
its hold repaired with the M5 resistance of 19 ohm/um, but the global
router takes some clock branches on M2 and M3 (46 and 36 ohm/um), which
adds up to 90 ps on one leaf at the fast corner (``clkbuf_leaf_22_clk_regs``
after ``clkbuf_3_5_0_clk_regs``, 89 ps for a 24 fF load). The worst
endpoints are then port registers on that leaf, such as
``u_ports.rec_set_q[2]``, whose clock arrives at 271 ps against a mean of
150 ps. Keeping the clock on M4 and M5 instead moved the problem to one
gated leaf (``u_rob.g_meta[23]``, 295 ps at FF), so it was not kept.

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - hold TNS, fast (ps)
   * - clock on M2 to M5, before repair
     - -33.6
     - -65.8
     - -3,566
   * - clock on M4 and M5, before repair
     - -12.8
     - -114.0
     - -3,518
   * - clock on M2 to M5, after repair and delay cells
     - +0.6
     - -65.8
     - -3,383

Scan shift simulation
---------------------

``make scan-sim-slice`` runs ``scripts/scan_shift_sim.tcl`` on the routed
netlist. The script traces each chain from ``scan_in[k]`` to
``scan_out[k]`` through buffers, delay cells and inverters, checks that the
four chains hold every scan flop, and then shifts a pseudo-random pattern
through all four at once in Icarus with the kit's cell models (run-time
copies renamed for LVT and SLVT) and the project's SRAM models. Each
``scan_out[k]`` must return the pattern after exactly the traced number of
flops, inverted when that number is odd, since every SDFH has only QN.

``make scan-sim-slice-cut`` cuts the first scan input in a copy of the
netlist and simulates the copy against the good chain lengths. On a netlist
written from the placed database the cut run failed as it should:

.. code-block:: text

   scan: chain 1 cycle 1774: scan_out 0, expected 1
   scan: 1030 bits checked, 123 wrong, 0 unknown
   scan: 4 chains simulated, patterns do not come back
   SCAN FAIL

The good netlist of the same database, and the one after global route with
the chains stitched by leaf and the delay cells in place, passed (1,763 and
1,764 flops a chain, 1,030 bits checked, none wrong or unknown). A run takes
about 3.5 minutes, most of it in compiling the cell models.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - cells
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - hold buffers
     - SLVT
   * - placement
     - 54 s
     - 27,291
     - +36.5
     - not repaired
     -
     - 19.0%
   * - clock tree and repair
     - 362 s
     - 29,602
     - +4.6
     - -35.6
     - 1,442, 2.1%
     - 20.5%
   * - global route and repair
     - 180 s
     - 29,653
     - +0.6
     - -65.8
     - 1,459, 2.2%
     - 20.4%

Cells exclude the macros, taps and fill, and hold buffers are the cells
that the repair named ``hold``, delay cells included. The clock tree row is
on the placement estimate read in a new session, the global route row on
the router's estimate. Utilization after the tree is 57%.

The clock tree after repair, on the placement estimate, counted from the
clock pin and midway between early and late:

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - max (ps)
     - mean (ps)
     - skew (ps)
     - SRAM pins (ps)
   * - slow
     - 172.1
     - 233.5
     - 202.7
     - 61.3
     - 158.0 to 175.8
   * - fast
     - 116.9
     - 165.9
     - 137.0
     - 49.0
     - 108.7 to 122.7

The mean of 203 ps at SS is 53 ps over the 150 ps that the specification gives each
tree, so the spine's tree must be built to about 200 ps to land within
30 ps of it. The insertion delay from the top's clock pin is then about
300 ps to the tap plus 234 ps to the latest flop, before the top's derate.

Detailed route
--------------

``detailed_route`` on M2 to M5 spent 7 minutes on pin access (433 unique
instance patterns) and then 41 minutes on 70% of its first pass, each tenth
slower than the one before, at 10 GB of memory. It was stopped there, after
50 minutes in all, with no routed database written:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 6567 violations.
       elapsed time = 00:06:56, memory = 8730.99 (MB).
       Completing 60% with 12855 violations.
       elapsed time = 00:24:18, memory = 10142.04 (MB).
       Completing 70% with 12855 violations.
       elapsed time = 00:41:24, memory = 10138.53 (MB).

The global route has no overflow, so the slow part is local. Where the
markers lie was not looked at. The places to look first are the east edge,
where about 950 pins stand one every four M4 tracks in front of the ROB
macros, and the channels beside the macro pins.

Not run or open
---------------

- Detailed routing did not finish, so the routed DRC count, antenna check,
  fill, extraction, routed WNS, TNS and hold at both corners, the GDS, the
  routed netlist and SPEF, the routed abstract and Liberty views, the scan
  simulation of the routed netlist and the full sign-off run are still to
  be done (``make slice-route slice-finish slice-gds slice-abstract
  slice-views scan-sim-slice scan-sim-slice-cut``, then ``signoff run``).
- Hold at the fast corner is open (-65.8 ps on the global-route estimate,
  TNS -3,383 ps), mostly input port registers on late clock branches. It
  needs the clock branches kept off M2 and M3, or a hold repair on the
  routed database.
- The platform has no GDS of the fakeram macros, so the GDS script leaves
  them as empty cells (checked on a DEF of the global-routed database: 151
  cells, no other empty cell).
- The shift mode was not timed on its own. Its hold paths were repaired in
  the functional session with ``scan_en`` free.
