Runs
====

One row for each run that decided something, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, hold at the fast corner. An empty cell means that the stage did not give
that figure. The record of each run is the ``.rst`` of the same name. Cell
area counts standard cells and taps, without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``slice_synthesis``
     - slice
     - synthesis at SORT_BATCH 4, 8 and 16
     -
     -
     -
     -
     -
     -
   * - ``slice_place``
     - slice
     - detailed placement
     - +36.5
     - 0
     -
     -
     -
     - 4,669
   * - ``slice_route``
     - slice
     - global route (detailed route stopped)
     - +0.6
     - 0
     - -65.8
     - 0
     -
     -
   * - ``slice_route_diagnosis``
     - slice
     - detailed route, first iterations
     -
     -
     -
     -
     -
     -
   * - ``top_floorplan``
     - top
     - floorplan, four band trials
     -
     -
     -
     -
     -
     -
   * - first top placement
     - top
     - detailed placement (its figures are in ``top_place_floorplan_fixes``)
     - -1312.5
     - -433,215
     -
     -
     -
     -
   * - ``top_place_floorplan_fixes``
     - top
     - detailed placement
     - -23.3
     - -308
     -
     -
     -
     -
   * - ``top_place_release_pairs``
     - top
     - detailed placement
     - +0.6
     - 0
     -
     -
     -
     -
   * - ``top_place_budget_view``
     - top
     - detailed placement (slice view / budget view)
     - +3.2 / -0.6
     - 0 / -2
     -
     -
     -
     -
   * - ``top_htree``
     - top
     - H-tree on the placed top
     -
     -
     -
     -
     -
     -
   * - ``top_place``
     - top
     - detailed placement against the slice budget view (final)
     - -0.6
     - -2
     -
     -
     -
     -
   * - ``bench_mutants``
     - both
     - mutants and coverage of the bench
     -
     -
     -
     -
     -
     -
   * - ``slice_route_spread`` (full route)
     - slice
     - global route at density 0.45; detailed route stopped in its fourth pass
     - +22.5
     - 0
     - -25.9
     - 0
     - 2,551
     -
   * - ``slice_route_spread`` (capped route)
     - slice
     - detailed route, first repair pass; GDS and sign-off
     - +59.6
     - 0
     - -8.6
     - 0
     - 3,285
     - 4,983
   * - ``top_route``
     - top
     - global route after the spine's clock tree (detailed route stopped before routing)
     - -60.0
     - -1,757
     - -28.1
     - 0
     -
     - about 7,990
   * - ``gatesim_power_up``
     - both
     - gate-level bench runs of the slice from random start states
     -
     -
     -
     -
     -
     -
   * - ``slice_eco``
     - slice
     - ECO on the routed slice, stopped in its detailed route
     - +59.6
     - 0
     - -17.5 (flow, before the repair)
     -
     -
     -
   * - ``slice_ir``
     - slice
     - IR drop read from the sign-off run of the routed slice
     -
     -
     -
     -
     -
     -
   * - ``slice_route_rob_gap``
     - slice
     - detailed route, first repair pass; views, GDS and sign-off
     - +12.1
     - 0
     - -17.3
     - 0
     - 2,342
     - 5,058
   * - ``top_route`` (second start)
     - top
     - detailed route, stopped in its first repair pass
     - -60.0 (global route)
     - -1,757
     - -28.1
     - 0
     - 36,270 after the first pass
     -
   * - ``slice_eco`` (``slice_eco_incremental``)
     - slice
     - ECO on the routed slice, 226 nets routed again in one router pass
     - +11.8
     - 0
     - +3.1
     -
     - 5,000
     -
   * - ``top_route_spread``
     - top
     - rebuilt from synthesis at density 0.50; clock trees, global route and its repair (3 h 29 min)
     - +3.2 after the tree, -367.3 at global route after repair
     - 0 / -19,646
     - -6.9 after the tree, -26.9 at global route
     - 0
     -
     - 7,222 after the tree
   * - ``top_route_estimate``
     - top
     - rebuilt on a new machine; platform wire estimate and slew repair after the tree, M4 to M7 not derated; global route, first detailed-route pass, GDS and sign-off
     - -33.7 at global route, -174.3 routed (H-tree unextracted)
     - -198.6 / -8,006
     - -27.8 / -28.1
     - 0
     - 19,491 router markers
     - about 8,540
   * - ``slice_ir_trials``
     - slice
     - IR check with joins every 10.8 um, on the routed slice and on a slice built again with 0.312 um straps
     - +5.3 (second trial, flow)
     - 0
     - -6.9 (second trial, flow)
     - 0
     - 3,138 router markers (second trial)
     -
   * - ``top_route_tree_wires``
     - top
     - rebuilt from the floorplan with the routed slice's views, H-tree wires drawn to the pins, joins every 10.08 um; first detailed-route pass, GDS, flat timing and a recorded sign-off run
     - -25.3 at global route, -200.5 routed, -459.5 flat
     - -69.9 / -14,486 / -37,647 flat
     - -29.5 / -40.7 routed / -69.0 flat
     - 0
     - 19,387 router markers
     - 8,469 (standard cells, routed netlist)
   * - ``top_port_nets``
     - top
     - placement with the design-wide slew limit and the port buffers held at the column's edge, plain global route
     - -0.7 placed
     -
     -
     - 0
     -
     -
   * - ``htree_risers``
     - top
     - H-tree with one riser per driver pin, on the placed top of ``top_route_tree_wires``
     -
     -
     -
     -
     -
     -
   * - ``rtl_check_state_machine``
     - top
     - synthesis without state-machine recoding
     -
     -
     -
     -
     -
     -
   * - ``bench_interleaved``
     - top
     - workload run with a monitor in a copy of the bench, seeds 1 to 8, and RTL trials
     -
     -
     -
     -
     -
     -
   * - ``join_out_synthesis``
     - top
     - spine synthesis before and after the join merger's skid entry, ideal clock
     -
     -
     -
     -
     -
     -
   * - ``power_grid``
     - both
     - top floorplan and grid; drop checks on the routed databases with the new grids built in, not routed again
     -
     -
     -
     -
     -
     -
   * - ``slice_route_markers``
     - slice
     - global route with the spacing rule off the gated clock nets; detailed route to its end (four repair passes), GDS, and the routing, DRC and LVS checks
     - +2.9
     - 0
     - -11.7
     - 0
     - 0 router markers
     - 5,053
   * - ``clock_trees``
     - both
     - clock trees of both levels built level by level, with repair; flat timing of the two CTS databases on placement estimates
     - +30.6 slice, -156.0 top, -27.1 flat
     - 0 / -507.3 / -27.6 flat
     - -16.6 slice / +2.6 top / -18.5 flat
     -
     -
     - 4,970 slice, 7,626 top
   * - ``slice_closure``
     - slice
     - rebuilt with the first form of the level-by-level tree, the new grid and the router run to its end; GDS, views, abstract and a recorded full sign-off run
     - -8.7 (sign-off)
     - -57.8
     - -4.5 (sign-off)
     - 0
     - 2 router markers, 1 DRC marker
     - 5,153.7
   * - ``top_band_legalizer``
     - top
     - placement with the die's edge rows left out, four variants of the band's box; stopped at the placement check each time
     -
     -
     -
     -
     -
     -
   * - ``top_closure``
     - top
     - rebuilt from the new spine RTL with the slice of ``slice_closure``, new placement, H-tree risers, spine tree and mesh; detailed route to its end, flat timing, flat GDS, sign-off of routing, grid, IR, slack, clocks and electrical
     - -42.9 at global route, -95.4 routed at sign-off, -104.8 flat
     - -12,874 flat
     - -6.7 at global route, -69.8 routed at sign-off, -106.5 flat
     - 0
     - 3 router markers, 5 routing violations
     - 7,947 (standard cells, routed netlist)
   * - ``boundary_hold``
     - both
     - flat timing of hold across the slice pins per instance: the routed design, the databases before repair, and the slice without its hold buffers
     -
     -
     - -42.1 at FF routed (61 slice-to-spine paths), +12.1 before repair
     -
     -
     -
   * - ``top_grt_trial``
     - top
     - global route with the output register's 16 gates, end-row port buffers, tie cells per load and clock nets on M4 to M7 (a hold margin of 30 ps stopped at the clock tree stage)
     - -6.8 at global route
     - -11.7 at global route
     - -6.5 at global route
     - 0
     -
     -
   * - ``power``
     - both
     - power at TT and SS of the routed slice of ``slice_closure`` and the flat routed top of ``top_closure``, with the workload's activity: slice 33.17 and 31.82 mW, top 319.44 and 300.09 mW (431.26 and 411.91 mW with every SRAM at 5 mW)
     -
     -
     -
     -
     -
     -
   * - ``release_1_0``
     - both
     - release 1.0 from a clean clone of fbd2efb: both levels routed to GDS with no router marker at the top, sign-off of both (slice OPEN, top FAIL on its stale record only), own checks on the first build
     - slice -8.7, top -72.5, flat -78.2
     - slice -57.8, top -963.0
     - slice -4.5, top -42.8, flat -70.4
     - 0
     - slice 1, top 2 (the slice's own marker)
     - slice 5,154, top 8,023
   * - ``clock_routed_estimate``
     - top
     - spine clock arrivals of the release build on the tree stage's estimate, a global route and the routed extraction: 476.4 to 536.0, 483.7 to 566.2 and 524.1 to 630.4 ps at SS; the H-tree 20 to 32 ps later routed from coupling on M6 and M7
     -
     -
     -
     -
     -
     -
   * - ``handoff_1_0``
     - both
     - ``make handoff`` from a clean clone of 29af433 with an empty HOME: all 22 views and the manifest in 3 h 29 min; the own checks' dry run plans no stage; the top differs a little from the release's from the repair after the tree onward
     - top -55.3 (flow)
     - top -2,261.2 (flow)
     - top -79.7 at FF (flow)
     - 0
     - top 0 router markers
     -
   * - ``slice_eco_reroute``
     - slice
     - ECO on the release's routed slice: repair, then every net routed again on its guides; sign-off on its database (routing and clocks open)
     - +7.7
     - 0
     - +2.0
     - 0
     - 2 router markers, DRC clean in the 48 windows drawn
     - 5,168
   * - ``top_eco_trial``
     - top
     - ECO on the release's routed top: slew, setup and hold repair, every net but the H-tree's routed again (0 markers); setup broke from a hold buffer on a read-data port net, so the stage stays out of the default build
     - -279.4 (flow)
     - -22,177.3 (flow)
     - -70.9 at FF (flow, TNS -3,556.8)
     - 0
     - 0 router markers
     -
   * - ``slice_clock_slew``
     - slice
     - seven clock trees and four global-route settings on the placed slice, to the timing before repair; none met slew, global-route timing and latency together, so the build is unchanged
     - -526.8 second form; -56.1 best tree
     - -168,435.4; -451.4
     - -499.7; -109.2 at SS
     - 0 after 45 and 12 extra iterations
     -
     -
   * - ``htree_min_area``
     - top
     - H-tree built with the old and the new wire script on the release's placed top, with the tap report (taps unchanged); no route
     -
     -
     -
     -
     - 2 tree shapes under M5 minimum area before, 0 after (placed tree, measured outside the flow)
     -
   * - ``top_edge_rail``
     - top
     - floorplan, grid and placement with the core one row in from the die's bottom and top edges; check_power_grid passes on VSS and VDD, placement complete with no DPL message
     - -1.4 (placement)
     - -9.8 (placement)
     -
     -
     -
     - 7,286
   * - ``top_rebuild_2``
     - top
     - rebuilt from the floorplan on the ECO'd slice's views with the calibrated clock estimate, H-tree keep-outs and split output gates; route to its end, flat timing, sign-off of slack, clocks, electrical, routing, grid, IR and LVS
     - -47.5 (sign-off); flat -54.8
     - -1,324 (sign-off); flat -2,214.6
     - -36.0 at FF (sign-off); flat -55.1
     - 0
     - 0 router markers
     -
   * - ``top_rebuild_3``
     - top
     - rebuilt at c34d570 with the core one row in from the die's edges; route to its end on a second attempt, sign-off's grid, LVS and IR checks on the routed top (all items pass, VSS measured at 0.84%)
     - -66.6 (flow, routed)
     - -4,653.0 (flow, routed)
     - -39.7 at FF (flow, routed)
     - 0
     - 0 router markers (first attempt stopped at 3,160)
     -
   * - ``slice_sram_pin_shorts``
     - slice
     - route and ECO again on the unchanged global route, with the M5 track over each SRAM pin column blocked (7 tracks); sign-off of routing, slack, electrical, DRC, equivalence and LVS on the ECO's database (routing fails only on its stale pending row)
     - +5.5
     - 0
     - +1.0
     - 0
     - 0 router markers at route and ECO (2 and 2 before), DRC clean in the 48 windows drawn
     - 5,168
   * - ``slice_clock_skew``
     - slice
     - clock tree with spread gates cloned by location, four mains and balancing at the tree stage and after global route; detailed route, ECO, views and sign-off of clocks, slack, electrical and routing (slew 62.5 ps on 9 pins, port skew passes, flops 143.2 to 211.4 ps from the pin)
     - +27.8
     - 0
     - +0.9
     - 0
     - 1 router marker (M4 short at a merge buffer pin)
     - 5,299
   * - ``top_rebuild_4``
     - top
     - spine tree with cloned 545-flop gates, spaced upper nets, a 10 ps spine tap lead and wires bounded at 120 um, from the placed top of ``top_rebuild_3``; route to its end, sign-off of slack, electrical, clocks, routing, equivalence and structure, flat timing in ``func`` (insertion 577.8 ps, skew 103.4 ps)
     - -51.5 (sign-off); flat -51.5
     - -1,974 (sign-off); flat -1,966.0
     - -20.1 at FF (sign-off); flat -16.2
     - 0
     - 0 router markers; sign-off routing 1 M3 corner spacing marker
     -
   * - ``slice_v1_corner``
     - slice
     - V1 corner guards at the clock gates and a slowed clock leaf back to SLVT; route, ECO, views and a whole sign-off run (SIGNOFF PASS)
     - +25.3
     - 0
     - +0.3
     - 0
     - 0 router markers; DRC passes in the 48 windows drawn
     - 5,300
   * - ``top_rebuild_5``
     - top
     - from synthesis on the signed-off slice, with the read ports' base copies, keep-outs at the held tree's via stacks and a read port hold margin at global route; route to its end, sign-off of slack, electrical, clocks, routing, equivalence, structure and levels, flat timing in both modes (insertion 576.9 ps, skew 68.2 ps)
     - -53.5 (sign-off); flat -53.5
     - -1,035 (sign-off); flat -1,037.0
     - -15.9 at FF (sign-off); flat -1.5
     - 0
     - 0 router markers; sign-off routing passes; DRC passes in the 516 windows drawn
     -
   * - ``top_rebuild_6``
     - top
     - from synthesis with both read port base copies, ties in the band beside the constant outputs' port buffers, cloned output register gates and wider margins at global route; route to its end, sign-off of slack, electrical, clocks, routing, equivalence and structure, flat timing in both modes (insertion 572.3 ps, skew 83.7 ps)
     - -103.3 (sign-off); flat -103.3
     - -2,117 (sign-off); flat -2,111.5
     - -3.2 at FF (sign-off); flat -3.2
     - 0
     - 0 router markers; sign-off routing passes
     -
   * - ``top_rebuild_7``
     - top
     - both levels from a clean build folder, the order queue's two-step read, route, ECO and threshold swap to the final database; sign-off of slack, electrical, routing, equivalence, structure, levels, clocks, grid, IR, LVS and gate-level simulation, flat timing in both modes (insertion 568.6 ps, skew 57.8 ps)
     - -30.0 (sign-off, one output); flat -24.5
     - -30.0 (sign-off); flat -24.5
     - +1.4 (sign-off); flat +0.3
     - 0
     - 0 router markers after the route and after the ECO; sign-off routing passes
     - 183,882 (design area with macros)
   * - ``interface_faults``
     - both, bench
     - RTL of commit 40f34dc: four interface faults mended, each with a bench test that fails before and passes after, and a reset synchronizer beside each group of handshake outputs; bench 12 of 12
     -
     -
     -
     -
     -
     -
   * - ``core_reset_window``
     - top, bench
     - 1,224 core resets around an AHB write; OKAY with effect below 3.00 ``hclk`` from the address phase to the rise, ERROR without it beyond 8.01, none inconsistent
     -
     -
     -
     -
     -
     -
   * - ``top_rebuild_8``
     - both
     - both levels from a clean build folder on commit 40f34dc; slice whole sign-off (SIGNOFF PASS, 28 checks); top route and threshold swap without the ECO stage; top sign-off in groups, flat timing in both modes (insertion 562.4 ps, skew 61.9 ps), own checks
     - slice +43.3; top -42.8 (sign-off, 104 endpoints); flat -42.8
     - top -1,936 (sign-off); flat -1,952.9
     - slice +1.9, top +1.5 (sign-off); flat +1.5
     - 0
     - 0 router markers at both levels; slice DRC clean in 48 windows; top DRC not run
     - slice 5,298; top 8,578 (spine cells)
   * - ``top_rebuild_9``
     - top
     - top from synthesis on commit 2429840 with the flow of commit 061ffcf (release gates in regions, channels closed at global route, smaller gate leaves); route, ECO stage and threshold swap; top sign-off in groups, flat timing in both modes (insertion 570.9 ps, skew 70.1 ps), own checks
     - top +0.5 (sign-off), -73.1 before the ECO; flat -13.7
     - top 0 (sign-off); flat -31.1
     - top +4.3 (sign-off); flat +1.5
     - 0
     - 0 router markers after the route and after the ECO; top DRC not run
     - top 8,652.7 (spine cells)
   * - ``top_rebuild_10``
     - top
     - top from the floorplan with the netlist of run ``top_rebuild_9`` and the flow of commit ec51f88 (each tie cell in its load's group, the channel areas reaching 2 um into the slices); route, ECO stage and threshold swap; top sign-off in groups, flat timing (insertion 574.1 ps, skew 66.2 ps), reset simulation, targets
     - top -43.2 (sign-off), -69.5 before the ECO; flat -43.2
     - top -2,509 (sign-off); flat -2,509.4
     - top +4.5 (sign-off); flat +1.9
     - 0
     - 0 router markers after the route and after the ECO; top DRC not run
     - top 8,587.4 (spine standard cells)
