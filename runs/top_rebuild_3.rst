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

Not finished
------------

The detailed route left 17,248 markers after its first pass and 3,160
after its second (16,803 and 2,843 in ``top_rebuild_2``), at about 28
minutes a pass with other work on the machine. It would not have reached its
end within the session, so it was stopped there, and no routed sign-off,
LVS, IR or flat timing ran on this floorplan. The grid, LVS and IR rows of
``signoff/pending`` therefore stand.
