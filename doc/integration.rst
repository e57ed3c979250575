Integration notes
=================

Sungazer-HJ (``hj_gather``) is one hardened block of 295.002 x 859.950 um per
DDR5-8533 channel, placed with its long axis north-south between the memory
controller column (west) and the scan-filter engine (east). It contains eight
copies of the slice ``hj_slice`` and a spine, and is delivered as a finished
top level. The design is described in the *Sungazer-HJ specification* and its
ports and registers in *Interface*.

Deliverables
------------

Every view is built by make from this repository into ``build/``, and
``make handoff`` collects them in ``build/handoff`` with a manifest that names
each file's source, stage, run and commit. From a clean clone of commit
29af433 it wrote all 22 files in 3 hours 29 minutes (run ``handoff_1_0``).
Since commit f5a4125 the slice's netlist, SPEF, GDS, abstract and timing
views come from the database after its ECO stage, which repairs slew, setup
and hold on the extracted routed slice and routes it again. Since commit
4895320 the top's netlist, SPEF and GDS come from the database after its
ECO stage and the threshold swap that follows it, which moves the launching
flop of a short hold path to a slower flavour without moving a cell or a
wire. The slice has passed sign-off, and the top has not (run
``top_rebuild_10``, built through the ECO stage and the swap).
Section Status of *Sungazer-HJ* lists what the sign-off runs still find.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - content
     - make target, file
   * - top and flat GDS
     - ``hj_gather`` with the slices as references, and with the slice GDS
       merged in
     - ``top-gds``, ``top-gds-flat``: ``build/top/hj_gather.gds``,
       ``build/top/hj_gather_flat.gds``
   * - netlists
     - Verilog of both levels after scan insertion, routed
     - ``slice-finish``, ``top-finish``: ``build/slice/hj_slice.v``,
       ``build/top/hj_gather.v``
   * - SPEF
     - extracted parasitics of both levels, slow and fast corner
     - ``slice-finish``, ``top-finish``: ``build/*/*_slow.spef``,
       ``build/*/*_fast.spef``
   * - SDC
     - one file per mode (``func``, ``shift``) for each level
     - ``constraints/``
   * - slice abstract and timing model
     - LEF of ``hj_slice`` and its Liberty at the slow, typical and fast
       corners, each written in a session of its own
     - ``slice-abstract``, ``slice-views``: ``build/slice/hj_slice.lef``,
       ``build/slice/hj_slice_*.lib``
   * - slice port budgets
     - input and output delays of every slice port in both modes
     - ``constraints/hj_slice_func.sdc``, ``constraints/hj_slice_shift.sdc``
   * - H-tree scripts and tap reports
     - the scripts that build and wire the ``clk`` tree, and the nine tap
       arrivals at the slow and fast corners, on the tree's own extraction
       and on the routed top's
     - ``top-htree``, ``htree-routed-taps``: ``flow/clock/htree.tcl``,
       ``flow/clock/wires.tcl``, ``build/htree/tap_report.txt``,
       ``build/htree/routed/tap_report.txt``
   * - LEF and Liberty of ``hj_gather``
     - abstract and timing model of the whole block
     - not built yet

Pins
----

Every top pin stands at the die edge, 0.2 um deep and of the layer's minimum
width. Within each interface the pins follow the dictionary order of their
names (for example ``m0_axi_araddr[0]``, ``[1]``, and so on, then
``m0_axi_arburst``), spread from one end of the span at a fixed number of
tracks a pin. A track within 0.6 um of a supply strap of the same layer is
skipped, so the pitch is not quite even. The spans below are those of the
routed top of release 1.0 (run ``release_1_0``).

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 48

   * - pins
     - layer
     - pitch
     - span and order
   * - ``m0_axi_*``
     - M6
     - 3 tracks (0.192 um)
     - west edge, from y = 436.8 um (just north of the channel between
       pairs 1 and 2) north to 521.0 um, ``m0_axi_araddr[0]`` first
   * - ``m1_axi_*``
     - M6
     - 3 tracks
     - west edge, from y = 422.5 um south to 339.3 um, the mirror image of
       port 0
   * - ``s_axis_probe_*``, then ``m_axis_join_*``
     - M6
     - 4 tracks (0.256 um)
     - east edge, from y = 540.0 um south to 334.0 um,
       ``s_axis_probe_tdata[0]`` first and ``m_axis_join_tvalid`` last
   * - ``hclk``, ``hresetn``, then ``ahb_*``
     - M5
     - 4 tracks (0.192 um)
     - north edge over the spine column, from x = 137.3 um east to 166.8 um
   * - ``scan_in[7:0]``, ``rst_n``, ``scan_en``, ``scan_out[7:0]``, and ``clk``
     - M5
     - 4 tracks
     - south edge, from x = 145.3 um east to 153.1 um. ``clk`` stands on the
       die's centre line (x = 147.5 um), between ``scan_in[2]`` and
       ``scan_in[3]``.

