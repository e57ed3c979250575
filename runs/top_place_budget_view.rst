Top placement: pair port registers and the slice budget view
============================================================

Two runs on the same RTL decided how the top is placed. Figures are at the
slow corner with 5% OCV and 30 ps setup uncertainty, from wire estimates.

RTL
---

Both runs carry the fixes for the budget failures of the run with the
release bus per pair:

* Each pair has its own copy of the record, configuration and slice reset
  registers (``hj_pair_ports``, 80 flops). Like the pair OR it is
  synthesized on its own, because synthesis merges registers that share
  their input. The record is zero when nothing is dispatched, and
  ``BATCH_AGE`` reaches the slices one cycle later than before.
* The output buffer takes a row's arrival from a local copy of the pulls,
  three cycles after ``rel_pull``, and no longer reads ``rel_valid`` from
  the release bus.
* The order queue entries and the FIFO entries load through clock gates and
  hold their data inverted, and the output register holds the row inverted,
  so its flops drive the port pins directly.

The bench passed all twelve runs (workload ``throughput_pct`` 97.16).

Runs
----

The first run placed and repaired the top with the slice's own slow view,
as before. The second placed the same floorplan with a budget view of the
slice, in which every output is valid and every input is needed at
437.5 ps, the period less the 500 ps budget. The scan ports were also
given the budget in that view, which the flow's budget view no longer does.

.. code-block:: text

   slice view run
     worst slack max -3616.80                     (after global placement)
     [INFO RSZ-0038] Inserted 3518 buffers in 1530 nets.
            0* | ... | -118.289 | ... |     27 | u_join_out.write_index\[0\]$
     worst slack max 3.16
   budget view run
     [INFO RSZ-0038] Inserted 3490 buffers in 1516 nets.
     [INFO RSZ-0094] Found 2768 endpoints with setup violations.
     place: u_join_out                 7 failing endpoints, worst -0.6 ps

Each placed database was then timed with both views:

.. list-table::
   :header-rows: 1

   * - run
     - WNS, slice view (ps)
     - TNS, slice view (ps)
     - WNS, budget view (ps)
     - TNS, budget view (ps)
   * - release bus per pair (previous run)
     - +0.6
     - 0
     - -319
     - about -121,000
   * - pair port registers, placed with the slice view
     - +3.2
     - 0
     - -94.5
     - -62,987
   * - pair port registers, placed with the budget view
     - +3.2
     - 0
     - -0.6
     - -2

With the slice view the release bus looks about 900 ps early, so the placer
and the setup repair never work on it, and 2,745 row bits end more than
the budget allows behind the slice pins (``out_row_inverted`` -94.5 ps,
FIFO entries -53.7 ps). Placed against the budget view, the same bits are
repaired by 1,312 resizes and 201 pin swaps, and the slice view result does
not move. The flow now writes the budget view from the slice's slow view
(``flow/top/budget_view.py``) and places with it, and ``make
top-timing-slice-view`` times the placed top with the slice's own view.

Global placement did not converge in either run. Both went back to the
snapshot at iteration 311 (overflow 0.173). Each run took about 33 minutes
with the slice's routing running beside them, and ``repair_design`` (slew
and capacitance) took about 24 minutes of it, four times as long as in the
run before.

Not checked: hold, routability and the clock tree.
