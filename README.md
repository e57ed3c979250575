# Sungazer-HJ

Sungazer-HJ is the row-ID gather stage of the hash join in a query accelerator.
It takes a 64-bit AXI4-Stream of build and probe records, keeps the build keys
in a four-way hash table spread over eight slices, and for every probe that
matches it reads the build row's 64-byte payload over two 256-bit AXI4 read
ports, sorted by DRAM page, and sends it out with the probe's row ID on one
544-bit stream in probe order. It runs at 1.067 GHz (the DDR5-8533 channel
rate divided by eight) in ASAP7: eight copies of one hardened slice
(`hj_slice`, seven SRAM macros each) around a spine (`hj_gather`), 56 macros
in all.

<img src="runs/top_closure.png" alt="routed top level" height="320">

The picture shows the routed top level of the closure pass: the eight
slice abstracts (grey), placed plain on the west and mirrored on the east,
the read data and joined rows crossing pairs 1 and 2 straight on M6 (red)
from the port buffers at the spine column's edge, and the spine column's
long wires on M7 (cyan).

## Status

This is the second pass, the closure work. It is not signed off: that takes
SIGNOFF PASS from the machine's `signoff` command at both levels. Every
miss stands in `signoff/pending` with its figure and cause, and the table
gives each target against what has been measured, with the run that gave
it (records in `runs/`).

The slice was rebuilt with its own level-by-level clock tree, a new grid
and the router let run to its end (run `slice_closure`), and has a
recorded full sign-off run: SIGNOFF FAIL with 21 checks passed, LVS, the
grid, equivalence, the RTL check and gate-level simulation among them. It
misses setup by 8.7 ps and hold by 4.5 ps at a few port and SRAM-address
endpoints, clock slew at TT (165.7 ps against 60), 2 router shorts at SRAM
pins, 1 DRC marker, one slew pin and three port registers' skew. The top
was rebuilt from the new spine RTL, placement, spine tree and mesh, and
routed to its end with 3 router markers (run `top_closure`). Sign-off's
routing, grid, IR, slack, clocks and electrical checks ran on it, not yet
DRC, LVS and the rest: it misses setup by 95.4 ps and hold by 69.8 ps,
port skew, slew (the slice scan outputs at 2.2 ns), 5 routing violations
and a VSS rail cut off at the die's bottom row. Flat on both routed levels,
insertion is 685.2 ps and skew 187.9 ps, because routing stretched the
spine tree that was balanced on placement estimates (DR-25).

| target (SS, 0.63 V, 100 C, 5% OCV; hold at FF) | limit | measured | run |
|---|---|---|---|
| throughput, one probe or joined row a cycle | at least 95% | 97.16%; 86.89% with the beats of different bursts interleaved (miss) | bench `+test=workload` |
| setup at 0.9375 ns | slack at least 0 | slice -8.7 ps at sign-off (10 of 15,054 endpoints); top -95.4 ps routed at sign-off (318 of 21,143), -42.9 ps at global route; flat -104.8 ps in `func` (TNS -12,874 ps), +64.2 ps in `shift` | `slice_closure`, `top_closure` |
| hold at the fast corner | slack at least 0 | slice -4.5 ps at sign-off (8 endpoints); top -69.8 ps routed at sign-off (581 endpoints, read-data input registers), -21.1 ps at SS; flat -106.5 ps in `func` and -102.9 ps in `shift`, -72.0 ps at SS | `slice_closure`, `top_closure` |
| H-tree tap arrival spread | at most 20 ps | 13.1 ps (SS) and 10.7 ps (FF) on the routed top's extraction, taps at 339.0 to 352.2 ps at SS | `top_closure` (`make htree-routed-taps`) |
| insertion delay, clock pin to any flop | at most 590 ps | 685.2 ps flat at SS on both routed levels (spine 565.3 to 685.2 ps, slice 497.3 to 600.9 ps); 567.7 ps estimated at the CTS stage | `top_closure`, `clock_trees` |
| skew across the hierarchy | at most 100 ps | 187.9 ps flat at SS; 72.4 ps estimated at the CTS stage; slice alone 88.2 ps routed | `top_closure`, `clock_trees`, `slice_closure` |
| hold buffers | at most 10% of cell area | slice 7.84%; top 1.06% | `slice_closure`, `top_closure` |
| SLVT cells | at most 25% of cells | slice 16.56%; top 17.79% | `slice_closure`, `top_closure` |
| static IR drop per rail, at SS | at most 3% (1.5% slice, 1.5% top) | slice 1.22% (VDD) and 1.19% (VSS) at sign-off; top 0.82% on VDD at sign-off, VSS not measured (its bottom-row rail is cut off) | `slice_closure`, `top_closure` |
| gather return, west pin to the farthest ROB write | at most 5 cycles | 3 cycles by construction, asserted in the spine and in the slice | bench |
| compare and select | the cycle after the registered bank read | asserted in the key table | bench |
| slice utilization at RTL freeze | 53% | 53.6% (cells, taps and macros over the core, at the floorplan, `make targets`; 53.1% on the first RTL) | `top_route_tree_wires`, `slice_place` |
| outline (die area) | slice 21,884 um2, top 253,688 um2 | slice 21,883.5 um2, top 253,687.0 um2 | `slice_closure` |
| plain channels | at most 12 um | 11.52 to 11.56 um | `top_route_tree_wires` |
| cells | about 190,000; slice 22,000, spine 14,000 | slice 25,703 at synthesis (SORT_BATCH 4); spine 33,447 at synthesis | `slice_synthesis`, `join_out_synthesis` |

