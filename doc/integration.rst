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
each file's source, stage, run and commit. No view has passed sign-off yet.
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
routed top of run ``top_closure``, except on the south edge, where the
floorplan now keeps the centre for ``clk`` and the other pins move aside.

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
       whose nine taps see it 343.0 to 356.1 ps after the pin, and the
       flops 497.3 to 685.2 ps after it, at SS on both routed levels (run
       ``top_closure``). The limit for any flop is 590 ps.
   * - ``hclk``
     - 533 MHz (1.875 ns)
     - AHB-Lite fabric clock, asynchronous to ``clk``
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
     - 1.19%
     - ``slice_closure``
   * - ``hj_gather``
     - 0.82%
     - not measured, the bottom row's VSS rail is cut off from the grid
     - ``top_closure``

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
batches and should end each batch of probes, so that the last rows are not held
back for ``BATCH_AGE`` cycles. The joined-row stream accepts back-pressure of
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
has 10,075 flops (run ``top_closure``), so a full load takes 10,075 shift
cycles, about 101 us. Every scan flop inverts, and chains 1 to 5 and 7 have
an odd length, so they return the shifted value inverted. The specification,
section Scan, gives each chain. ``scan_en`` must be low in functional mode.

Not yet delivered
-----------------

The LEF abstract and the Liberty model of ``hj_gather`` are not built. The
routed top of run ``top_closure`` misses setup, hold, insertion delay and
skew, and its DRC, LVS, equivalence and gate-level simulation have not been
run. The bench runs read latencies of 10 to 80 cycles, so the read latency of
about 200 cycles that the reorder slots cover at the full rate is one of the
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
timing reports of the top of run ``top_closure`` and the slice of run
``slice_closure``, timed on their routed netlists and extracted parasitics
(``make flat``, then ``make port-budgets``). Each cell gives the worst slack
in ps over the paths through the group's pins, then the number of those
paths (one per endpoint) and how many of them fail. The budget rows give the
external delays in ps that the slice is closed against, maximum under setup
and minimum under hold, and the share that the top leaves to the slice.

.. csv-table:: ``rec_``, 71 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+146.0 (71)", "+203.9 (71)", "+329.3 (71)"
   "``u_slice1``", "+176.6 (71)", "+181.3 (71)", "+288.6 (71)"
   "``u_slice2``", "+265.4 (71)", "+135.9 (71)", "+249.4 (71)"
   "``u_slice3``", "+332.9 (71)", "+129.3 (71)", "+242.9 (71)"
   "``u_slice4``", "+217.7 (71)", "+161.5 (71)", "+272.3 (71)"
   "``u_slice5``", "+288.2 (71)", "+162.2 (71)", "+269.4 (71)"
   "``u_slice6``", "-7.3 (1 of 71 fail)", "+213.3 (71)", "+330.1 (71)"
   "``u_slice7``", "+66.9 (71)", "+196.0 (71)", "+308.7 (71)"

.. csv-table:: ``res_``, 4 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+420.2 (4)", "+162.9 (4)", "+255.9 (4)"
   "``u_slice1``", "+442.2 (4)", "+132.5 (4)", "+225.3 (4)"
   "``u_slice2``", "+645.7 (4)", "-8.3 (3 of 4 fail)", "+22.4 (4)"
   "``u_slice3``", "+635.8 (4)", "-2.8 (1 of 4 fail)", "+27.3 (4)"
   "``u_slice4``", "+616.2 (4)", "+27.9 (4)", "+72.9 (4)"
   "``u_slice5``", "+660.9 (4)", "-35.4 (4 of 4 fail)", "+21.1 (4)"
   "``u_slice6``", "+281.3 (4)", "+0.7 (4)", "+48.0 (4)"
   "``u_slice7``", "+317.6 (4)", "+27.4 (4)", "+68.8 (4)"

.. csv-table:: ``gat_``, 1 input and 35 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in, 500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+251.3 (36)", "+107.5 (36)", "+175.5 (36)"
   "``u_slice1``", "+243.1 (36)", "+106.4 (36)", "+173.4 (36)"
   "``u_slice2``", "+413.2 (36)", "-18.6 (23 of 36 fail)", "+9.2 (36)"
   "``u_slice3``", "+414.3 (36)", "-2.7 (2 of 36 fail)", "+26.5 (36)"
   "``u_slice4``", "+334.3 (36)", "-26.4 (12 of 36 fail)", "+21.0 (36)"
   "``u_slice5``", "+347.7 (36)", "-12.3 (4 of 36 fail)", "+41.6 (36)"
   "``u_slice6``", "+266.9 (36)", "-5.7 (2 of 36 fail)", "+36.8 (36)"
   "``u_slice7``", "+255.0 (36)", "-6.5 (1 of 36 fail)", "+35.7 (36)"

.. csv-table:: ``rd_``, 266 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "-26.7 (2 of 266 fail)", "+209.0 (266)", "+366.3 (266)"
   "``u_slice1``", "-34.0 (5 of 266 fail)", "+215.5 (266)", "+373.9 (266)"
   "``u_slice2``", "+232.5 (266)", "+113.7 (266)", "+243.1 (266)"
   "``u_slice3``", "+236.3 (266)", "+106.1 (266)", "+215.6 (266)"
   "``u_slice4``", "+171.9 (266)", "+127.9 (266)", "+238.3 (266)"
   "``u_slice5``", "+171.2 (266)", "+137.1 (266)", "+258.6 (266)"
   "``u_slice6``", "-65.4 (28 of 266 fail)", "+219.3 (266)", "+383.1 (266)"
   "``u_slice7``", "-87.3 (51 of 266 fail)", "+230.8 (266)", "+381.6 (266)"

