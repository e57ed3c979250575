Top rebuilt with the core off the die edges
===========================================

Run ``top_rebuild_2`` still had the release's floorplan, whose bottom row
puts its VSS rail on the die edge, so sign-off found 359 VSS pins and shapes
cut off and LVS an open VSS. This run built the top again at commit c34d570,
with the core one row in from the die's bottom and top edges (run
``top_edge_rail``), on the same slice views and with the same clock changes
as ``top_rebuild_2``. It ran in a build folder of its own at the Makefile's
thread counts.

Flow
----

.. code-block:: text

   cts: 2975 ungated flops on 104 leaves, 526 small, 2 split and 5 large gates, 70 branches, 15 trunks, 4 mains
   cts: 0 pad buffers, spine tree 167.1 to 228.9 ps, mean 200.7 ps over 8805 flops
   clock tree slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
   clock tree fast: setup WNS 141.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
   hold buffers: 1355, 98.8 of 8011.9 um2 (1.23%)
   global route slow: setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   global route fast: setup WNS 178.9 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -12.1 ps

Global route had no overflow. Placement, tree and global route read within
a few picoseconds of ``top_rebuild_2``.

Grid
----

Sign-off's grid check ran on the global-route database
(``-D final_stage=grt``):

.. code-block:: text

   connected/VDD pass 0 pins and shapes are cut off
   connected/VSS pass 0 pins and shapes are cut off
   pins fail 538 supply pins are on no net of their kind (global_connect ties cells that were added late)

On the routed top of ``top_rebuild_2`` the same check found 359 VSS pins and
shapes cut off. The 538 pins belong to buffers that the repair after global
route added, which the route stage connects with ``global_connect`` before
it writes its database, so that item says nothing about the floorplan.

Route and sign-off
------------------

The first attempt at the detailed route was stopped after its second pass
(17,248 markers after the first, 3,160 after the second, at about 28
minutes a pass with other work on the machine). A second attempt from the
same global-route database ran to its end at 14 threads, in 94 minutes with
other runs on the machine, and left no marker:

.. code-block:: text

   route: 0 DRC markers after detailed routing
   routed slow: setup WNS -66.6 ps, TNS -4653.0 ps, hold WNS -16.0 ps, TNS -455.0 ps
   routed slow: 8805 spine flops, clock 510.1 to 585.3 ps from the pin, mean 550.5 ps
   routed slow: tap spread 3.9 ps
   routed fast: setup WNS 155.8 ps, TNS 0.0 ps, hold WNS -39.7 ps, TNS -7969.9 ps

The flow's figures come from its own extraction of the routed top, with the
slice views. The worst setup path runs from ``u_read_port1.skid_valid`` into
the read port's request entries, through a BUFx3 that drives 47.7 fF with a
210 ps edge, and its capture clock arrives 59.6 ps before its launch clock.

Sign-off then ran its grid, LVS and IR checks on the routed top, each in an
output folder of its own. Every item passed, and each check failed only on
its pending row, which had nothing left under it:

.. code-block:: text

   grid  connected/VDD pass 0 pins and shapes are cut off
   grid  connected/VSS pass 0 pins and shapes are cut off
   grid  pins pass 0 supply pins are on no net of their kind
   lvs   shorts pass 0 shorts
   lvs   opens pass 0 of 49944 nets open
   ir    drop/VDD pass 0.95603 % (at most 1.5), 6.02 mV at spine_leaf_64 (167.562, 557.82)
   ir    drop/VSS pass 0.84413 % (at most 1.5), 5.32 mV at wire3060 (127.386, 521.37)

The VSS drop is measured for the first time, since the rail is now in one
piece. The pending rows for grid, LVS and IR are removed.

Not run
-------

Sign-off's DRC check was started on the flat GDS of this top and stopped
after 15 minutes, because its parallel deck windows slowed the detailed route
of the next top. Slack, clocks, electrical, routing and flat timing did not
run on this top, since the spine tree was changed next (run
``top_rebuild_4``).
