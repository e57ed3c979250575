Top placement: release bus and read port pins
==============================================

This run placed the same spine RTL as the first legal placement, with the
two floorplan changes that the placement record proposed. Only the gates
that read nothing but release-bus signals stayed outside the band, and each
read port's pins started at the mid-height end of its two slices. Figures
are at the slow corner with 5% OCV and 30 ps setup uncertainty, from wire
estimates only.

.. code-block:: text

   worst slack max -3981.24                       (after global placement)
   [INFO RSZ-0034] Found 4894 slew violations.
   [INFO RSZ-0038] Inserted 17585 buffers in 4733 nets.
   place: 14686 cells pulled into the spine column
          0* | ... | -364.907 | ... |   1114 | u_join_out.out_row\[398\]$_DFFE_PP_/D
   worst slack max -23.28
   tns max -308.24
   place: u_read_port1              25 failing endpoints, worst -23.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first legal placement
     - this run
   * - WNS after global placement (ps)
     - -8593
     - -3981
   * - buffers inserted by repair_design
     - 27,431
     - 17,585
   * - WNS, legal before setup repair (ps)
     - -2118
     - -365
   * - WNS after setup repair (ps)
     - -1313
     - -23
   * - TNS after setup repair (ps)
     - -433,215
     - -308
   * - run time, synthesis to placed database
     - 45 min
     - 32 min

Both changes are kept. The WNS goal of -47 ps is met by this run, but the
paths that repair had to fix show two causes in the RTL.

The release bus still took long detours before setup repair. A row bit of
slice 2 went through an ``OR4`` and an ``OR5`` that ABC had built across
pairs, and since both read only release-bus signals, both were kept outside
the band, one above it and one below. The path ran through 28 repeaters
before it reached the band (-251 ps before repair). Pairs 1 and 2 stand
beside the band, so their part of the bus must be inside it, and the gates
must not mix pairs.

The remaining failures start at ``m1_axi_arready``. It selects the address
register's load, the issue register and, through the arbiter, the request
entries of all four slices, about 300 flops in one cycle after a 375 ps
input budget.

The ``m_axis_join_tready`` path to the 545 enables of the output register
was at -236 ps before repair and was closed by sizing alone.

Not checked: hold, routability and the clock tree.
