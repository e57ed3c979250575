Integration notes
=================

Sungazer-HJ (``hj_gather``) is one hardened block of about 295 x 860 um per
DDR5-8533 channel, placed with its long axis north-south between the memory
controller column (west) and the scan-filter engine (east). It contains eight
copies of the slice ``hj_slice`` and a spine, and is delivered as a finished
top level. The design is described in the *Sungazer-HJ specification* and its
ports and registers in *Interface*.

Deliverables
------------

Every view is built by make from this repository into ``build/``. None of
them is signed off yet; the README lists what the sign-off runs still find.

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
   * - H-tree script and tap report
     - the script that builds the ``clk`` tree, and the nine tap arrivals at
       the slow and fast corners
     - ``top-htree``: ``flow/clock/htree.tcl``, ``build/htree/tap_report.txt``
   * - LEF and Liberty of ``hj_gather``
     - abstract and timing model of the whole block
     - not built yet

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``m0_axi_*`` beside the northern half, ``m1_axi_*`` beside the southern
       half
     - M6
   * - east
     - ``s_axis_probe_*`` and ``m_axis_join_*``, around mid-height
     - M6
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``, centred
     - M5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       centred
     - M5

The pin counts are in the specification, section Floorplan. The block uses M1
to M7 for signals and clock and M8 and M9 for its power mesh, so no chip wiring
may cross it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``clk``
     - 1.067 GHz (0.9375 ns)
     - the DDR5 channel's 8,533 MT/s divided by eight. It drives an H-tree
       with about 450 ps of insertion to the registers (estimate, at most
       590 ps).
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
each does. A clock must run while its reset is asserted, because the logic
resets synchronously at the first edge after the pin falls. In scan shift
(``scan_en`` high) both clocks run at 100 MHz.

Power
-----

The block takes its supply from a mesh on M8 and M9 fed by the bumps listed in
its sign-off configuration, each modelled by its pad footprint. The chip must
place those bumps as listed. The block's static drop stays within 3% per rail,
shared as 2.25% in the top level and 0.75% inside each slice. The SRAMs are
counted at 5 mW each, 280 mW for the 56 macros. The total power will be
measured on the sustained workload and is not known yet.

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
* ``rready`` is high whenever the core is out of reset, and the memory
  controller must not send a beat of a burst issued before a core reset.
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

Not yet delivered
-----------------

The RTL, the testbench, the constraints of the ``shift`` mode and the whole
physical flow are in progress. No layout, timing model, SPEF, power or IR
figure exists yet, and the insertion, budget and power figures above are
estimates from the specification.
