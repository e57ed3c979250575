Spine clock tree: estimate against routed parasitics
===================================================

The release build (run ``release_1_0``) leaves the latest flop 674.8 ps from
the clock pin and the skew at 183.5 ps, against 590 ps and 100 ps, while its
clock tree stage estimated 567.7 ps and 72.4 ps. This run measured where the
difference comes from. It timed the spine's 8,805 clock pins of that build
at SS, midway between early and late, on three sets of parasitics:

- the clock tree database, with the stage's own estimate (clock wires on M4
  and M5, the H-tree from its own extraction);
- the global-route database, routed again in the session with the stage's
  layer settings and the H-tree's own extraction read over it;
- the routed database with the finish stage's extraction.

No flow file was changed. The scripts ran outside make on copies of the
release's databases.

Results
-------

.. list-table::
   :header-rows: 1

   * - clock pins (ps from the pin, SS)
     - count
     - clock tree estimate
     - global route
     - routed
   * - every spine flop
     - 8,805
     - 476.4 to 536.0
     - 483.7 to 566.2
     - 524.1 to 630.4
   * - join merger FIFO (``u_join_out.g_fifo``)
     - 2,180
     - 482.9 to 536.0
     - 486.6 to 559.7
     - 532.6 to 630.4
   * - output register (``u_join_out.g_out``)
     - 545
     - 491.4 to 534.5
     - 499.8 to 566.2
     - 536.6 to 623.9
   * - order queue entries
     - 2,560
     - 476.4 to 513.8
     - 485.8 to 525.1
     - 524.1 to 575.7
   * - read ports and their entries
     - 1,675
     - 495.7 to 525.1
     - 502.6 to 537.2
     - 542.6 to 591.9
   * - spine tap (``htree_spine_tap/A``)
     -
     - 316.2
     -
     - 348.2
   * - slice taps
     - 8
     - 315.1 to 317.8
     -
     - 333.8 to 338.5

Every group moves by 50 to 65 ps on average from the estimate to the routed
extraction, and the FIFO and output register, below the large gates, by up
to 95 ps. The global route accounts for less than half of it.

The clock path of ``u_join_out.g_fifo[2].stored_inverted[25]`` shows where
the time goes (SS, late):

.. code-block:: text

   stage                              estimate        routed
   htree_root/Y                       51.7 ps 51 fF   64.2 ps 58 fF
   htree_spine_tap/Y                  47.4 ps 56 fF   54.5 ps 69 fF
   spine_main_1/Y                     45.3 ps 36 fF   51.4 ps 40 fF
   u_entry_gate.u_icg/GCLK            49.5 ps 41 fF   50.3 ps 56 fF, slew 79.5 ps
   spine_gate_mid_2_3/Y               44.4 ps 23 fF   81.5 ps 29 fF
   spine_gate_leaf_2_17/Y             30.1 ps 30 fF   31.8 ps 31 fF
   clock pin                          495.1 ps        586.0 ps

Diagnosis
---------

Two causes add up.

- The H-tree is 20 ps later at the slice taps and 32 ps later at the spine
  tap once the rest of the top is routed beside it. Its own extraction has
  no neighbours. In the routed extraction the root net carries 13.7 fF of
  coupling capacitance (of 52.2 fF) and the spine pair net 11.3 fF (of
  22.8 fF), from the read-data and joined-row wires that share M6 and M7
  with the tree. The spine's branch runs up the crowded column, so it gains
  more than the slice branches, and the tap spread grows from 2.7 ps to
  14.4 ps.
- Below the tap, the spine tree's nets carry 10 to 35% more capacitance
  routed than estimated, and the large gates' nets most. The ICGx8DC's
  output slew rises from 62 ps to 80 ps, which nearly doubles the delay of
  the mid buffers below it. The estimate models a clock net by its
  placement Steiner tree on M4 and M5 with no coupling.

Both trees were balanced on the estimate, so the routed spine flops spread
over 106 ps where the estimate spread them over 60 ps, and every spine flop
moves later against the slice flops. That is the skew miss. The insertion
miss is the same shift on top of a tree that had only 22 ps left at the
estimate.

What follows
------------

- The H-tree's wires need room on M6 and M7 where they run beside the buses,
  so that the routed tree matches its own extraction (keep-out tracks along
  the tree wires, or the tree on tracks that the buses do not use).
- The spine tree must be balanced on parasitics that include routing:
  the tree can be routed and extracted before the trimming step, or the
  clock wire estimate can be scaled by the measured ratio. Neither was
  tried in this run.
- The large gates' mid buffers should sit on a lower-slew net (a buffer
  stage between the gate and the mids, or a stronger gate).

The same shift makes the top's hold miss at the read-port input registers
worse, because the register clock arrives later against an input that does
not move. The ECO stage repairs that on the routed database.