The west and east pins are packed toward mid-height, because the port
registers stand in the spine's register band there and the port budgets
leave no time for a wire to a far pair. The pin counts are in the
specification, section Floorplan. The block uses M1 to M7 for signals and
clock and M8 and M9 for its power mesh, so no chip wiring may cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``clk``
     - 1.067 GHz (0.9375 ns)
     - the DDR5 channel's 8,533 MT/s divided by eight. It enters an H-tree
       whose nine taps see it 313.5 to 329.4 ps after the pin, and the
       flops at most 574.1 ps after it, at SS on both routed levels (run
       ``top_rebuild_10``). The limit for any flop is 590 ps.
   * - ``hclk``
     - 533 MHz (1.875 ns) or slower
     - AHB-Lite fabric clock, asynchronous to ``clk``. Both clocks run
       continuously.
   * - ``rst_n``
     - 
     - core reset, active low, asserted asynchronously and released through a
       synchronizer. The memory controller must share it.
   * - ``hresetn``
     - 
     - fabric reset, active low, asserted asynchronously and released through
       a synchronizer

Either reset may be asserted alone at any time, and *Interface* gives what
each does, cycle by cycle. A clock must run while its reset is asserted,
because the logic resets synchronously at the first edge after the pin falls.
Each reset pin's wire to its synchronizer is held within 900 ps, and the core
synchronizer stands in the register band at mid-height, about 625 um from
``rst_n`` in the build of run ``top_closure``.

Power
-----

The block takes its supply from a mesh on M8 and M9, fed from bump pads of
16 um in six columns at x = 22 + 50 k um (k = 0 to 5). VDD pads stand in 17
rows at y = 30 + 50 k um and VSS pads in 16 rows at y = 55 + 50 k um, so the
rails alternate every 25 um. Each pad covers two M9 straps of its own net,
and the sign-off configuration models it by four points on each of them.
The chip must place its bumps at exactly these positions, or the drop
figures below do not hold. The grid's layers, offsets and the joins into the
slices are given in the specification, section Power and IR drop.

The static drop is limited to 3% per rail at SS (18.9 mV at 0.63 V), 1.5%
inside each slice and 1.5% in the top from the bumps to the slice joins. The
drop in the package and bumps belongs to the chip. The analyses count each
SRAM at 5 mW.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - run
   * - ``hj_slice``
     - 1.22%
     - 1.32%
     - ``top_rebuild_8``
   * - ``hj_gather``
     - 0.88%
     - 0.82%
     - ``top_rebuild_10``

Port budgets
------------

Each budget is the share of the ``clk`` or ``hclk`` cycle left to the chip
outside the block. It is measured from the mean clock arrival at the block's
own port registers, so the chip's registers must be clocked to match that
arrival, not the block's clock pin. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay budget
   * - ``m0_axi_*``, ``m1_axi_*``
     - ``clk``
     - 375 ps
   * - ``s_axis_probe_*``, ``m_axis_join_*``
     - ``clk``
     - 420 ps
   * - ``ahb_*``
     - ``hclk``
     - 940 ps
   * - ``scan_*``
     - 10 ns shift clock
     - 2.5 ns

Bus usage
---------

The read ports are AXI4 read-only masters without write channels.

* Every burst has the same shape: ``arlen`` 1, ``arsize`` 5 and ``arburst``
  INCR, two 32-byte beats from a 64-byte aligned address, which never crosses
  a 4 KiB boundary.
* ``arid`` is {slice, slot}, unique among the port's outstanding bursts.
  Bursts may return in any order and their beats may interleave.
* ``rready`` is high from the 11th ``clk`` edge after ``rst_n`` rises, and
  the memory controller must not send a beat of a burst issued before a core
  reset.
* A non-OKAY ``rresp`` is counted and passed on in bits 543:542 of the joined
  row. The block does not retry.

