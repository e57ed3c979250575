Top built again with the platform's wire estimate after its tree
=================================================================

The top level was built again from synthesis on a new machine, whose build
folder was empty, with the same RTL and scripts as run ``top_route_spread``
except for the changes below. The slice was built again first, and gave
the same figures as run ``slice_route_rob_gap`` (flow setup +12.1 ps, hold
-17.3 ps, 2,342 router markers, and the same sign-off items). So that the
top could start while the slice routed, the top read a snapshot of the
slice: the abstract from its power-grid stage and the timing views from
its global-routed database. That abstract differs from the routed one only
in an M1 to M5 obstruction that starts 0.48 um further from the slice's
outer edge (x = 2.16 in place of 1.681 um), where the top has no wires.
Figures are at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV
and 30 ps of setup and 10 ps of hold uncertainty.

Cause
-----

The repair on the global route of run ``top_route_spread`` took 3 h 29 min.
A stack taken from this run's repair shows where the time goes, with no
incremental session of the script's own open::

   rsz::RepairHold::makeHoldDelay
   est::EstimateParasitics::updateParasitics
   grt::GlobalRouter::updateDirtyRoutes
   grt::FastRouteCore::run

The resizer routes each of its changes again as it makes it, so the time
grows with the number of changes. Most of those changes came from the
estimate. Placement and the repair after the tree estimated every signal
wire with M6's resistance, about a third of the platform's average, while
the global route put the spine's wires mostly on M2 to M5 (M6 carries 5.4%
of its tracks, M7 2.0%). The global route then found slew, capacitance and
setup misses that the placement estimate had hidden.

Fix
---

- The repair after the tree estimates signal wires with the platform's
  average resistance and capacitance, and repairs slew and capacitance
  there (``repair_design``) before setup and hold. It inserted 2,859
  buffers in 1,688 nets, which the global route had found before.
- The global route keeps the slice's derating on M2 (50%) and M3 (30%) but
  not its 10% on M4 to M7. Both were run from the same database after the
  tree (table below). With M4 to M7 derated, the router took six times as
  long and pushed long spine wires around, and setup before repair was
  -247.1 ps in place of -66.3 ps.
- The spine's tree is padded until its mean is within 10 ps of the slice
  tree's midpoint (was 30 ps), which added one pad of 16 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top_route_spread``
     - this run
   * - placed WNS, budget view (ps)
     - -1.7
     - -1.0 (TNS -4.2)
   * - spine tree from its tap, SS (ps)
     - 164.7 to 257.3, mean 207.5
     - 180.5 to 276.2, mean 223.8 (one pad)
   * - spine flops from the ``clk`` pin, SS (ps)
     - 447.4 to 540.4
     - 461.8 to 557.9
   * - after the tree, before repair, setup at SS (ps)
     - (M6 estimate)
     - -184.9 (TNS -66,887)
   * - after the tree and repair, setup at SS / hold at FF (ps)
     - +3.2 / -6.9
     - -96.8 (TNS -553) / -18.4 (TNS -83)
   * - hold buffers after the tree
     - 1,325 (1.34%)
     - 1,363 (1.21%)
   * - SLVT share after the tree
     - 19.6%
     - 18.8%
   * - global routing time
     - 37 min 27 s
     - 4 min 15 s
   * - global route, before repair, setup at SS (ps)
     - -217.3 (TNS -26,717)
     - -66.3 (TNS -2,040)
   * - global route, before repair, hold at FF (ps)
     - -64.1
     - -56.3 (TNS -7,748)
   * - repair on the global route
     - 3 h 29 min, 2,277 + 6 buffers, 325 resized, 1,266 hold buffers
     - 40 min, 24 + 2 buffers, 48 resized, 952 hold buffers
   * - global route, after repair, setup at SS (ps)
     - -367.3 (TNS -19,646)
     - -33.7 (TNS -198.6)
   * - global route, after repair, hold at FF (ps)
     - -26.9 (TNS -862)
     - -27.8 (TNS -804)

The two global routes from the same database after the tree:

.. list-table::
   :header-rows: 1

   * - derating
     - routing time
     - setup before repair (ps)
     - hold before repair, FF (ps)
   * - M2 50%, M3 30%, M4 to M7 10%
     - 25 min 10 s
     - -247.1 (TNS -2,605)
     - -59.3 (TNS -6,757)
   * - M2 50%, M3 30%
     - 4 min 15 s
     - -66.3 (TNS -2,040)
     - -56.3 (TNS -7,748)

Neither overflowed. Usage of the kept route: M2 14.6%, M3 30.6%, M4 16.4%,
M5 22.7%, M6 5.4%, M7 2.0%. The first trial was stopped after its global
route.

.. code-block:: text

   [INFO RSZ-0038] Inserted 2859 buffers in 1688 nets.
   clock tree slow: setup WNS -96.8 ps, TNS -552.9 ps, hold WNS 0.4 ps, TNS 0.0 ps
   clock tree fast: setup WNS 50.6 ps, TNS 0.0 ps, hold WNS -18.4 ps, TNS -83.2 ps
   [INFO GRT-0303] Global routing runtime = 00:04:15
   global route, before repair slow: setup WNS -66.3 ps, TNS -2040.1 ps, hold WNS -11.2 ps, TNS -57.9 ps
   global route, before repair fast: setup WNS -1.7 ps, TNS -1.7 ps, hold WNS -56.3 ps, TNS -7747.7 ps
   [INFO RSZ-0032] Inserted 952 hold buffers.
   global route slow: setup WNS -33.7 ps, TNS -198.6 ps, hold WNS 2.2 ps, TNS 0.0 ps
   global route fast: setup WNS 23.9 ps, TNS 0.0 ps, hold WNS -27.8 ps, TNS -804.1 ps

The worst setup paths start at the input ``m_axis_join_tready``, whose
wire crosses the east slice, and end at the gate of the output register
(-33.7 ps), which hangs high on the spine tree and so needs its enable
early, and at ``u_join_out.read_index`` (-28.3 ps). The joined-row outputs
follow (-18.6 ps). The worst hold paths are shift paths from one entry of
the join FIFO to the next, whose flops sit on the trees of two different
entry gates (-27.8 ps, FF).

Not done
--------

- The spine's ``scan_en`` net had no buffers. The functional constraints
  hold it constant, so ``repair_design`` passed its 9,415 loads by, and the
  global route's slew report gives about 475 ns on every SE pin. The
  repair after the tree now lifts the constant for ``repair_design``, as
  the slice's placement does. That fix was made after this run's global
  route, so the database that went on to detailed routing has the
  unbuffered net. A second repair from the same tree with the fix inserted
  3,347 buffers in 1,689 nets (488 more).
- The snapshot abstract and views mean that ``make`` builds the top again
  from its floorplan once it reads the routed slice's files.
