Slice ECO with the whole slice routed again
===========================================

The slice's ECO stage had been out of the build since run
``slice_eco_incremental``, where routing only the changed nets laid them
across the old wires and doubled the markers. The routed slice now comes
with two markers (run ``slice_closure``), so the router's repair passes no
longer rip up thousands of nets, and the stage was tried again on a copy of
the release's routed slice (run ``release_1_0``, identical to
``slice_closure``), at eight threads.

First try: the changed nets alone, with repair passes
-----------------------------------------------------

``flow/slice/eco.tcl`` was run with the router's repair passes enabled and
everything else as before: 336 changed nets with new guides, every other
net without guides and keeping its wires. The first pass stopped at 80%:

.. code-block:: text

   Completing 80% with 1551 violations.
   [ERROR DRT-1231] Pin u_rob.g_meta\[34\].stored\[4\]$_DFF_P_/SE does not have access point

The pin's net was not touched by the repair. With that net's wire removed
and its guides put back, the router got through its first pass (3,641
markers) and one repair pass (1,602), and then stopped again in the same
way at two more pins of untouched nets (``u_rob.g_meta[8].stored[7]/SI``
and ``u_rob.g_buffer[1].data[129]/SE``). A repair pass rips up the nets next
to a marker, and an untouched net has no access points computed, so each
pass can find another. That form was dropped.

Fix: every net routed again on its guides
-----------------------------------------

The stage now keeps the guides of every net, takes the incremental global
route's new guides for the changed nets, removes every wire and runs the
router to its end, as the route stage does. The repair is as before, with a
setup margin of 10 ps, because the stage's own extraction read -0.4 ps of
setup where sign-off read -8.7 ps on the same database.

.. code-block:: text

   eco, before slow: setup WNS -0.4 ps, TNS -0.4 ps, hold WNS 16.9 ps, TNS 0.0 ps
   eco, before fast: setup WNS 183.7 ps, TNS 0.0 ps, hold WNS -4.5 ps, TNS -12.4 ps
   [INFO RSZ-0038] Inserted 104 buffers in 56 nets.
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 88 hold buffers.
   eco: 354 nets changed by the repair
   eco: 2 DRC markers after detailed routing
   eco, after slow: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 21.4 ps, TNS 0.0 ps
   eco, after fast: setup WNS 184.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps

The router's passes went 7,998, then down to 2, the same course as the
route stage's (8,176, 897, 370, 12, 2). The stage took 33.6 minutes and
9.3 GB. The ECO's database is now the slice's final database
(``SLICE_FINAL_STAGE``, sign-off's ``final_stage``), and the abstract,
views, netlist and GDS come from it.

Results
-------

Sign-off ran on the ECO's database as ``signoff run signoff/hj_slice.toml
-D final_stage=eco`` (run ``slice_eco_reroute``).

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice (``release_1_0``)
     - after the ECO
   * - setup WNS at SS, func (ps)
     - -8.7 (TNS -57.8)
     - +7.7
   * - hold WNS at FF, func and shift (ps)
     - -4.5 (TNS -10.7)
     - +2.0
   * - pins over the 320 ps slew limit at SS
     - 1
     - 0
   * - router markers, sign-off routing shorts
     - 2, 2
     - 2, 2 (the same two M4 shorts at SRAM pins)
   * - clock slew at TT, worst (ps)
     - 165.7 on 1,979 pins
     - 163.6 on 1,974 pins
   * - port registers beyond 46.9 ps of the mean
     - 3 of 944, worst 48.0 ps
     - 3 of 944, worst 47.8 ps
   * - hold buffers, share of cell area
     - 7.84%
     - 7.95%
   * - SLVT share
     - 16.56%
     - 16.50%
   * - standard-cell area (um2)
     - 5,154
     - 5,168.4

In the full run, slack, electrical and DRC failed only on their pending
rows, which nothing matched any more. With those rows removed, a second run
of slack, electrical, DRC, clocks and routing (``--only``) passed the first
three and left clocks and routing open. Every other check that applies
passed in the full run, including equivalence, LVS, IR drop, gate-level simulation, mutants and
the record. Both runs were made in a second checkout that held the flow
changes of commit f5a4125, and for the second run its pending rows too.
Sign-off found no lock to compare there (``lock`` not applicable), and the
landing checks compare it. DRC covers the 48 of the die's 240 windows that
the deck draws. The slice's clock slew and port skew are unchanged, because the ECO does
not touch the tree.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 242 s
   OPEN  clocks       7 of 10 items passed, 542 s
   OPEN  routing      5 of 6 items passed, 580 s
   PASS  drc          3 of 3 items passed, 941 s

Flat timing
-----------

``make flat`` timed the release's routed top with the ECO'd slice's netlist
and SPEF in every instance (the top was not built again on the new views).
The worst paths are the top's own, as in the release, and the boundary
paths barely move:

.. list-table::
   :header-rows: 1

   * - flat figure
     - ``release_1_0``
     - ECO'd slice
   * - setup WNS at SS, func / shift (ps)
     - -78.2 / -10.0
     - -77.1 / -10.0
   * - hold WNS at FF, func / shift (ps)
     - -70.4 / -68.4
     - -70.9 / -68.4
   * - hold WNS at SS, func / shift (ps)
     - -65.5 / -66.0
     - -65.8 / -66.2
   * - boundary hold at FF, func (ps)
     - -9.8 on 24 paths
     - -9.9 on 23 paths
   * - insertion delay and skew at SS (ps)
     - 674.8 and 183.5
     - 674.8 and 183.3

What was not run
----------------

The top was not built again on the ECO'd slice's views, so the README's
top and flat figures stay those of the release. The flat sessions list the
worst twenty paths, all in the spine, so whether every path inside a slice
keeps its hold slack flat was not read from them.