The probe stream takes one record a cycle. ``tlast`` closes the open sort
batches and should end each batch of probes, so that the last rows wait about
``BATCH_AGE`` cycles plus the read latency instead of 2 x ``BATCH_AGE``. The joined-row stream accepts back-pressure of
any length.

The AHB-Lite slave reads and writes whole 32-bit words whatever ``hsize``
says, and every access waits for the crossing into the core domain. An ERROR
response means the access was not done, because the core was or went into
reset. Software can repeat it once the reset is over.

Software sequence
-----------------

1. Release ``rst_n`` (with the memory controller) and ``hresetn``. Reading
   ``ID`` (0x484A0001) confirms that the crossing works.
2. With ``STATUS.BUSY`` low, write ``GATHER_BASE_LO`` and ``GATHER_BASE_HI``.
   The two halves are separate writes, so gathers issued between them would use
   a mixed address. Write ``BATCH_AGE`` only if 48 cycles do not suit the
   memory latency.
3. Send the build records (kind 1). A nonzero ``SET_FULL_COUNT`` means that
   some were dropped and the join will miss their rows.
4. Send the probe records (kind 0), with ``tlast`` on the last one, and take
   the joined rows. Each probe's last row has ``tlast`` high.
5. Between queries write ``CONTROL.CLEAR``. It is ordered with the records, so
   software need not wait for ``STATUS.BUSY`` to fall before it. Build records
   sent after its OKAY go into an empty table.
6. Read the counters at any time. They are final once ``STATUS.BUSY`` is low,
   they wrap at 32 bits, and ``CONTROL.COUNTER_CLEAR`` zeroes them all.

Scan
----

The block has eight scan chains between ``scan_in[k]`` and ``scan_out[k]``,
shifted with ``scan_en`` high and both clocks at 10 ns. Chains 0 to 6 run on
``clk`` and pass the spine's flops and then the slices' chains. Chain 7 runs
on ``hclk`` and holds the 99 flops of the AHB-Lite side. The longest chain
has 10,097 flops (run ``top_rebuild_10``), so a full load takes 10,097 shift
cycles, about 101 us. Every scan flop inverts, and chains 1 to 5 and 7 have
an odd length, so they return the shifted value inverted. The specification,
section Scan, gives each chain. ``scan_en`` must be low in functional mode.

Not yet delivered
-----------------

The LEF abstract and the Liberty model of ``hj_gather`` are not built. The
slice is signed off and the top is not (run ``top_rebuild_10``). The top's
open items are the rows of ``signoff/pending``, which the README's State
section gives with their figures. The bench runs read latencies
of 10 to 80 cycles, so the read latency of about 200 cycles that the reorder slots cover at the full rate is one of the
estimates from the specification.

Slice port budgets
------------------

Each slice is closed on its own against budgets at its ports, counted from
the mean clock arrival at its registers. In the functional mode an input
may take up to 500 ps outside the slice, and an output must be valid 500 ps
before the next edge. The minimum delays let an input change 10 ps before
the edge and ask an output to hold for 60 ps after it. Together they cover
a spine register whose clock moves up to 50 ps against the slice's, because
the top's tree splits near its root and its derates act on the branches
that the two clocks do not share. In shift the maximum delays are 2.5 ns and
the minimum delays stay as in the functional mode.

The top is placed against a view of the slice in which every output is
valid, and every functional input is needed, 437.5 ps after the edge. The
top thus keeps 437.5 ps of the cycle for its own side of each slice pin and
leaves 500 ps to the slice. That view sets no minimum delay. The top's hold
repair after the clock tree times the slice's own views instead, and the
scan pins keep those views' arcs in shift.

The figures come from flat timing of ``hj_gather`` with the slice netlist
and its extraction in every instance, so each instance is timed with its
own wires and its own place on the clock tree. A group's paths run from the
spine into the slice through its inputs and out to the spine through its
outputs. The scan chains also run from one slice into the next.

.. port-budgets-begin

The tables below are generated by ``scripts/port_budgets.py`` from the flat
timing reports of run ``release_1_0``, timed on their routed netlists and
extracted parasitics (``make flat``, then ``make port-budgets``). Each cell
gives the worst slack in ps over the paths through the group's pins, then
the number of those paths (one per endpoint) and how many of them fail. The
budget rows give the external delays in ps that the slice is closed against,
maximum under setup and minimum under hold, and the share that the top
leaves to the slice.

