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