The RTL is frozen at commit 4fc0a89. A later RTL change needs a reason
from a report, a review finding or a failing test, and the bench's coverage
is part of the landing checks from then on. Four sets of changes have followed.

The AHB-Lite slave's flag for a transfer taken while its reset synchronizer
releases no longer holds itself in reset, because the gate-level runs from a
random start state showed that a flag that powered up set kept
`ahb_hreadyout` low through the reset and left a pending transfer behind it
(run `gatesim_power_up`). And the slice's assertions now wait until the
reset has been high for four cycles (`hj_reset_seen`, simulation only),
because the top's gate-level runs simulate the slices from their RTL from a
random start state, where the three-stage reset pipeline can pulse briefly
before the real reset; every one of those runs failed at time 0 on a slice
assertion. The synthesized slice netlist is byte for byte the same.

The third set of changes is in the spine only. The join merger's output
register has a skid entry behind it and its FIFO a registered one-hot
select, because the routed top missed setup by 154.2 ps from
`m_axis_join_tready` into the output register's clock gate and by 109.9 ps
from the FIFO's read index into the output register (run
`top_route_tree_wires`); `m_axis_join_tready` now reaches the gate and four
flags, and capacity and latency are unchanged (run `join_out_synthesis`).
The read port no longer writes a request entry's tail on a take, which the
credit loop never allows with the tail full, since a surviving mutant
showed that this logic served no function. And the spine asserts its part
of the gather return (simulation only). Interleaved beats were measured
before any change, and no change of the grant rule or the write buffer
brought their throughput to 95% (run `bench_interleaved`), so the slice's
RTL is unchanged.

The fourth change is also in the join merger. Its output register has
sixteen clock gates of up to 35 flops in place of one, because the single
gate of 545 flops stood 190 ps ahead of the other flops on the spine tree,
and the routed top still missed setup by 103.8 ps from `m_axis_join_tready`
into that gate's enable (run `top_closure`). The gates stand with the leaf
buffers and see the clock near the mean. The bench, mutants and coverage
give the same figures as before.

The outline that 53% slice utilization gave is the slice's 115.128 x
190.080 um die (21,883.5 um2) with a 110.808 x 185.760 um core (20,583.7
um2), and the top's 295.002 x 859.950 um die, whose core is the die
(253,687.0 um2).

What is open, besides the sign-off itself:
- The clock trees of both levels are balanced on placement estimates;
  routing put the spine tree about 85 ps later, so insertion (685.2 ps)
  and skew (187.9 ps) miss (DR-25). The spine tree's nets need routed
  balancing or upper layers, and the output register's clock gate, 190 ps
  early on the tree, needs splitting into leaf-level gates (RTL).
- Top hold at the read-data input registers (-69.8 ps at FF), setup into
  the read port's address adder (-95.4 ps), slew at the slice scan outputs,
  and port skew; the top's DRC, LVS, equivalence and gate-level runs have
  not been run on the rebuilt top.
- Two M5 minimum-area markers at the tops of H-tree risers, and the clk and
  scan_in[6] pin overlap that the floorplan now avoids but the routed top
  predates.
- The slice's second tree form, which meets clock slew at TT at the tree
  stage, puts about 500 ps on the root's wire to the north trunk at global
  route (`slice_closure`); the first form in the build misses clock slew.
- The VSS rail of the die's bottom row is cut off from the top's grid.
  Leaving out the die's edge rows fixed it, but the legalizer's region
  check then failed band cells in five placement runs, so the rows are back
  (`power_grid`, `top_band_legalizer`).
- Review findings DR-25 to DR-29: both trees are balanced on unrouted
  wires, the boundary hold margin once routing moves the spine clock, and
  the banks' early clock (19 to 20 ps, not 30).
