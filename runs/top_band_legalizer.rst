Top placement and the band's region check
=========================================

With the die's bottom and top rows left out of the spine column (run
``power_grid``), the top's placement stage stopped at its last placement
check in every run:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (3).
    _31455_
    _48947_
    wire2818
   [ERROR DPL-0033] detailed placement checks failed.

The failing cells belong to the register band and lie in its topmost row.
After the legalizer, ``_31455_`` stood at (139.698, 629.640) to (140.022,
629.910) um, inside the band's box, which ended at 629.975 um. The runs:

.. list-table::
   :header-rows: 1

   * - band box top (um)
     - change
     - result
   * - 629.975
     - rows one short of the die edges
     - 36 cells (six threads) and 3 cells (a replay) failed, all in the row below 629.91
   * - 629.910
     - box on row edges
     - 3 cells in the row below 629.91 failed
   * - 630.180
     - box one row larger at top and bottom
     - 5 cells in the row below 630.18 failed
   * - 629.910
     - placement blockage over the band's top row
     - DPL-0004 (5 cells not in rows) and DPL-0008 (2)

In each case the legalizer put band cells into the topmost row that fits
in the box, and its own check counted them as outside. The same floorplan
with rows over the die's full height placed without this fault in every
earlier run, so the rows are back, and the cut-off VSS rail that the
shorter rows cured stands in ``signoff/pending`` again. The legalizer's
source is not on this machine, so the check's rule was only inferred from
these runs.
