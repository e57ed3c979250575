Slice clock slew: why the second tree form fails at global route
================================================================

The slice build keeps the first level-by-level clock tree, in which each of
the 64 ROB entry gates drives its 31 flops directly across the ROB gap. Its
sign-off reads 163.6 ps of clock slew at TT against 60 ps. The second form
(buffers below gates whose flops spread over more than 40 um, and slower
flavours on early branches) met slew at the tree stage but put about 500 ps
on the root's wire at global route. This run (``slice_clock_slew``) found
the cause of that delay
and tried seven trees and four global-route settings on the current placed
slice. None was sound at global route, so the build is unchanged and the
slice was not routed again.

Every database here came from ``build/slice/place.odb`` of the release
build. The tree stage ran ``flow/slice/cts.tcl`` and its variants, and each
tree was routed globally with the settings of ``flow/slice/grt.tcl`` up to
the timing before repair, in sessions of our own that also wrote the guides
and the global-route estimate as SPEF. Slew at TT, latency and the port
registers were measured in separate one-corner sessions, the registers on
port paths found from the ports' fan-in and fan-out (944, as sign-off
counts them) and compared with the mean arrival, midway between early and
late, against 46.9 ps. Latency is counted from the root buffer's input, as
the finish stage does.

Cause
-----

The merge buffer SRAM (x 42.0 to 58.7, y 73.4 to 115.4 um) blocks M1 to
M4, and only M5, which runs north to south, passes over it. Between the
east half of the slice and the west half there are therefore two horizontal
channels, each about 24 um tall: one between the top of ROB macro 0
(y = 49.0) and the SRAM, and one between the SRAM and ROB macro 1
(y = 140.4). The ROB entry flops lie bit by bit across the gap and wrap
round the SRAM into both channels, and every entry has the same spread. The
second form split each entry gate's flops into a north and a south half
(176 buffers over its 80 split gates), and since every entry's halves have
nearly the same centre, the ROB entries' buffers were placed in two
clusters of about 55 at the east mouths of the two channels (x 60 to 75,
y 65 to 75 and y 115 to 125).

Global route could not fit the added nets through the channels. Before any
rip-up, the overflow was 4,929 against 2,559 for the first form, and the new
overflow lay in the channels (x 50 to 70, y 50 to 80 and 110 to 140), with
the buffer nets in 1,751 of its entries. The router took 45 extra
iterations (12 min 22 s, against 6 iterations and 27 s) and cleared the
overflow by detours: the nets common to both trees got 44.0 mm longer.

The root's net was one of the detoured nets. In the first form it reaches
the western trunks south of the SRAM on M4. In the second form the western
half of the net (trunks 0 and 4, the north trunk ``clock_trunk_5`` and the
bank column) hangs off a path that leaves the root eastwards through
trunks 2 and 1, runs west along the south edge of the die on M2 and M3 to
trunk 0 and comes back north along x = 39 to 41 um. The guides and the
global-route SPEF agree:

.. code-block:: text

   clock_root_net guides   first form                 second form
     M2                    15.4 um      711 ohm        63.8 um    2,949 ohm
     M3                    91.2 um    3,311 ohm       139.7 um    5,069 ohm
     M4                   103.2 um    2,094 ohm       106.6 um    2,164 ohm
     M5                    99.8 um    1,925 ohm       174.4 um    3,366 ohm
   wire capacitance        54.0 fF                    84.7 fF
   path to clock_trunk_5   2,154 ohm, 8 vias          11,346 ohm, 36 vias
   Elmore to clock_trunk_5 26.4 ps                    564.9 ps
   guide length            309.5 um                   484.5 um
   largest resistor        1,180 ohm                  1,555 ohm (M2, 34.2 um at y = 1.1 um)

Per-layer resistance is that of the platform's ``set_layer_rc`` (M2 46.2,
M3 36.3, M4 20.3 and M5 19.3 ohm/um, 17.2 ohm a cut up to V3 and 11.8 ohm
for V4). No guide runs on M1, whose boxes are the pins. The path to the
north trunk has 10.8 kohm of wire and 36 vias against 2.0 kohm and 8, and
the net has 203.5 um of M2 and M3 against 106.6 um, so it is long, not
mis-estimated. The earlier reading of the guides assumed a run west on
M4 at y = 86 um from the root. That run covers only x = 24.5 to 40.5 um,
between trunk 4 and the path north, and nothing joins it to the root
there. Both earlier remedies act on the same channels: a spacing rule on
the root and trunk nets and clock nets kept on M4 and M5 each ask for more
room there, which ended in GRT-0116.

Trials
------

Spreading the clusters with placement padding (six sites a side) left the
overflow at 4,914, so the buffer count and the nets in the channels count,
not the density. The trials below then changed how a spread gate's flops
are grouped and where the gate hangs.

