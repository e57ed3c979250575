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

<img src="runs/top_rebuild_8.png" alt="routed top level of run top_rebuild_8" height="320">

The picture shows the routed top of run `top_rebuild_8`: the eight slice
abstracts (grey), placed plain on the west and mirrored on the east, the
read data and joined rows crossing pairs 1 and 2 on M6 (red) from the port
buffers at the spine column's edge, and the spine column's long wires on M7
(cyan).

## State

Both levels were rebuilt from commit 40f34dc (run `top_rebuild_8`). The
slice `hj_slice` is signed off: its whole sign-off run reads SIGNOFF PASS
with 28 checks (setup +43.3 ps, hold +1.9 ps at FF, IR 1.22% VDD and 1.32%
VSS). The top `hj_gather` is not. Its database after the route and the
threshold swap, without the ECO stage, which was left out of this run for
time (`TOP_REPAIR_STAGE=route`), misses sign-off's setup by 42.8 ps on 104
endpoints, the worst inside read port 1, one constant output's slew (346.4
ps at `m1_axi_araddr[5]`, a port net routed on M2), and the RTL check on
the order queue's head buffer, whose bits synthesis names differently from
the RTL. Output setup, which missed by 30.0 ps in run `top_rebuild_7`, now
passes (+84.0 ps), and hold passes at every corner (+1.5 ps at FF).
Equivalence, structure, crossings, gate-level simulation, grid, LVS and IR
(VDD 1.02%, VSS 0.98%) pass. Routing, levels, SDC and exceptions pass too,
and clock slew misses at TT on 13 pins (67.6 ps). Flat timing misses setup
on the same read port paths (-42.8 ps) and meets hold (+1.5 ps), insertion
delay (562.4 ps) and skew (61.9 ps). DRC was not run on this top. The table
below is the release's, and the sections after it give the newer figures
run by run. `signoff/pending` lists every open item with its cause.

## Release 1.0

Release 1.0 is commit fbd2efb, tagged `v1.0`. One `make signoff` from a
clean clone of it built both levels to GDS and ran the sign-off command on
each (run `release_1_0`). **Neither level is signed off.** The slice reads
SIGNOFF OPEN: every check that fails has its row in `signoff/pending`, and
24 checks pass, among them equivalence, LVS, the power grid, IR drop,
gate-level simulation, coverage and mutants. The top reads SIGNOFF FAIL
with 19 checks passed. Its one failed check is the record, whose figures
were those of an earlier top and are now renewed from this build, and every
other failing check is open on a row of `signoff/pending`. Of the project's own checks, the scan shift
simulations and the reset simulation pass on both levels, and flat timing
on both levels' extracted parasitics misses setup, hold, insertion delay
and skew. A fault of the build made the own checks' `make` start the top
again, so they ran by hand on the same build (see the weaknesses below). Every figure below comes from that run unless
its row names another, and every miss is listed under Open items.