.. csv-table:: ``rec_``, 71 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+127.7 (71)", "+220.2 (71)", "+343.4 (71)"
   "``u_slice1``", "+186.7 (71)", "+191.2 (71)", "+307.7 (71)"
   "``u_slice2``", "+326.3 (71)", "+112.9 (71)", "+227.3 (71)"
   "``u_slice3``", "+322.3 (71)", "+124.2 (71)", "+239.5 (71)"
   "``u_slice4``", "+333.8 (71)", "+118.1 (71)", "+218.3 (71)"
   "``u_slice5``", "+152.6 (71)", "+125.0 (71)", "+225.2 (71)"
   "``u_slice6``", "+31.5 (71)", "+165.4 (71)", "+266.4 (71)"
   "``u_slice7``", "+50.1 (71)", "+164.7 (71)", "+281.1 (71)"

.. csv-table:: ``res_``, 4 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+461.6 (4)", "+106.5 (4)", "+126.0 (4)"
   "``u_slice1``", "+436.1 (4)", "+108.6 (4)", "+136.0 (4)"
   "``u_slice2``", "+659.8 (4)", "+20.8 (4)", "+45.1 (4)"
   "``u_slice3``", "+628.5 (4)", "+11.3 (4)", "+36.8 (4)"
   "``u_slice4``", "+633.5 (4)", "+13.5 (4)", "+66.1 (4)"
   "``u_slice5``", "+628.6 (4)", "+14.7 (4)", "+65.8 (4)"
   "``u_slice6``", "+283.8 (4)", "+42.5 (4)", "+86.5 (4)"
   "``u_slice7``", "+301.0 (4)", "+35.3 (4)", "+79.8 (4)"

.. csv-table:: ``gat_``, 1 input and 35 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in, 500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+257.2 (36)", "+71.7 (36)", "+99.1 (36)"
   "``u_slice1``", "+237.5 (36)", "+120.1 (36)", "+184.7 (36)"
   "``u_slice2``", "+426.7 (36)", "+5.9 (36)", "+33.0 (36)"
   "``u_slice3``", "+401.9 (36)", "-1.5 (2 of 36 fail)", "+19.2 (36)"
   "``u_slice4``", "+422.9 (36)", "-5.3 (3 of 36 fail)", "+33.3 (36)"
   "``u_slice5``", "+355.2 (36)", "+16.0 (36)", "+54.5 (36)"
   "``u_slice6``", "+292.8 (36)", "+41.7 (36)", "+76.5 (36)"
   "``u_slice7``", "+282.1 (36)", "+31.6 (36)", "+74.1 (36)"

.. csv-table:: ``rd_``, 266 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+0.5 (266)", "+184.2 (266)", "+354.6 (266)"
   "``u_slice1``", "-7.3 (2 of 266 fail)", "+218.8 (266)", "+383.9 (266)"
   "``u_slice2``", "+233.9 (266)", "+108.3 (266)", "+223.3 (266)"
   "``u_slice3``", "+250.4 (266)", "+101.8 (266)", "+234.8 (266)"
   "``u_slice4``", "+207.1 (266)", "+118.4 (266)", "+227.8 (266)"
   "``u_slice5``", "+227.1 (266)", "+125.5 (266)", "+233.0 (266)"
   "``u_slice6``", "+1.8 (266)", "+209.7 (266)", "+355.0 (266)"
   "``u_slice7``", "-59.3 (9 of 266 fail)", "+234.4 (266)", "+400.7 (266)"

.. csv-table:: ``rel_``, 1 input and 547 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in, 500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "-9.5 (1 of 3272 fail)", "+90.2 (3272)", "+190.8 (3272)"
   "``u_slice1``", "-7.9 (1 of 3272 fail)", "+110.1 (3272)", "+219.2 (3272)"
   "``u_slice2``", "+241.5 (3272)", "+7.3 (3272)", "+68.2 (3272)"
   "``u_slice3``", "+281.3 (3272)", "-2.4 (1 of 3272 fail)", "+62.8 (3272)"
   "``u_slice4``", "+216.7 (3272)", "-9.8 (13 of 3272 fail)", "+78.4 (3272)"
   "``u_slice5``", "+236.8 (3272)", "-7.7 (1 of 3272 fail)", "+71.9 (3272)"
   "``u_slice6``", "+7.4 (3272)", "+104.2 (3272)", "+255.7 (3272)"
   "``u_slice7``", "+8.2 (3272)", "+97.9 (3272)", "+247.6 (3272)"

