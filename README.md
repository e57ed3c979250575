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

<img src="runs/top_rebuild_10.png" alt="routed top level of run top_rebuild_10" height="320">

The picture shows the routed top of run `top_rebuild_10`: the eight slice
abstracts (grey), placed plain on the west and mirrored on the east, the
read data and joined rows crossing pairs 1 and 2 on M6 (red) from the port
buffers at the spine column's edge, and the spine column's long wires on M7
(cyan).

## State

The slice `hj_slice` is signed off. Its whole sign-off run reads SIGNOFF
PASS with 29 checks (setup +43.3 ps, hold +1.9 ps at FF, IR 1.22% on VDD
and 1.32% on VSS). The top `hj_gather` is not signed off. Run
`top_rebuild_10` built it from commit 2429840's netlist with the flow of
commit ec51f88, through the route, the ECO stage and the threshold swap.
On that database the electrical check passes, and so do hold in every mode
and corner, clocks, the RTL check, grid, power, IR and LVS, among the
checks that were run.
Setup misses by 43.2 ps at SS on 89 endpoints, 82 of them on one bit of
the order queue's push data, whose fanout the ECO stage buffered without
timing the new net. Flat timing misses by the same path. Sign-off of the
top ran as groups of checks, not as one whole run, and DRC was not run on
its flat GDS. `signoff/pending` lists each open item with its figure and
cause. The table gives the targets against this run.

| target (SS, 0.63 V, 100 C, 5% OCV; hold at FF) | limit | measured | run |
|---|---|---|---|
| throughput, one probe or joined row a cycle | at least 95% | 97.16%; 86.89% with the beats of different bursts interleaved (miss) | sign-off bench, `+test=workload` |
| setup at 0.9375 ns | slack at least 0 | slice +43.3 ps; top -43.2 ps in `func` on 89 endpoints (TNS -2,509 ps, miss), +88.9 ps in `shift`; flat -43.2 ps in `func` (the same paths), slice-to-spine paths -0.2 ps | `top_rebuild_10`; slice whole run on the same files |
| hold at the fast corner, and at SS | slack at least 0 | slice +1.9 ps at FF; top +4.5 ps at FF, +15.6 ps at SS; flat +1.9 ps at FF and +15.6 ps at SS in `func`, +5.8 ps at FF in `shift`; boundary paths +46.0 ps at FF | `top_rebuild_10` |
| H-tree tap arrival spread | at most 20 ps | 15.8 ps at SS and 15.0 ps at FF on the routed top's extraction | `top_rebuild_10` (`make htree-routed-taps`) |
| insertion delay, clock pin to any flop | at most 590 ps | 574.1 ps flat at SS | `top_rebuild_10` (`make flat`) |
| skew across the hierarchy | at most 100 ps | 66.2 ps flat at SS | `top_rebuild_10` (`make flat`) |
| hold buffers | at most 10% of cell area | slice 5.53%; top 1.72% | `top_rebuild_10` (targets script) |
| SLVT cells | at most 25% of cells | slice 16.01%; top 13.15% | `top_rebuild_10` (targets script) |
| static IR drop per rail, at SS | at most 3% (1.5% slice, 1.5% top) | slice 1.22% (VDD) and 1.32% (VSS); top 0.88% (VDD) and 0.82% (VSS) | sign-off ir, `top_rebuild_10` |
| gather return, west pin to the farthest ROB write | at most 5 cycles | 3 cycles by construction, asserted in the spine and in the slice | sign-off bench |
| compare and select | the cycle after the registered bank read | asserted in the key table | sign-off bench |
| slice utilization at RTL freeze | 53% | 53.6% (cells, taps and macros over the core, at the floorplan) | `release_1_0` |
| outline (die area) | slice 21,884 um2, top 253,688 um2 | slice 21,883.5 um2, top 253,687.0 um2 | sign-off, `top_rebuild_9` |
| plain channels | at most 12 um | 11.52 to 11.56 um | `release_1_0` |
| router markers, DRC, LVS | none beyond a stock block's | slice 0 router markers, DRC clean in 48 windows, LVS passes; top 0 markers after the route and after the ECO, sign-off routing and LVS pass, DRC not run | `top_rebuild_10`; slice whole run |
| cells | about 190,000; slice 22,000, spine 14,000 | slice 25,817 at synthesis; top (spine) 35,534 at synthesis, 48,191 placed | sign-off size and placement, `top_rebuild_9` |
| power at TT with the workload's activity | (reported, no limit) | slice 67.42 mW in its own run; the top's own cells 33.03 mW (sign-off power group, slices and SRAMs not counted in it) | `top_rebuild_10` |

## Release 1.0

Release 1.0 is commit fbd2efb, tagged `v1.0`. One `make signoff` from a
clean clone of it built both levels to GDS and ran the sign-off command on
each (run `release_1_0`). Neither level was signed off in that run. Its
verdicts, figures and target table are in the run record
`runs/release_1_0.rst`.

## Open items

`signoff/pending` lists every open sign-off item with its figure, its
cause and the run that measured it.

Other weaknesses, known but not a sign-off item:
- The top does not repeat exactly. From identical tree databases, the
  repair stage after the tree mirrored 19,895 cells in one build and 19,896
  in the other, and the route, timing and tap figures then differ a little
  (routed setup -55.3 ps in `handoff_1_0` against -72.5 ps in the release,
  hold at FF -79.7 against -72.4 ps in the flow's own timing, tap spread
  10.8 against 14.4 ps in the routed timing at SS).
- Four mutants of the top survive, each with its reason in
  `runs/bench_mutants.rst`; one of them (a counter's low half read a cycle
  early) shows a read that would come back about 65,535 too high if it met
  the low half's wrap, which no port test reaches.
- The slice's tree leaves large piles of leaf buffers in the ROB gap,
  where the 64 slot gates stand together (`slice_route_markers`).
- The spine is 2.4 times its estimate (review finding DR-21).
- Sign-off's crossing check takes the fabric reset synchronizer on its
  written reason and does not verify it, because its first stage also
  feeds the AHB-Lite slave's hold of a transfer taken during the release.
- The top's detailed route and the ECO stage's reroute of every net each
  take about 1 h 40 min at 14 threads (runs `top_rebuild_9` and
  `top_rebuild_10`), with most of the first passes' markers in the band
  near its west edge. The spine column's wires run mostly on M3 and M5
  (40.5% and 29.2% of their global route capacity, against 7.8% on M6 and
  1.8% on M7, run `top_rebuild_10`).
- The top's ECO stage times the nets that its own repair creates without
  parasitics, and then routes every net again, so its 5 ps margin does not
  hold (run `top_rebuild_10`: +7.4 ps in the stage, -43.2 ps routed). The
  global route stage runs no slew repair after its setup repair, which can
  remove buffers.
- The slice's timing view ends each output arc in the pin's own slew, so
  the top times the wire beyond a slice pin as driven by that edge and not
  by the slice's port buffer. On the release outputs this read 44.8 ps
  more slack than flat timing (run `top_rebuild_10`'s record, on the
  database of `top_rebuild_9`).
- The global router leaves the M5 and M3 columns at the die's east and west
  edges open beside the port pins, so port nets take short steps there. No
  port net misses slew in run `top_rebuild_10`.
- Sign-off's DRC of the top runs on 516 of its 2,580 windows of 10 um. A
  run on the flat GDS of `top_rebuild_9` took about 4 minutes a window at
  six windows in parallel and was stopped after two rounds, so the top's
  DRC alone should take about 2.5 hours at 14 in parallel.

## RTL freeze

The RTL is frozen at commit 4fc0a89. A later RTL change needs a reason
from a report, a review finding or a failing test, and the bench's coverage
is part of the landing checks. Each change since the freeze gives its
reason in its commit message, and the run record named there holds the
measurements behind it.

The outline that 53% slice utilization gave is the slice's 115.128 x
190.080 um die with a 110.808 x 185.760 um core (20,583.7 um2), and the
top's 295.002 x 859.950 um die. Run `release_1_0` measured the two die
areas as 21,883.5 um2 and 253,687.0 um2. The top's core has the die's full
width and stops one row (0.27 um) short of its bottom and top edges (run
`top_edge_rail`).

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
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-finish`, `slice-gds` | the slice stage by stage, each from the database of the one before; the finish stage, GDS, abstract and views take the ECO's database (`SLICE_FINAL_STAGE=route` takes the routed one) |
| `make slice-abstract slice-views` | the slice's LEF abstract and its Liberty views at the slow, typical and fast corners, each written in a session of its own |
| `make top-place`, `top-htree` | the top through placement, and the scripted H-tree with its tap report |
| `make top-eco`, `make top-swap` | the top's ECO stage on its routed database (repair, then every net but the H-tree's routed again), and the threshold swap after it, whose database finish, GDS, the routed tap report and sign-off take; `TOP_REPAIR_STAGE=route` runs the swap on the routed database and leaves the ECO out |
| `make reset-sim` | the four-state reset simulation of both levels |
| `make htree-routed-taps` | the H-tree's tap report on the routed top's own extraction, at SS and FF |
| `make handoff` | the GDS (top and flat), routed netlists and SPEF of both levels, the slice's LEF and Liberty views, the SDC files and the H-tree's scripts and tap reports in `build/handoff`, with `MANIFEST.tsv` naming each file's source, stage, run and commit; `hj_gather` has no LEF or Liberty view yet |
| `make port-budgets PORT_BUDGETS_TOP_RUN=RUN` | the per-instance slice port budget tables of `doc/integration.rst`, from the sessions of `make flat` (`scripts/port_budgets.py`) |
| `make flat-before-repair`, `make boundary-hold` | flat timing of the top's tree before any repair with the slice's clock-tree database (`FLAT_WITHOUT_SLICE_HOLD=1` takes its hold buffers out), and the boundary hold tables of `runs/boundary_hold.rst` (`scripts/boundary_hold.py`) |
| `make top-route-picture` | the small layout picture of the routed top, from its GDS |

Each level's ECO stage repairs the routed database and then routes every
net again on its guides, and the stages after it take its database. At the
top the H-tree is not routed again, and the repair leaves every port net
alone, so that hold buffers go in behind the port buffers. The top's
threshold swap comes after the ECO. It moves the launching cell of each
hold path short at FF to the next slower flavour where its setup slack at
SS is at least 60 ps. Flavours share footprint and pins, so no cell moves
and no wire changes. The swap reads its parasitics from an extraction
session of its own, because extraction rewrites the wires that it reads.
With `TOP_REPAIR_STAGE=route` the swap runs on the routed database and the
ECO is left out, and the own checks that call the top's stages must then
be given the same variable, since by default they build the ECO stage
first.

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