| target (SS, 0.63 V, 100 C, 5% OCV; hold at FF) | limit | measured in release 1.0 (commit fbd2efb) | run |
|---|---|---|---|
| throughput, one probe or joined row a cycle | at least 95% | 97.16%; 86.89% with the beats of different bursts interleaved (miss) | sign-off bench, `+test=workload` |
| setup at 0.9375 ns | slack at least 0 | slice -8.7 ps (10 of 15,054 endpoints, TNS -57.8 ps); top -72.5 ps (51 of 21,158, TNS -963.0 ps), output ports -16.3 ps; flat -78.2 ps in `func` (TNS -2,754.8 ps), -10.0 ps in `shift` | `release_1_0` |
| hold at the fast corner, and at SS | slack at least 0 | slice -4.5 ps at FF (8 endpoints), +16.9 ps at SS; top -42.8 ps at FF (578 endpoints), -20.9 ps at SS; flat -70.4 ps at FF and -65.5 ps at SS in `func`, -68.4 and -66.0 ps in `shift`; slice-to-spine boundary paths -9.8 ps at FF (24 paths) | `release_1_0` |
| H-tree tap arrival spread | at most 20 ps | 14.3 ps (SS) and 12.0 ps (FF) on the routed top's extraction, taps at 337.9 to 352.1 ps at SS | `release_1_0` (`make htree-routed-taps`) |
| insertion delay, clock pin to any flop | at most 590 ps | 674.8 ps (spine flops 559.5 to 674.8 ps, slice flops 491.3 to 593.5 ps) flat at SS on both routed levels (miss) | `release_1_0` |
| skew across the hierarchy | at most 100 ps | 183.5 ps flat at SS (miss); slice alone 88.2 ps | `release_1_0` |
| hold buffers | at most 10% of cell area | slice 7.84%; top 1.11% | `release_1_0` |
| SLVT cells | at most 25% of cells | slice 16.56%; top 17.41% | `release_1_0` |
| static IR drop per rail, at SS | at most 3% (1.5% slice, 1.5% top) | slice 1.22% (VDD) and 1.19% (VSS); top 1.21% on VDD, VSS not measured (its bottom-row rail is cut off) | `release_1_0` |
| gather return, west pin to the farthest ROB write | at most 5 cycles | 3 cycles by construction, asserted in the spine and in the slice | sign-off bench |
| compare and select | the cycle after the registered bank read | asserted in the key table | sign-off bench |
| slice utilization at RTL freeze | 53% | 53.6% (cells, taps and macros over the core, at the floorplan) | `release_1_0` |
| outline (die area) | slice 21,884 um2, top 253,688 um2 | slice 21,883.5 um2, top 253,687.0 um2 | `release_1_0` |
| plain channels | at most 12 um | 11.52 to 11.56 um | `release_1_0` |
| router markers, DRC, LVS | none beyond a stock block's | slice 2 router shorts, 1 DRC marker, LVS clean; top 0 router markers, 2 M5 minimum-area violations, DRC 2 markers, both the slice's own V1.S.2 marker, in the 516 windows drawn, LVS with VSS open at the bottom row | `release_1_0` |
| cells | about 190,000; slice 22,000, spine 14,000 | slice 25,703 at synthesis (SORT_BATCH 4), 33,098 placed cells; top (spine) 34,836 at synthesis | `release_1_0` |
| power at TT with the workload's activity | (reported, no limit) | slice 33.17 mW, flat top 319.53 mW (431.35 mW with every SRAM at 5 mW) | `release_1_0`, `power` |

## Since release 1.0

The slice's ECO stage is back in the build. After its repair, every net of
the slice is routed again on its guides, and its database is the slice's
final one. On a copy of the release's routed slice, sign-off then read
setup +7.7 ps at SS and hold +2.0 ps at FF, with slew and DRC passing and
the same two router shorts, so the slice is OPEN on routing and clocks only
(run `slice_eco_reroute`, commit f5a4125).

The top was then built again on those slice views, with three clock
changes from measured causes (run `top_rebuild_2`, commit 229f94e). The
spine tree is built and repaired on a clock wire estimate taken from the
release's routed extraction (22.8 ohm/um and 0.220 fF/um, against the
19.8 ohm/um and 0.181 fF/um that it was built on). The held H-tree wires
get a free track on each side while the routers run, so that no bus wire
couples to them. Output-register gates whose flops spread over more than
40 um drive them through buffers of their own. The top routed to no marker.