.. list-table::
   :header-rows: 1

   * - tree
     - split gates (buffers)
     - slew at TT, CTS (ps)
     - latency at SS, CTS (ps)
     - GR setup / hold at SS, before repair (ps)
     - GR extra iterations
   * - first form (build)
     - none
     - 148.9, 1,877 pins over
     - 120.4 to 196.2, mean 165.1
     - +32.3 / -1.7
     - 6
   * - second form
     - 80 (176), halves
     - 44.7
     - 144.5 to 209.3, mean 180.7
     - -526.8 / -499.7
     - 45
   * - halved until within 40 um, gate at leaf level, branches trimmed
     - 80 (513)
     - 31.6
     - 136.3 to 208.8, mean 183.0
     - -97.6 / -100.4
     - 15
   * - the same without trimming
     - 80 (513)
     - 31.5
     - 129.5 to 209.1, mean 173.0
     - -56.1 / -109.2
     - 12
   * - halved until within 60 um, BUFx12f, gate with the trunks
     - 64
     - 46.1
     - 166.0 to 255.0 (arrival)
     - -496.2 / -399.0
     - 18
   * - halved until within 80 um, BUFx12f, gate with the trunks
     - 64
     - 50.1
     - 188.5 to 289.0 (arrival)
     - -599.7 / -535.7
     - 31
   * - halved until within 40 um, gate with the trunks
     - 80
     - 31.9
     - 152.5 to 212.5, mean 190.4
     - -556.7 / -536.2
     - 19
   * - halved until within 40 um, split gates on 10 trunks of their own
     - 80
     - 31.9
     - 141.1 to 205.4, mean 173.6
     - -196.9 / -150.0
     - 17

Halving each entry's flops until every group lies within 40 um gives about
six groups a gate, whose buffers sit among their own flops and not at the
channel mouths. That took the buffer nets' overflow entries from 1,751 to 227
and the overflow before rip-up to 3,407 (2,940 with the buffers taken out
again), but the root's net still went round: north through the upper
channel and down the west side, 200.0 ps of Elmore delay to trunk 0. Moving
the split gates up to the trunks, to save a level of latency, gave the root
17 to 25 loads, which delayed the earliest flop by 12 to 23 ps and made the
route worse. With the split gates on trunks of their own the tree-stage skew
narrowed to 64.3 ps, but the latency stayed 9 ps later than today's.

On the trial without trimming, four global-route settings were tried (the
last trial reads -20.3 / -53.4 ps at SS and -118.2 ps at FF with the
resistance-aware route):

.. list-table::
   :header-rows: 1

   * - global route
     - setup / hold at SS (ps)
     - hold at FF (ps)
     - root Elmore to trunk 0 (ps)
   * - as in the flow
     - -56.1 / -109.2
     - -154.6
     - 200.0
   * - ``-critical_nets_percentage 10``
     - -56.1 / -109.2
     - -154.6
     - unchanged
   * - ``-use_cugr``
     - -307.3 / -427.4
     - -427.7
     - 45.1
   * - ``-resistance_aware``
     - +33.0 / -39.0
     - -86.2
     - 117.7
   * - M2 adjusted by 0.2 in the two channels
     - stopped after 21 iterations
     -
     -

The resistance-aware route keeps the root's net on M4 and M5, and clock
slew then holds at the global-route estimate (48.0 ps at TT). The tree is
still not sound there: on that estimate 56 of 944 port registers lie beyond
46.9 ps at SS (worst ``u_ports.rel_probe[15]``, 65.6 ps) and the latency is
138.5 to 259.7 ps, mean 204.1 ps, where the first form reads 125.4 to
240.5 ps, mean 178.6 ps on its own global-route estimate. The same setting
on the first form gave setup +33.3 ps and hold +6.1 ps at SS and -28.7 ps
at FF before repair, against +32.3, -1.7 and -58.9 ps.

What is open
------------

No trial met all three conditions: slew under 60 ps at TT, timing before
repair near the first form's and latency no later than today's. Every tree
that meets slew is already 8 to 25 ps later on the mean than the first form
at the tree stage, and none keeps the root's net off the detours. No flow
file was changed, and the trial scripts and measuring sessions are not part
of the repository. The slice was not routed, the ECO, finish, abstract and
view stages were not run and sign-off was not run, so the two sign-off
items on clocks stand as they were. The routed figures of the first form
(121.8 to 210.0 ps, mean 169.9 ps) were not measured again.

Any buffer per entry group adds nets in the two channels, because each
entry reaches both of them, and the root's net must cross one of the same
channels to reach the west half. A fix needs either more horizontal room
beside the merge buffer SRAM (a floorplan change, outside this run) or a
root crossing that global route cannot detour, for example the west trunks
fed through their own buffer at the channel, with the latency that adds
balanced elsewhere. The resistance-aware route is worth a routed trial on
the first form by itself. None of these was tried to the end here.
