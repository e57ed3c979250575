Slice: first synthesis and the sort batch
=========================================

The slice was synthesized flat at the slow corner (SS, 0.63 V, 100 C) for
0.9375 ns with ``make slice-synth``: no adder map, Yosys's ``-noabc``, then
ABC's delay script over LVT, RVT and SLVT, with flops in LVT and DFFHQx4
barred. Flops keep the names of their registers.

First count
-----------

The first run, on the slice RTL as it first landed, gave 31,820 cells
(101 clock gates, 8,712 flops, 21% SLVT) against the estimate of about
22,000. The RTL was still changing, so the trial below used one copy of it
(``build/synth/snapshot``), with the committed package's ``SORT_BATCH``
replaced by a scratch copy for each size (``SYNTH_PACKAGE``). The macros are
not counted.

.. list-table::
   :header-rows: 1

   * - ``SORT_BATCH``
     - cells
     - flops
     - SLVT
     - Yosys time
   * - 4
     - 25,719
     - 7,055
     - 14.3%
     - 76 s
   * - 8
     - 33,198
     - 8,456
     - 16.5%
     - 108 s
   * - 16
     - 50,827
     - 12,654
     - 21.4%
     - 177 s

A batch of 4 is nearest 22,000, and still 17% over it. At 16 the slice is
over the planned 44,000 cells of the locked limits, though still under the
size check's bound of 1.5 times that. The package now sets 4, and the
slice synthesizes to 25,710 cells (7,054 flops, 19% SLVT after placement).

Where the cells are
-------------------

Each unit was synthesized alone from the same copy, at a batch of 8:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - estimate
   * - ``hj_batch_sort``
     - 12,432
     - 2,544
     - 7,500
   * - ``hj_rob``
     - 10,037
     - 3,479
     - 6,500
   * - ``hj_key_table``
     - 6,592
     - 1,288
     - 3,500
   * - ``hj_slice_ports``
     - 2,529
     - 938
     - 2,500
   * - ``hj_merge``
     - 1,784
     - 208
     - 3,000

The sorter grows with the batch (about 1,900 cells a pair between 4 and
8, and 2,200 between 8 and 16). The reorder buffer and the key table are
over their estimates at any batch size. In the ROB most flops are the write
buffer (four beats of 256 bits) and the per-slot state, and in the key
table the 1,024 valid bits with their per-set counters.

Not checked
-----------

The counts are of synthesis only. Scan adds no cells, since every flop is
replaced one for one, but it adds about 0.07 um2 a flop. Placement added
1,600 to 1,900 buffers and resized cells (see the placement record).