| figure (SS, hold at FF) | release 1.0 | `top_rebuild_2` |
|---|---|---|
| H-tree taps, routed extraction | 337.9 to 352.1 ps, spread 14.3 ps | 316.4 to 321.1 ps, spread 4.8 ps |
| flat insertion delay (at most 590 ps) | 674.8 ps | 638.5 ps (slice flops 469.1 to 571.8 ps, spine flops 526.2 to 638.5 ps) |
| flat skew (at most 100 ps) | 183.5 ps | 169.4 ps |
| flat setup, `func` | -78.2 ps | -54.8 ps |
| flat hold, `func` | -70.4 ps | -55.1 ps; slice-to-spine boundary -3.2 ps |
| sign-off setup, `func` | -72.5 ps | -47.5 ps (68 endpoints) |
| sign-off hold | -42.8 ps | -36.0 ps (494 endpoints, the read ports' data registers) |
| sign-off clock slew at TT | 242.7 ps on 91 pins | 63.3 ps on 33 pins; port skew passes |
| sign-off routing | 2 M5 minimum-area markers on the H-tree | passes |
| sign-off slew at SS, pins over 320 ps | 175, worst 490.2 ps | 214, worst 589.3 ps |
| VDD drop at SS | 1.21% | 0.99% |

The slices now meet the insertion limit. The spine tree is still too slow,
latest below the join merger's FIFO gates, whose gated nets run about
200 um along the 400 um register band.

The top's VSS rail at the die's bottom row is fixed in the floorplan
(commit 8f598cc, run `top_edge_rail`): the core now stops one row short of
the die's bottom and top edges, with the rows counted from the core's
origin, so pdngen keeps every via and the grid check passes on both nets
at the grid stage and on the placed top. Sign-off's grid check on that
top's global-route database finds no supply pin or shape cut off (run
`top_rebuild_3`). Routed to its end, that top passed every item of
sign-off's grid, LVS and IR checks (VDD drop 0.96%, VSS 0.84%, VSS measured
for the first time), so those rows are closed. The two H-tree M5
minimum-area markers were lone via pads at M5 landings. Every landing now
gets a stub (run `htree_min_area`), and sign-off's routing check passes on
the rebuilt top (run `top_rebuild_2`).

The top's ECO stage stayed out of the default build until run `top_rebuild_7`.
Its one run on the release's routed top routed to no marker and cut the
hold TNS at FF from -26,220 to -3,557 ps in the flow's own timing, but
setup broke to -279.4 ps, because the hold repair put a buffer on a
read-data port net and the port net grew from 13.8 to 80.7 fF (run
`top_eco_trial`). The stage now holds every port net, and its next run is
that of `top_rebuild_7`.

The slice's clock slew miss was traced (run `slice_clock_slew`). Buffers
below the ROB entry gates meet slew at the tree stage, but their nets crowd
the two 24 um channels beside the merge buffer SRAM, and global route then
detours the root's net round the slice (564.9 ps to the north trunk). No
tree of seven tried met slew, global-route timing and latency together.

`make handoff` ran from a clean clone of commit 29af433 with an empty HOME
and built all 22 views and the manifest in 3 hours 29 minutes, with the top
routed to no marker (run `handoff_1_0`). A dry run of the own checks on
that build planned no stage of either level, so the stamp fault of the
release run is gone. The top of that build is not the release's to the bit
(see the weaknesses below).

The spine tree was then rebuilt (run `top_rebuild_4`, commit 4d90b0f). The
join merger's five 545-flop gates are cloned, one clone for each group of
about five leaves at the group's centre, so that no gated net runs along the
band. The spine tap leads the slice taps by 10 ps, half the allowed tap
spread, because the spine's tree spans the 400 um band. The tree's upper
nets get double spacing, and the repair after the tree bounds wires at
120 um. The top routed to no marker.

| figure (SS, hold at FF) | `top_rebuild_2` | `top_rebuild_4` |
|---|---|---|
| flat insertion delay (at most 590 ps) | 638.5 ps | 577.8 ps (met) |
| flat skew (at most 100 ps) | 169.4 ps | 103.4 ps, all inside the slices (474.4 to 577.8 ps) |
| spine flops, flat | 526.2 to 638.5 ps | 510.9 to 564.8 ps |
| tap spread, routed, SS | 4.8 ps | 9.6 ps (with the 10 ps lead) |
| flat setup / hold, `func` | -54.8 / -55.1 ps | -51.5 / -16.2 ps; boundary hold +44.0 ps |
| sign-off setup / hold | -47.5 / -36.0 ps | -51.5 / -20.1 ps |
| slew pins over 320 ps at SS | 214, worst 589.3 ps | 47, worst 385.0 ps |
| clock slew at TT | 63.3 ps on 33 pins | 68.1 ps on 29 pins |
| sign-off routing | passes | 1 M3 corner spacing marker by the H-tree root wire |