- The ECO stage is still out of the build at both levels.
- The interleaved-beat throughput (86.89%): the output waits for the
  oldest row while the memory model still holds its second beat, up to 208
  cycles; no change of the grant rule, the write buffer, burst caps or
  pacing reached 95% (`bench_interleaved`).
- The spine is 2.4 times its estimate (review finding DR-21).

Known weaknesses, besides the misses above:
- Three mutants of the top survive, each with its reason in
  `runs/bench_mutants.rst`; one of them (a counter's low half read a cycle
  early) shows a read that would come back about 65,535 too high if it met
  the low half's wrap, which no port test reaches.
- The slice's tree leaves large piles of leaf buffers in the ROB gap,
  where the 64 slot gates stand together (`slice_route_markers`).

## Building and testing

Everything builds from this checkout and the machine's installed tools:
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Rumur for
the protocol models (Debian package `rumur`, which `make model` needs and CI does not), and the machine's `signoff` command, which is the
project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`): sign-off's lock, design, bench, mutants and coverage at both levels, the slice through global placement, early sign-off of both levels, the floorplan check and the reset simulation |
| `make all` | both levels to GDS: the slice with its abstract and timing views, the top, and the flat GDS with the slice merged in |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` on the slice and the top, and the project's own checks (hours; `make -k signoff` runs every part) |
| `make bench` | the top-level testbench on Verilator, all twelve runs |
| `make power-activity` | the workload run in a trace build of its own, with a VCD of the design over 2,000 cycles of its first throughput window |
| `make power` | power of the slice and of the flat top at TT and SS from the routed netlists, SPEF and that activity, in `build/power` (`POWER_BUILD=DIR` reads another build's results; run `power`) |
| `make model` | the Murphi protocol models (outside CI, about 16 minutes) |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-finish`, `slice-gds` | the slice stage by stage, each from the database of the one before |
| `make slice-abstract slice-views` | the slice's LEF abstract and its Liberty views at the slow, typical and fast corners, each written in a session of its own |
| `make top-place`, `top-htree` | the top through placement, and the scripted H-tree with its tap report |
| `make reset-sim` | the four-state reset simulation of both levels |
| `make htree-routed-taps` | the H-tree's tap report on the routed top's own extraction, at SS and FF |
| `make handoff` | every hand-off view of both levels and the H-tree in `build/handoff`, with `MANIFEST.tsv` naming each file's source, stage, run and commit |

## Own checks

`signoff` does not measure every target of the specification, so scripts
of our own cover the rest. `make targets` runs them on the current build
and prints a table against `signoff/pending`. It fails when a missed target
has no row there, or when a row stands for a target that now passes. `make
targets-test` runs each one on a damaged copy of its input (cases in
`tests/cases/`) and requires the failure.

| script | measures | on |
|---|---|---|
| `scripts/scan_shift_sim.tcl` | a pattern shifted through every scan chain, in Icarus with the kit's cell models (`make scan-sim-slice`, `scan-sim-top`, and the `-cut` targets that must fail) | the routed netlist of each level, the top with the slice netlist in every slice instance |
| `scripts/reset_sim.sh` | that no control output is unknown after reset, in a four-state Icarus simulation | the RTL of both levels |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pins, orientation, channels, scan chains and routing layers | a database of either level |
| `scripts/flat_timing.tcl` | setup and hold WNS, TNS and worst paths, the paths that cross a slice pin, and the clock arrival at every register, in one sta session per mode and corner (`make flat`) | the routed netlists of both levels, with the top's SPEF and the slice's SPEF read into each of the eight instances |
| `scripts/targets/flat.tcl` | insertion delay and skew (late arrival at SS in the functional mode, SRAM clock pins apart) and the flat setup and hold slack | the summaries of `make flat` |
| `scripts/targets/taps.tcl` | spread of the nine H-tree tap arrivals at SS and FF | the tap report of `make htree-routed-taps` in `make signoff`, else that of `make top-htree` |
| `scripts/targets/cells.tcl` | hold-buffer share of the standard-cell area, and SLVT share of the standard cells (taps and fill not counted) | each level's routed netlist, or its newest database |
| `scripts/targets/floorplan.tcl` | slice utilization and the widest channel of the top | the floorplan check on the slice floorplan and on the newest top database |
| `scripts/targets/summary.tcl` | each missed target against its row in `signoff/pending` | the results in `build/targets` |

Before routing, `make flat-development-inputs` writes netlists and
placement-estimate SPEF from the newest databases, and `make flat
FLAT_INPUTS=development` times them (`FLAT_NO_SPEF=1` times without
parasitics). A target that misses its limit there fails, but one within it
counts as not measured.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review of the architecture, with the test or run covering each finding
- `doc/protocol_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs
