H-tree risers
=============

The routing check of the routed top (run ``top_route_tree_wires``) found
12 cut shorts on H-tree nets. Each lay at the output pin of a buffer that
drives more than one branch: the root (three branches) and the two quarter
buffers (two each). Every branch climbed from the pin to M5 on a via stack
of its own, so the stacks stood on top of each other.

The tree script now gives each driver pin one riser from M1 to M5, and
every branch of that net starts from its top. The tree was built again on
the placed top of that run and its via places counted net by net.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - duplicate cuts on tree nets
     - 16 (root 8, quarters 4 each)
     - 0
   * - via places on tree nets
     - 224
     - 224
   * - tap spread, SS / FF (ps)
     - 1.1 / 1.3
     - 1.1 / 1.5
   * - insertion to the taps at SS (ps)
     - 317.3
     - 319.0

The routing check itself was not run on the new tree, because that needs
a routed top.