Equivalence and structure pass on that top, so the gate clones are proved
as enables.

Two slice changes landed beside it. The M5 track over each SRAM pin column
is blocked, since a via dropped onto a 24 nm pin reached into the macro's
obstruction, and the two M4 shorts are gone (run `slice_sram_pin_shorts`).
Slice gates whose flops spread widely are cloned by location, with four mains
below the root and balancing at the tree stage and after global route (run
`slice_clock_skew`). With both, the slice routes to no marker, and sign-off's
clocks (slew 57.9 ps at TT, port skew within limits), slack and routing checks
pass. Its flops then lie 142.9 to 211.7 ps from the slice pin, where the first
form spread them from 118.6 to 217.2 ps.

**The slice is signed off.** A whole sign-off run on the slice of run
`slice_v1_corner` (commit bce9a04) reads SIGNOFF PASS with 28 checks
passed. Its one DRC marker had been a VIA12 dropped 18.4 nm, corner to
corner, from a V1 cut inside a clock gate, against the deck's 23 nm, which
the technology LEF does not give the router. While the router runs, every
corner of a clock gate's own V1 cuts now gets a small V1 obstruction, and a
clock leaf that the balance slowed to RVT goes back to SLVT in the ECO stage
when its flops see over 55 ps at SS. The route and ECO end with no marker,
and DRC passes in the 48 windows drawn.

The top was then built again from synthesis on that slice (run
`top_rebuild_5`, commits fd4e3b0 and 8094a55). The held H-tree's via stacks
get keep-out boxes on M3 to M5, and the hold repair after global route sees
the read ports' minimum input delay 30 ps early. The top routed to no marker.

| figure (SS, hold at FF) | `top_rebuild_4` | `top_rebuild_5` |
|---|---|---|
| flat insertion delay (at most 590 ps) | 577.8 ps | 576.9 ps (met) |
| flat skew (at most 100 ps) | 103.4 ps | 68.2 ps (met) |
| slice / spine flops, flat | 474.4 to 577.8 / 510.9 to 564.8 ps | 525.2 to 576.9 / 508.6 to 559.5 ps |
| tap spread, routed, SS | 9.6 ps | 14.2 ps |
| flat setup / hold, `func` | -51.5 / -16.2 ps | -53.5 / -1.5 ps; boundary hold +46.2 ps |
| flat setup / hold, `shift` | -2.7 / -13.5 ps | +100.8 / +0.2 ps (met) |
| sign-off setup / hold | -51.5 / -20.1 ps | -53.5 / -15.9 ps (44 of 46 endpoints at the probe stream's inputs) |
| slew pins over 320 ps at SS | 47, worst 385.0 ps | 74, worst 400.8 ps |
| clock slew at TT | 68.1 ps on 29 pins | 73.6 ps on 60 pins |
| sign-off routing, levels | 1 marker; no whole slice run | both pass |

The setup miss stays, because synthesis merged the two read ports' copies
of `GATHER_BASE` into one register (see RTL freeze). Sign-off's DRC check
later ran on this top's flat GDS and found nothing beyond the classes that
stock blocks break, in the 516 of 2,580 windows drawn, so its pending row
is removed. Grid, LVS and IR were not run on this top.

The top was built once more from synthesis (run `top_rebuild_6`, commits
adfda3b and c05380b). Synthesis now keeps both base copies. The constant
outputs' tie cells, which the placer had pushed 200 um away past the
band's ends because their LEF class kept them out of every region, stand
in the band beside BUFx4 port buffers at their pins. Output register gates
of more than 20 flops are cloned at the same level. The repair after global
route takes a 40% slew margin and every `clk` input's minimum delay 40 ps
early for hold. The top routed to no marker.

| figure (SS, hold at FF) | `top_rebuild_5` | `top_rebuild_6` |
|---|---|---|
| flat insertion delay (at most 590 ps) | 576.9 ps | 572.3 ps (met) |
| flat skew (at most 100 ps) | 68.2 ps | 83.7 ps (met) |
| tap spread, routed, SS | 14.2 ps | 14.2 ps |
| flat setup / hold, `func` | -53.5 / -1.5 ps | -103.3 / -3.2 ps; boundary setup -13.8 ps, boundary hold +37.3 ps |
| flat setup / hold, `shift` | +100.8 / +0.2 ps | +114.7 / +4.7 ps (met) |
| sign-off setup / hold | -53.5 / -15.9 ps | -103.3 ps (110 endpoints) / -3.2 ps (3 endpoints) |
| sign-off electrical | 74 slew pins, worst 400.8 ps | passes |
| sign-off clocks | clock slew 73.6 ps at TT on 60 pins | passes |
| sign-off routing, equivalence, structure | pass | pass |
| sign-off levels | passes | passes, after a whole slice run at commit 7dbbee3 (SIGNOFF PASS, 28 checks, same figures) |

Each change removed the miss that it was made for, and the address sum no
longer fails. The setup miss moved to the order queue. In this placement
its 3,115 flops spread over 165 um of the band where they had 117 um, the
spine tree's flops spread over 457 to 534 ps, and the read pointer's
select line reaches the 512 entries through a chain of five BUFx2 stages
of ten loads each (about 500 ps). DRC, grid, LVS, IR and the own checks
were not run on this top.

The top was then built from a clean build folder, with the slice, on the
order queue's two-step read (run `top_rebuild_7`, commits 677f977,
be4a736 and 4895320). The ECO stage is back in the build, and a threshold
swap follows it: the launching flop of each short hold path at FF moves to
a slower flavour where setup allows, with no cell moved and no wire
changed. Its first form wrote the database after extracting it in the same
session, and extraction had rewritten the wires, so sign-off's routing
check found 39,075 markers. The stage now reads its parasitics from a
session of its own. The route and the ECO's route each ended with no
marker.

