Slice: first placement
======================

.. image:: slice_place.png
   :width: 230

The slice was taken through ``make slice-place`` with ``SORT_BATCH`` = 4
(25,710 cells at synthesis, 7,054 flops) in the planned outline of
115.1 x 190.1 um. In the picture the macros are grey blocks, the flops are
coloured by unit (blue ``hj_batch_sort``, orange ``hj_key_table``, green
``hj_merge``, red ``hj_slice_ports``, purple ``hj_rob``), other cells are
light grey and the pins are the red band on the east edge. Timing is at the
slow corner with 5% derates (10% on the SRAMs), 30 ps of setup uncertainty
and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - SLVT
     - time
   * - synthesis
     -
     -
     - 25,710
     -
     -
     - 64 s
   * - floorplan and grid
     -
     -
     - 25,703
     - 53.1%
     -
     - 14 s, 11 s
   * - global placement
     - -42.9
     - -45
     - 26,641
     - 54.0%
     - 19.5%
     - 36 s
   * - detailed placement and repair
     - +36.5
     - 0
     - 27,291
     - 54.9%
     - 19.0%
     - 61 s

Cells exclude the seven macros and the 2,974 taps and end caps.
Utilization counts cells, taps and macros over the core (20,584 um2, of
which the macros take 6,623), so the planned outline holds this RTL at the
53% of the floorplan. The abstract took 15 s and each timing view 20 s.
``make slice-gpl``, the part that CI runs, took 125 s from the RTL.

The worst endpoints after repair are the scan outputs, which in functional
mode carry the last flop of a chain to the pin (36.5 ps of slack for
``scan_out[0]``, 371 ps of arrival against 407.5 ps required). The worst
functional path runs from the record port register to a key bank's chip
enable::

   u_ports.rec_set_q[0]$_DFF_P_  ->  u_key_table.g_bank[0].u_bank.u_macro/ce_in
   857.5 required, 762.6 arrival, 94.9 slack (MET)

No path calls for an RTL change at this stage.

Scan enable left unbuffered
---------------------------

The first placement (on an earlier RTL with a batch of 8) reported a slew
violation on every pin of one net, which ``repair_design`` had not
touched::

   scan_en    320.00 40999.32 -40679.32 (VIOLATED)

The functional constraints hold ``scan_en`` at 0, and ``repair_design``
skips constant nets, so all scan enables and the clock gates hung on one
wire. The placement script now lifts the case analysis for
``repair_design`` and sets it again after. With slew and capacitance
margins of 10% no slew, capacitance or fanout violation remains.

.. list-table::
   :header-rows: 1

   * - run
     - slew violators
     - buffers inserted
     - WNS (ps)
   * - before (batch of 8, 32,147 cells)
     - every pin on ``scan_en``
     - 596
     - +56.0
   * - after (batch of 8, 31,993 cells)
     - 0
     - 893
     - +51.8
   * - after, batch of 4
     - 0
     - 650
     - +36.5

Checks
------

The gate at the end of ``make slice-gpl`` was seen to fail on damaged
inputs before it was trusted: an SDC naming a missing port (STA-0366) and
lacking output delays (571 unconstrained endpoints), the merge buffer moved
off the row grid and left unfixed, the merge buffer moved onto a ROB macro
(overlap), and the VSS grid removed (PSM-0069 on both nets). Each case
ended the stage with a non-zero exit. On the real database it passes.

``signoff run --early`` on the global placement and on the placed
database ended SIGNOFF PARTIAL, with lock, placement (taps), sdc,
constrained and exceptions passed in both modes. On the placed database,
``--only placement,macros,grid`` and ``--only size,structure`` passed as
well. All 7,054 flops sit in
four chains of 1,763 or 1,764 flops, each from ``scan_in[k]`` to
``scan_out[k]``. Each SDFH has only QN, so every chain inverts at each
flop.

Not checked
-----------

Hold is not repaired yet, since the port minimum delays are met by delay
cells after the clock tree. A look at the fast corner with ideal clocks
found 456 hold endpoints (worst -19.5 ps): 353 outputs under the -60 ps
budget, 64 SRAM inputs and a few scan inputs. Routing, congestion, IR drop
and setup at the fast corner were not run. The GUI's ``save_image`` failed
without a display (GUI-0078), so the picture is drawn by the flow's own
script.
