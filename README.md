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

<img src="runs/top_route_tree_wires.png" alt="routed top level" height="320">

The picture shows the top level after its first detailed-route pass: the
eight slice abstracts (grey), placed plain on the west and mirrored on the
east, crossed by the M6 supply straps every 5.04 um and by the read data
and joined rows on M6 (red), the long spine wires and supply straps on M7
(cyan), and the spine column's lower layers in the middle.

## Status

This is the first full pass. It is not signed off: that takes SIGNOFF PASS
from the machine's `signoff` command at both levels. Both levels are routed
to GDS and have had full, recorded sign-off runs (`runs/signoff.csv`), and
flat timing runs on both levels' extracted parasitics. Every miss stands in
`signoff/pending` with its figure and cause. The slice fails on the
router's markers and the shorts and DRC markers they leave, IR drop, 8 slew
pins, a hold miss of 17.3 ps at two endpoints and port registers up to 51.4
ps from the mean. The top (run `top_route_tree_wires`) is routed after the
detailed router's first pass and fails on its 19,387 markers and the shorts
they leave, setup and hold, port skew, slew, IR drop and a VSS rail that is
cut off at the die's bottom and top rows. Flat, the latest flop is 714.0 ps
from the clock pin and the skew is 157.7 ps, both over their limits. The
table gives the specification's targets against what has been measured,
with the run that gave each figure (records in `runs/`).

| target (SS, 0.63 V, 100 C, 5% OCV; hold at FF) | limit | measured | run |
|---|---|---|---|
| throughput, one probe or joined row a cycle | at least 95% | 97.16% (86.89% with the beats of different bursts interleaved) | bench `+test=workload` |
| setup at 0.9375 ns | slack at least 0 | slice +1.1 ps at sign-off (+12.1 ps in the flow); top -25.3 ps after repair on its global route, -200.5 ps routed at sign-off (333 of 21,137 endpoints); flat -459.5 ps (TNS -37,647 ps) on both levels' extracted parasitics | `slice_route_rob_gap`, `top_route_tree_wires` |
| hold at the fast corner | slack at least 0 | slice -17.3 ps at sign-off (2 of 15,054 endpoints), +3.1 ps after the ECO stage, which is not in the build; top -29.5 ps on its global route, -40.7 ps routed at sign-off (202 of 21,143 endpoints); flat -69.0 ps in `func` (TNS -9,531 ps) and -65.5 ps in `shift` | `slice_route_rob_gap`, `slice_eco`, `top_route_tree_wires` |
| H-tree tap arrival spread | at most 20 ps | 1.1 ps (SS) and 1.3 ps (FF) on the tree script's own extraction; 10.0 ps (SS) and 10.2 ps (FF) on the routed top's extraction, taps at 327.0 to 337.0 ps | `top_route_tree_wires` |
| insertion delay, clock pin to any flop | at most 590 ps | 714.0 ps flat at SS: spine flops 578.1 to 714.0 ps, slice flops 556.3 to 645.5 ps, SRAMs 537.4 to 591.8 ps | `top_route_tree_wires` |
| skew across the hierarchy | at most 100 ps | 157.7 ps flat at SS (152.0 ps in `shift`); slice alone 75.4 ps routed | `top_route_tree_wires`, `slice_route_rob_gap` |
| hold buffers | at most 10% of cell area | slice 3.07%; top 3.07% routed | `slice_route_rob_gap`, `top_route_tree_wires` |
| SLVT cells | at most 25% of cells | slice 19.9%; top 17.8% routed | `slice_route_rob_gap`, `top_route_tree_wires` |
| static IR drop per rail | at most 3% (1.5% slice, 1.5% top) | routed: slice 1.71% (VDD) and 1.75% (VSS), worst at a clock buffer at a row end; top 8.40% on VDD at every slice, VSS cut off at the bottom row. With the new grids built into those databases (estimate, not routed again): slice 0.99% and 0.97%, top 1.14% and 1.29% | `top_route_tree_wires`, `power_grid` |
| gather return, west pin to the farthest ROB write | at most 5 cycles | 3 cycles by construction, asserted in the slice | bench |
| compare and select | the cycle after the registered bank read | asserted in the key table | bench |
| slice utilization at RTL freeze | 53% | 53.6% (cells, taps and macros over the core, at the floorplan, `make targets`; 53.1% on the first RTL) | `top_route_tree_wires`, `slice_place` |
| plain channels | at most 12 um | 11.52 to 11.56 um | `top_route_tree_wires` |
| cells | about 190,000; slice 22,000, spine 14,000 | slice 25,703 at synthesis (SORT_BATCH 4), about 30,400 routed; spine 33,910 at synthesis; about 283,000 placed in all | `slice_synthesis`, `slice_route_rob_gap`, `top_route` |