| figure (SS, hold at FF) | `top_rebuild_6` | `top_rebuild_7` |
|---|---|---|
| sign-off setup | -103.3 ps (110 endpoints) | internal paths pass; output -30.0 ps at `m1_axi_arvalid` (1 endpoint) |
| sign-off hold | -3.2 ps (3 endpoints) | passes at FF, TT and SS in both modes (+1.4 ps) |
| sign-off electrical | passes | 1 slew pin, 333.3 ps on a held port net |
| sign-off routing, equivalence, structure, levels | pass | pass |
| sign-off clocks | passes | clock slew 71.3 ps at TT on 15 pins; skew 57.2 ps |
| flat setup / hold, `func` | -103.3 / -3.2 ps | -24.5 / +0.3 ps; boundary +24.8 / +38.9 ps |
| flat setup / hold, `shift` | +114.7 / +4.7 ps | +61.8 / +6.4 ps |
| flat insertion delay (at most 590 ps) | 572.3 ps | 568.6 ps |
| flat skew (at most 100 ps) | 83.7 ps | 57.8 ps |
| tap spread, routed, SS | 14.2 ps | 11.4 ps |
| sign-off grid, LVS, IR, gate-level simulation | not run | pass; VDD drop 0.96%, VSS 0.99% |
| hold buffers, SLVT (targets script) | top 1.09% / 15.6% at the tree stage | slice 5.76% / 17.81%, top 1.69% / 14.75% |
| scan shift, reset simulation | not run | pass at both levels |

Both levels were then built again from a clean build folder on the RTL of
commit 40f34dc (run `top_rebuild_8`): the four interface faults mended and
a reset synchronizer beside each group of handshake outputs. Global
placement diverged and went back to a snapshot at overflow 0.24, and the
detailed route took 1 hour 44 minutes where it had taken 38.5. The ECO
stage's reroute ran as slowly, so it was stopped and the threshold swap
read the routed database (`make top-finish top-gds-flat
TOP_REPAIR_STAGE=route`); the own checks then take the same variable. Its
record is `runs/top_rebuild_8.rst`.