.. csv-table:: ``crd_``, 1 output, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+454.2 (1)", "+181.1 (1)", "+259.3 (1)"
   "``u_slice1``", "+495.0 (1)", "+147.0 (1)", "+220.7 (1)"
   "``u_slice2``", "+664.8 (1)", "+36.1 (1)", "+56.0 (1)"
   "``u_slice3``", "+673.6 (1)", "+25.8 (1)", "+46.2 (1)"
   "``u_slice4``", "+637.3 (1)", "+26.9 (1)", "+76.5 (1)"
   "``u_slice5``", "+642.1 (1)", "+22.7 (1)", "+69.5 (1)"
   "``u_slice6``", "+338.6 (1)", "+258.3 (1)", "+355.2 (1)"
   "``u_slice7``", "+330.9 (1)", "+269.4 (1)", "+353.9 (1)"

.. csv-table:: ``cfg_``, 9 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+239.5 (9)", "+196.4 (9)", "+312.5 (9)"
   "``u_slice1``", "+172.7 (9)", "+222.1 (9)", "+365.2 (9)"
   "``u_slice2``", "+426.8 (9)", "+139.6 (9)", "+256.6 (9)"
   "``u_slice3``", "+423.7 (9)", "+142.1 (9)", "+259.1 (9)"
   "``u_slice4``", "+439.6 (9)", "+146.3 (9)", "+244.4 (9)"
   "``u_slice5``", "+436.1 (9)", "+145.9 (9)", "+243.4 (9)"
   "``u_slice6``", "+332.6 (9)", "+179.8 (9)", "+285.6 (9)"
   "``u_slice7``", "+272.8 (9)", "+194.2 (9)", "+307.4 (9)"

.. csv-table:: ``evt_``, 2 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+510.4 (2)", "+91.6 (2)", "+194.0 (2)"
   "``u_slice1``", "+494.2 (2)", "+108.4 (2)", "+175.7 (2)"
   "``u_slice2``", "+685.4 (2)", "-0.4 (1 of 2 fail)", "+39.2 (2)"
   "``u_slice3``", "+650.5 (2)", "-2.9 (1 of 2 fail)", "+28.0 (2)"
   "``u_slice4``", "+655.6 (2)", "-6.2 (2 of 2 fail)", "+55.7 (2)"
   "``u_slice5``", "+516.4 (2)", "+64.3 (2)", "+166.9 (2)"
   "``u_slice6``", "+341.8 (2)", "+208.6 (2)", "+356.7 (2)"
   "``u_slice7``", "+309.1 (2)", "+170.0 (2)", "+260.8 (2)"

.. csv-table:: ``scan_``, 5 inputs and 4 outputs, shift mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "2500 in, 2500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "none, shift uses the slice view", "none", "none"
   "``u_slice0``", "+9079.2 (2)", "+225.4 (2)", "+480.0 (2)"
   "``u_slice1``", "+9093.8 (2)", "+225.4 (2)", "+480.0 (2)"
   "``u_slice2``", "+9093.8 (2)", "+234.9 (2)", "+493.6 (2)"
   "``u_slice3``", "+9166.1 (2)", "+234.9 (2)", "+493.6 (2)"
   "``u_slice4``", "+9166.1 (2)", "+247.5 (2)", "+511.2 (2)"
   "``u_slice5``", "+9137.6 (2)", "+247.5 (2)", "+511.2 (2)"
   "``u_slice6``", "+7043.2 (2)", "+201.0 (2)", "+362.8 (2)"
   "``u_slice7``", "+7042.1 (2)", "+205.6 (2)", "+360.4 (2)"

.. csv-table:: ``rst_``, 1 input, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+230.6 (1)", "+243.6 (1)", "+444.5 (1)"
   "``u_slice1``", "+267.6 (1)", "+225.4 (1)", "+412.4 (1)"
   "``u_slice2``", "+425.8 (1)", "+126.2 (1)", "+283.7 (1)"
   "``u_slice3``", "+392.9 (1)", "+139.5 (1)", "+312.3 (1)"
   "``u_slice4``", "+375.1 (1)", "+155.3 (1)", "+335.2 (1)"
   "``u_slice5``", "+406.6 (1)", "+143.0 (1)", "+307.5 (1)"
   "``u_slice6``", "+315.7 (1)", "+210.9 (1)", "+394.3 (1)"
   "``u_slice7``", "+349.2 (1)", "+195.6 (1)", "+365.1 (1)"

.. port-budgets-end
