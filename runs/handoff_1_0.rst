Hand-off views from a clean build
=================================

``make -j2 handoff HANDOFF_RUN=handoff_1_0`` ran once on a clean clone of
commit 29af433 (release 1.0 plus the stamp fix of 446fe6e and documents),
with an empty HOME, from 18:55 to 22:24 UTC: 12,530 s, exit status 0. It
built the slice to GDS with its abstract and three timing views, the top to
GDS and flat GDS, the routed tap report, and then the views folder:

.. code-block:: text

   route: 0 DRC markers after detailed routing
   spread                       10.7        8.6   limit 20
   verdict: PASS
   python3 scripts/handoff.py build/handoff handoff_1_0
   handoff: 22 files in build/handoff, commit 29af433bf6e0

The manifest lists the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF
at SS and FF, GDS and both SDC files; the top's netlist, SPEF at SS and FF,
both SDC files, GDS with the slices by reference and the flat GDS; and the
H-tree script, its wiring procedures, the tap report and the tap arrivals at
SS and FF. Each line names the make target that wrote the file, the run and
the commit.

Stamp fix
---------

In the release run the own checks' ``make`` began to build the top again,
because the top's content stamps had hashed the slice views before they
existed. After this build, ``make -n own-checks`` in the same tree planned
the scan, reset, tap and target checks and no stage of either level (189
lines, no synthesis, OpenROAD stage or GDS stream among them). The own
checks themselves were not run on this build.

Repeatability
-------------

The build did not repeat the release's top exactly. The tree stage's
database came out identical byte for byte (the placement and H-tree
databases differ in their bytes, which were not compared further), but the
repair stage after the tree mirrored
19,895 instances where the release's mirrored 19,896, and everything after
it differs a little:

.. list-table::
   :header-rows: 1

   * - figure (flow's own routed timing)
     - ``release_1_0``
     - ``handoff_1_0``
   * - global route setup / hold at FF (ps)
     - -7.7 / -8.6
     - -3.8 / -4.4
   * - router markers after pass 0, 1, 2
     - 16,495, 2,906, 2,300
     - 16,954, 2,899, 2,419
   * - router markers at the end
     - 0
     - 0
   * - routed setup at SS (ps)
     - -72.5 (TNS -987.4)
     - -55.3 (TNS -2,261.2)
   * - routed hold at FF (ps)
     - -72.4 (TNS -26,220.0)
     - -79.7 (TNS -27,822.0)
   * - spine flops from the clock pin at SS (ps)
     - 524.1 to 630.4
     - 523.4 to 631.1
   * - tap spread at SS / FF, routed extraction (ps)
     - 14.3 / 12.0
     - 10.7 / 8.6

The slice came out as in the release (routed setup -0.4 ps and hold -4.5
ps at FF in the flow's timing). The cause of the one mirrored cell was not
found. Sign-off was not run on this build, so the README's figures stay
those of the release.