| figure (SS, hold at FF) | `top_rebuild_7` | `top_rebuild_8` |
|---|---|---|
| sign-off setup | internal paths pass; output -30.0 ps at `m1_axi_arvalid` | -42.8 ps on 104 endpoints in read port 1, without the ECO stage; output +84.0 ps |
| sign-off hold | +1.4 ps | +1.5 ps at every corner in both modes |
| sign-off electrical | 1 slew pin, 333.3 ps | 1 slew pin, 346.4 ps at `m1_axi_araddr[5]`, a port net on M2 |
| sign-off clocks | clock slew 71.3 ps at TT on 15 pins | 67.6 ps on 13 pins; port skew passes |
| sign-off RTL check | not run | 10 of 9,092 registers differ, all in the order queue's head buffer (bit names) |
| sign-off equivalence, structure, crossings, gate-level simulation | pass | pass |
| sign-off grid, LVS, IR | pass; VDD 0.96%, VSS 0.99% | pass; VDD 1.02%, VSS 0.98% |
| flat setup, `func` / `shift` | -24.5 / +61.8 ps | -42.8 / +118.0 ps; boundary +13.4 ps |
| flat hold at FF, `func` | +0.3 ps | +1.5 ps; boundary +45.6 ps |
| flat insertion delay / skew | 568.6 / 57.8 ps | 562.4 / 61.9 ps |
| tap spread, routed (targets) | 11.6 ps | 15.8 ps |
| hold buffers, SLVT (targets) | slice 5.76% / 17.81%, top 1.69% / 14.75% | slice 5.53% / 16.01%, top 1.83% / 12.66% |
| slice sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks; setup +43.3 ps, hold +1.9 ps, IR 1.22% / 1.32% |

## Open items

These are the rows of `signoff/pending`, each with the reason that it is
open. The file itself has the full figures. They come from run
`top_rebuild_8`. The slice has no open item.

| item | figure and reason |
|---|---|
| `hj_gather:slack` | setup -42.8 ps on 104 endpoints, the worst in read port 1 through four wire buffers between its head-valid flags and request entries; the ECO stage, which repaired such paths in run `top_rebuild_7`, was left out for time; output setup and hold pass |
| `hj_gather:electrical` | slew 346.4 ps on the port net of the constant output `m1_axi_araddr[5]` (limit 320 ps), routed 124 um on M2 over the west slice, since nothing keeps port nets off the lowest layers |
| `hj_gather:clocks` | clock slew 67.6 ps at TT on 13 clock pins of the join merger (limit 60 ps); cause not traced |
| `hj_gather:rtl` | the RTL check pairs the order queue's head buffer bits by names that synthesis gives to other bits (four 5-bit entries named as two 10-bit rows); equivalence and gate-level simulation pass |
| `hj_flat_setup` | -42.8 ps flat at SS in `func`, the same read port paths; boundary paths and `shift` pass |
| `hj_gather:goals` interleaved throughput | 86.89% against 95% with the beats of different bursts interleaved: the memory model holds a second beat up to 208 cycles, and no change of the grant rule, write buffer, burst caps or pacing reached 95% |

Other weaknesses, known but not a sign-off item:
- In release 1.0's clean build the top's stages hashed the slice's views
  before those views existed, so the own checks' second `make` began to
  build the top a second time, and the own checks ran by hand, with the
  same targets, on the first build (run `release_1_0`). Commit 446fe6e
  fixes the stamps, and the clean build of run `handoff_1_0` showed it.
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
- The placement stage does not stop when global placement diverges, and
  run `top_rebuild_8` went on from a snapshot at overflow 0.24.

## RTL freeze

The RTL is frozen at commit 4fc0a89. A later RTL change needs a reason
from a report, a review finding or a failing test, and the bench's coverage
is part of the landing checks from then on. Seven sets of changes have followed.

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

