Top placement
=============

This is the placed top level ``hj_gather`` as the flow builds it now: the
spine RTL with the release bus per pair, the pair port registers and the
clock-gated storage, the band of 400 um, and placement and repair against
the slice budget view. The three runs that led here are recorded in
``top_place_floorplan_fixes``, ``top_place_release_pairs`` and
``top_place_budget_view``. Figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty, scan flops and clock gates
included, from wire estimates (M6 resistance and capacitance), so they are
estimates.

.. code-block:: text

   budget_view: 1186 output tables and 352 input pins at 437.5 ps
   floorplan: 32695 cells in the mid-height band, 109 at the north end, 1090 on the release bus
   [WARNING GPL-0999] Revert to iter:  311 overflow: 0.173 HPWL: 972169370
   worst slack max -3616.80                       (after global placement)
   [INFO RSZ-0034] Found 1672 slew violations.
   [INFO RSZ-0038] Inserted 3490 buffers in 1516 nets.
   [INFO RSZ-0094] Found 2762 endpoints with setup violations.
   worst slack max -0.55
   tns max -2.05
   place: u_join_out                 7 failing endpoints, worst -0.6 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first legal placement
     - now
   * - WNS, budget view (ps)
     - 
     - -0.6
   * - TNS, budget view (ps)
     - 
     - -2
   * - WNS, slice view (ps)
     - -1313
     - +3.2 (see below)
   * - TNS, slice view (ps)
     - -433,215
     - 0 (see below)
   * - spine cells after synthesis
     - 39,420
     - 33,910
   * - flops, clock gates
     - 8,568, 5
     - 8,909, 518
   * - buffers inserted by repair_design
     - 27,431
     - 3,490
   * - placed standard cells (taps and port buffers included)
     - 68,077
     - 38,722
   * - cell flavours L, R, SL
     - 25.6%, 60.6%, 13.8%
     - 33.9%, 50.3%, 15.7%
   * - run time, synthesis to placed database
     - 45 min
     - 33 min

The slice view is the slice's own slow Liberty view. It carries a clock
tree path of 905 ps that the timer takes off every output arc, so with an
ideal clock the slice outputs appear at about -735 ps and the paths from the
slice to the spine look about 900 ps better than the port budget allows.
The budget view puts every slice output at 437.5 ps and asks for every slice
input at 437.5 ps, so the top holds its 500 ps of each port budget.

The seven failing endpoints are output register bits of the join merger
fed from the release bus, at -0.6 ps. The slice view figures in the table
are those of the budget view run in ``top_place_budget_view``, which used
the same RTL, floorplan and flow and gave the same placement statistics. The
slice view timing of this database itself (``make top-timing-slice-view``)
was started but stopped unfinished, because a whitespace edit of the RTL
after this run made make rebuild the whole top first.

Cells
-----

Synthesis of the committed RTL gave 39,420 spine cells. Most of the 5,510
cells taken out served no function of their own:

* The 2,560 order queue flops and 2,730 FIFO flops lost their load
  multiplexers or inverters. Each order queue entry and FIFO entry loads
  through its own clock gate (517 gates), and entries hold their data
  inverted, since the scan flops have only an inverted output.
* The output register holds the row inverted, so its 545 flops drive the
  ``m_axis_join_tdata`` pins without an inverter.
* Inverters fell from 4,619 to 2,471 and the small buffers of synthesis
  from 3,786 to 2,564.

The pair port registers add 320 flops and the address skid registers
86. The spine remains 2.4 times the specification's estimate of 14,000
cells. The order queue (2,560 flops, 512 clock gates and a 512-way read)
and the output buffer (3,276 flops) hold two thirds of its flops.

Not checked
-----------

Hold, routability, the clock tree over a band of 400 um, and the paths
inside the slices beyond their timing view. Global placement does not
converge at this density. It stops at an overflow of 0.17 and returns to
its best snapshot, and the legalizer then moves no cell by more than a few
microns.
