Top placement: first legal spine
================================

This run placed the spine of ``hj_gather`` around the slice abstract and its
slow Liberty view as they stood at the slice's placement. Figures at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
from wire estimates only, so they are estimates. Hold was not looked at.

The floorplan is the one in the floorplan record: a band of 400 um that
holds the whole spine but the release bus, at a placement density of 0.68.
Wire delay was estimated with M6's resistance and capacitance, because the
long spine wires are routed on M6 and M7 and the platform's average estimate
buffered every wire to a far pair several times over. Global placement
converged without divergence.

.. code-block:: text

   worst slack max -8593.00                       (after global placement)
   [INFO RSZ-0038] Inserted 27431 buffers in 7007 nets.
   place: 22237 cells pulled into the spine column
   place: 18746 new cells joined their region
   Total Placement Failures:          0
   worst slack max -2118.01                       (legal, before setup repair)
   [INFO DPL-0020] Mirrored 33767 instances
   worst slack max -1312.52
   tns max -433215.38

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - legal, before setup repair
     - after setup repair
   * - WNS (ps)
     - -8593
     - -2118
     - -1313
   * - TNS (ps)
     - -7049551
     - -710141
     - -433215
   * - spine cells
     - 40,750
     - 68,181
     - 68,077
   * - spine utilization of the column rows
     - 17%
     - 37.6%
     - 37.6%

The whole run, synthesis to the placed database, took 45 minutes on four
threads, about 20 of them in setup repair. Cell flavours after repair are 25.6% LVT,
60.6% RVT and 13.8% SLVT.

Failing endpoints after setup repair, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_join_out``
     - 647
     - -1313
   * - ``u_read_port1``
     - 334
     - -641
   * - ``u_read_port0``
     - 294
     - -480
   * - output ports (``m0_axi_ar*``, ``m_axis_join_*`` and others)
     - 54
     - about -890
   * - ``u_slice7``, ``u_slice6`` (slice inputs at pair 3)
     - 13
     - -67
   * - ``u_reg_bridge``
     - 1
     - -48

The worst path starts at ``m_axis_join_tready`` and ends at
``u_join_out.fifo_count``. Synthesis merged the join merger's flow control
into gates of the release bus cone, and the floorplan had put that whole cone
outside the band, so the path ran from the east pins out to a far pair and
back through about 60 repeaters. The floorplan now keeps out of the band only
the gates that read nothing but release bus signals (1,637 cells, down from
2,221).

The read ports lose most at their far pins. ``m1_axi_rvalid`` came in beside
pair 3 and crossed about 300 um to the band with 375 ps already spent
outside. Each read port's pins now start at the mid-height end of their two
slices, at three tracks a pin, so they stand within about 80 um of the band.
Both changes were checked in a floorplan run (pins and channels pass the
floorplan check), but the design has not been placed with them yet, so the
figures above are from before them. The placed WNS goal of -47 ps is not met.

Not checked: hold, routability, paths inside the slices beyond their Liberty
arcs, and the clock tree. The slice's typical view was written for this run
from the slice's placement by its own view script, because the slice build
writes only slow and fast views.