The fifth change is in the read ports. Each port keeps a registered copy of
`GATHER_BASE` beside its address adders and presents no burst for two
cycles after a write of the base, where it waited one. The routed top
missed setup by 51.5 ps from the base register into the read port's
address sum, because the placer left the one register between the two
ports and its bits reached each port over about 490 ps of buffered wire
(run `top_rebuild_4`). A write of the base is acknowledged over the AHB
handshake many core cycles later, so the interface is unchanged. The bench,
mutants and coverage give the same figures as before. Synthesis then merged
the two ports' copies, which are equal flop for flop, into one register,
so the netlist of run `top_rebuild_5` has `u_read_port1.base` only and the
miss stayed at -53.5 ps. A `keep` attribute on the copy's signal keeps the
wire and not the flop, so synthesis now also marks the flops that drive a
kept signal as kept (commit adfda3b). The top netlist then has both copies,
and the slice netlist is the same to the byte.

The sixth change is in the order queue. A push is registered before it
reaches the 512 entries, and the read takes two registered steps, a 32-way
select inside each group of 32 entries and then a 16-way select of the
group, with a head buffer of four entries where it had three. The routed
top missed setup by 103.3 ps from the read pointer into the queue's single
512-way read register, through a select net buffered as a chain of five
stages, and by 39.8 ps from the result register into the entries (run
`top_rebuild_6`). An entry reaches the head two cycles later than before,
and the head still advances once per cycle. The bench gives the same
throughput in order (97.16%) and 86.89% interleaved, and coverage passes.
One new mutant survives, for a reason that holds by construction (see
`runs/bench_mutants.rst`).

The seventh set mends four faults that broke rules of the interface with
legal input, each with a bench test that fails before the change and passes
after it:

* Register crossing. A write around a core reset of one or two `clk`
  cycles could end with ERROR and still be done, because the `hclk` side
  saw the reset two or three edges late and raised a request that the core
  took as new once it was back. The request is now held low while the
  core flag is down, and an access whose request was up when the reset was
  seen is raised again after it (`test_short_core_resets` in
  `+test=core_reset`). The outcome window is measured by
  `+test=core_reset_window`, which is not among the default runs (about
  24 s): OKAY with the effect when `rst_n` rises within 3.00 `hclk` cycles
  of the address phase, ERROR without it beyond 8.01, and no other outcome
  in 1,224 cases.
* Read port skid register. It held an address summed with the old
  `GATHER_BASE`, so a burst waiting there during a write of the base was
  issued with the old base after the write's OKAY. It now holds the row,
  and the base is added when the burst is presented
  (`test_base_change` in `+test=registers`).
* `BATCH_AGE` lowered below a waiting batch's age held the row until the
  8-bit age counter wrapped (302 cycles), because the sort batch and the
  merger compared for equality. Both compare with `>=` now
  (`test_age_lowered` in `+test=stall`). This is the only change in the
  slice.
* `ahb_hreadyout` was low after the first edge of a fabric reset that came
  right after a transfer taken in the first cycle after the release. The
  hold of such a transfer now also needs the fabric synchronizer's first
  stage high, which a new reset clears at once (new checks in
  `+test=fabric_reset`). Sign-off's crossing check then takes the fabric
  reset synchronizer on its written reason instead of verifying it,
  because its first stage feeds more than the second.

The same set gives each group of handshake outputs (the probe stream's
`tready`, each read port's `arvalid` and `rready`, the joined rows'
`tvalid`) a reset synchronizer of its own beside its pins, because the
routed top missed output setup by 30.0 ps from the core synchronizer, whose
net reaches every synchronous reset of the spine, into `m1_axi_arvalid`
(run `top_rebuild_7`). Synthesis now keeps every synchronizer's flops, so
that it cannot join these copies. The slice netlist is the same to the
byte.

The outline that 53% slice utilization gave is the slice's 115.128 x
190.080 um die (21,883.5 um2) with a 110.808 x 185.760 um core (20,583.7
um2), and the top's 295.002 x 859.950 um die, whose core is the die
(253,687.0 um2).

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
