Top placement: release bus per pair, gated output register, address skid
========================================================================

This run took the three causes found in the run with the new read port pins
into the spine RTL and the floorplan. Figures are at the slow corner with 5%
OCV and 30 ps setup uncertainty, from wire estimates, with the slice's slow
Liberty view as built at the time.

Changes
-------

* The OR of pairs 1 and 2 is a module of its own (``hj_release_pair``),
  synthesized apart from the spine and kept as an instance, so ABC can no
  longer build gates across pairs. The OR of pairs 0 and 3 is a plain
  two-input OR in the spine. One bus runs from pair 0 through pair 1 and
  one from pair 3 through pair 2.
* Only the gates behind pairs 0 and 3 stay outside the band. The pair 1 and
  pair 2 modules stand beside the band and are members of it.
* The join merger's output register loads through a clock gate whose enable
  is ``!out_valid || m_axis_join_tready``, so the port drives one gate
  instead of 545 load multiplexers.
* Each read port has a skid register behind its address register. The
  arbiter and the issue register no longer see ``arready``, which now
  reaches 45 flops.

The bench passed all twelve runs on this RTL (workload ``throughput_pct``
97.16).

Result
------

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  306 overflow: 0.192 HPWL: 1030033295
   worst slack max -2488.11                       (after global placement)
   [INFO RSZ-0034] Found 1436 slew violations.
   [INFO RSZ-0038] Inserted 2921 buffers in 1280 nets.
          0* | ... | -159.286 | ... |    163 | u_reg_bridge.set_full_increment\[2\]$_SDFF_
       final | ... |    0.076 | ... |      0 | u_slice7/rec_set[5]
   worst slack max 0.58
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - read port pins
     - this run
   * - WNS after global placement (ps)
     - -3981
     - -2488
   * - buffers inserted by repair_design
     - 17,585
     - 2,921
   * - WNS, legal before setup repair (ps)
     - -365
     - -159
   * - WNS after setup repair (ps)
     - -23
     - +0.6
   * - TNS after setup repair (ps)
     - -308
     - 0
   * - placed standard cells (taps and port buffers included)
     - 58,192
     - 44,927
   * - run time, floorplan to placed database
     - 30 min
     - 17 min

The closest endpoints after repair are the slice inputs of pair 3 fed from
the band (``rec_set``, ``rec_key``, ``cfg_batch_age``), the fan-out of the
``running`` flag into the request entries of read port 0, and
``m1_axi_arready`` to the address register.

Global placement did not converge. It stopped at an overflow of 0.19 and
went back to its best snapshot, where the previous run had converged.
Legalization still moved no cell more than a few microns after repair, and
the placement check passed.

Against the slice budgets
-------------------------

The slice's Liberty view puts its outputs at about -735 ps at the slice pin
with an ideal clock, because it carries a clock tree path of 905 ps that the
timer takes off every output arc. The release bus therefore showed
+1167 ps of slack. To see the top against the slice port budgets
themselves, the same placement was timed with a budget view of the slice,
in which every output is valid 437.5 ps after the clock and every input is
needed 437.5 ps before the next one. That leaves the top the 500 ps of each
budget, less the uncertainty.

.. code-block:: text

   worst slack max -319.32
   kind u_slice6/cfg_batch_age[]                               8 worst -317.0
   kind u_slice6/rec_row[]                                    28 worst -303.7
   kind u_join_out.write_index[]                               3 worst -221.6
   kind u_join_out.fifo_count[]                                3 worst -187.9
   kind u_join_out.out_row[]                                 451 worst -73.4

Every record and configuration register drove all eight slices from the
band, over up to about 400 um, and synthesis had merged the eight
``slice_rst_n`` flops into one. The output buffer's counts took the row's
valid bit from the far pairs over the release bus. Both are addressed in
the next run.

Not checked: hold, routability and the clock tree.