The RTL is frozen at commit 4fc0a89. A later RTL change needs a reason
from a report, a review finding or a failing test, and the bench's coverage
is part of the landing checks from then on. Three sets of changes have followed.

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

The outline that 53% slice utilization gave is the slice's 115.128 x
190.080 um die (21,883.5 um2) with a 110.808 x 185.760 um core (20,583.7
um2), and the top's 295.002 x 859.950 um die, whose core is the die
(253,687.0 um2).

What is open, besides the sign-off itself:
- The slice's detailed route leaves 2,342 router markers after its first
  repair pass, where the router is stopped. Spreading the cells between the
  ROB macros took them from 3,285 (`slice_route_rob_gap`). Of the rest,
  1,244 stand in the slice's waist east of the merge buffer, peaking around
  the M5 supply pair at x = 69.6 um, where the cells fill up to 53% of each
  10 um square; that is where they are, not yet why. The markers give the
  119 shorts that LVS finds.
- The slice's ECO stage now keeps the routed wires and routes only the 226
  nets that its repair changes, and it clears the hold miss (+3.1 ps at
  FF), but its router pass doubles the markers (5,000, with 479 M5 shorts
  against old wires), so it stays out of the build (`slice_eco`).
- IR drop: the slice's M5 pairs now cover the row ends at the ROB macros,
  the slice's supply pins are the patches under the top's joins, and the
  top's mesh is denser (M7, M8, spine M5) with every bump over two M9
  straps of its net. Built into the routed databases, the drop is 0.99% and
  0.97% in the slice and 1.14% and 1.29% at the top, against 1.5% each;
  both levels still have to be routed with the new grids (`power_grid`).
- The top's detailed route runs its first pass only (34 minutes, 19,387
  markers, most on M2 and M3 in the middle of the register band), which
  leaves 2,122 shorts at sign-off's routing check and 1,310 at LVS
  (`top_route_tree_wires`).
- The top's worst setup path ends on a net into slice 6 that a BUFx24
  drives over 342 um of M3 (1,557 ps of slew at the pin); the global route
  had it on M3 too, and why its estimate showed nothing is not found. The
  next ones start at `m_axis_join_tready`, whose gate enable sits early on
  the spine tree, and at the output register's read index.
- The spine's own tree takes 207 to 335 ps from its tap against a budget of
  150 ps, so the latest spine flop is 714.0 ps from the clock pin flat
  (DR-22), and the skew is 157.7 ps.
- The top's IR drop is 8.40% on VDD, worst at slice 3, and its VSS rail is
  cut off from the bottom and top rows of the die (388 pins), so VSS is not
  measured; neither is traced yet.
- The spine is 2.4 times its estimate (review finding DR-21).

Known weaknesses, besides the misses above:
- Throughput falls to 86.89% when the memory interleaves the beats of
  different bursts (bench `+test=workload`, figure `interleaved_throughput_pct`).
  The output waits for the oldest row while the memory model still holds its
  second beat, up to 208 cycles, and the write buffer plays almost no part
  (run `bench_interleaved`).
- The slice's clock tree contains dummy loads that the tree builder adds to
  balance its branches (run `slice_route`).
- The gather-return latency of three cycles is asserted inside the slice only.
  The spine's return register holds by construction, with no assertion. A
  bench check that reached into the slices was tried and refused by
  sign-off's design check, which allows no bench to reach inside the design.
- One read-port request-entry write is never read (run `bench_mutants`).

## Building and testing

Everything builds from this checkout and the machine's installed tools:
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Rumur for
the protocol models, and the machine's `signoff` command, which is the
project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`): sign-off's lock, design, bench, mutants and coverage at both levels, the slice through global placement, early sign-off of both levels, the floorplan check and the reset simulation |
| `make all` | both levels to GDS: the slice with its abstract and timing views, the top, and the flat GDS with the slice merged in |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` on the slice and the top, and the project's own checks (hours; `make -k signoff` runs every part) |
| `make bench` | the top-level testbench on Verilator, all twelve runs |
| `make model` | the Murphi protocol models (outside CI, about 16 minutes) |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-finish`, `slice-gds` | the slice stage by stage, each from the database of the one before |
| `make slice-abstract slice-views` | the slice's LEF abstract and its Liberty views at the slow, typical and fast corners, each written in a session of its own |
| `make top-place`, `top-htree` | the top through placement, and the scripted H-tree with its tap report |
| `make reset-sim` | the four-state reset simulation of both levels |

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
| `scripts/targets/taps.tcl` | spread of the nine H-tree tap arrivals at SS and FF | the tap report of `make top-htree` |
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