.. csv-table:: ``rel_``, 1 input and 547 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in, 500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "-4.9 (2 of 3272 fail)", "+77.7 (3272)", "+189.1 (3272)"
   "``u_slice1``", "+0.9 (3272)", "+100.8 (3272)", "+217.0 (3272)"
   "``u_slice2``", "+251.7 (3272)", "-22.9 (1 of 3272 fail)", "+44.3 (3272)"
   "``u_slice3``", "+241.2 (3272)", "-15.3 (1 of 3272 fail)", "+49.0 (3272)"
   "``u_slice4``", "+256.0 (3272)", "+10.7 (3272)", "+85.6 (3272)"
   "``u_slice5``", "+260.9 (3272)", "-42.1 (1 of 3272 fail)", "+65.8 (3272)"
   "``u_slice6``", "+42.7 (3272)", "+115.2 (3272)", "+266.4 (3272)"
   "``u_slice7``", "+41.4 (3272)", "+109.6 (3272)", "+265.4 (3272)"

.. csv-table:: ``crd_``, 1 output, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+446.2 (1)", "+173.0 (1)", "+252.1 (1)"
   "``u_slice1``", "+494.1 (1)", "+141.4 (1)", "+222.3 (1)"
   "``u_slice2``", "+694.3 (1)", "-1.4 (1 of 1 fail)", "+24.4 (1)"
   "``u_slice3``", "+671.8 (1)", "+17.8 (1)", "+44.4 (1)"
   "``u_slice4``", "+623.8 (1)", "+40.7 (1)", "+84.7 (1)"
   "``u_slice5``", "+683.6 (1)", "-34.2 (1 of 1 fail)", "+12.0 (1)"
   "``u_slice6``", "+627.7 (1)", "+13.3 (1)", "+47.9 (1)"
   "``u_slice7``", "+629.9 (1)", "+8.5 (1)", "+41.7 (1)"

.. csv-table:: ``cfg_``, 9 inputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+215.8 (9)", "+188.7 (9)", "+297.8 (9)"
   "``u_slice1``", "+170.2 (9)", "+216.1 (9)", "+346.2 (9)"
   "``u_slice2``", "+356.9 (9)", "+155.0 (9)", "+268.7 (9)"
   "``u_slice3``", "+319.9 (9)", "+160.4 (9)", "+269.6 (9)"
   "``u_slice4``", "+286.0 (9)", "+172.4 (9)", "+276.4 (9)"
   "``u_slice5``", "+321.3 (9)", "+173.8 (9)", "+277.2 (9)"
   "``u_slice6``", "+308.0 (9)", "+199.3 (9)", "+295.2 (9)"
   "``u_slice7``", "+264.7 (9)", "+216.4 (9)", "+331.5 (9)"

.. csv-table:: ``evt_``, 2 outputs, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 out", "-60 out", "-60 out"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+539.8 (2)", "+76.1 (2)", "+156.9 (2)"
   "``u_slice1``", "+457.0 (2)", "+105.6 (2)", "+175.5 (2)"
   "``u_slice2``", "+702.9 (2)", "-28.3 (2 of 2 fail)", "+16.2 (2)"
   "``u_slice3``", "+696.9 (2)", "-19.5 (2 of 2 fail)", "+38.4 (2)"
   "``u_slice4``", "+523.3 (2)", "+6.9 (2)", "+83.1 (2)"
   "``u_slice5``", "+514.7 (2)", "+68.3 (2)", "+178.3 (2)"
   "``u_slice6``", "+341.0 (2)", "+153.5 (2)", "+309.1 (2)"
   "``u_slice7``", "+312.3 (2)", "+198.8 (2)", "+374.3 (2)"

.. csv-table:: ``scan_``, 5 inputs and 4 outputs, shift mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "2500 in, 2500 out", "-10 in, -60 out", "-10 in, -60 out"
   "budget at the top", "none, shift uses the slice view", "none", "none"
   "``u_slice0``", "+9037.1 (2)", "+225.0 (2)", "+479.6 (2)"
   "``u_slice1``", "+9139.1 (2)", "+225.0 (2)", "+479.6 (2)"
   "``u_slice2``", "+9139.1 (2)", "+238.1 (2)", "+497.9 (2)"
   "``u_slice3``", "+9145.8 (2)", "+238.1 (2)", "+497.9 (2)"
   "``u_slice4``", "+9145.8 (2)", "+246.6 (2)", "+510.0 (2)"
   "``u_slice5``", "+9135.4 (2)", "+246.6 (2)", "+510.0 (2)"
   "``u_slice6``", "+7041.8 (2)", "+214.5 (2)", "+362.9 (2)"
   "``u_slice7``", "+7035.4 (2)", "+220.0 (2)", "+368.3 (2)"

.. csv-table:: ``rst_``, 1 input, func mode
   :header: "", "setup at SS", "hold at FF", "hold at SS"

   "budget in the slice", "500 in", "-10 in", "-10 in"
   "budget at the top", "500 each way", "none", "none"
   "``u_slice0``", "+244.9 (1)", "+242.5 (1)", "+428.8 (1)"
   "``u_slice1``", "+198.4 (1)", "+267.3 (1)", "+469.4 (1)"
   "``u_slice2``", "+418.2 (1)", "+137.6 (1)", "+298.5 (1)"
   "``u_slice3``", "+364.0 (1)", "+164.5 (1)", "+344.6 (1)"
   "``u_slice4``", "+365.8 (1)", "+170.4 (1)", "+333.2 (1)"
   "``u_slice5``", "+300.7 (1)", "+203.8 (1)", "+388.6 (1)"
   "``u_slice6``", "+322.4 (1)", "+217.0 (1)", "+371.0 (1)"
   "``u_slice7``", "+266.7 (1)", "+247.6 (1)", "+419.1 (1)"

.. port-budgets-end
