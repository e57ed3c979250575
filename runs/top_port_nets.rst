Top port nets and long wires into the slices
============================================

The worst path of the routed top (run ``top_route_tree_wires``) was
``u_join_out.rel_pull[6]`` into slice 6, at -200.5 ps. Its last net is
driven by a BUFx24 (``wire3519``) at the band and runs 342 um down the
channel beside slice 6 on M3, with 74.8 fF and 1,556.6 ps of slew at the
slice pin:

.. code-block:: text

     2   74.8   20.9   45.7  861.7 v wire3519/Y (BUFx24_ASAP7_75t_R)
              1556.6  515.7 1377.4 v u_slice6/rel_pull (hj_slice)

Nothing repaired it, because nothing limited it. The slice's timing views
carry no slew limit on their pins, and the top's constraints set none, so
the far end of a net into a slice was never checked. The driver's own pin
saw only 20.9 ps. The same database, read with the new constraints and
the platform's average wire estimate, shows 630 slice input pins over 320
ps, the worst at 1,552.8 ps (``u_slice6/rec_valid``).

The top's constraints now set the library's 320 ps on the whole design, so
that repair at placement and after global route buffers these nets.

The first detailed route also left over 2,500 markers in the channel
between pairs 1 and 2 (y = 424 to 436 um), 957 of them on a single net,
``m_axis_join_tdata[21]``. Its port buffer stood at (151.9, 297.3) um in
the spine column, beside its register, while its pin is at (294.9, 510.4)
um. The placer puts a port buffer next to its register, because the slices
leave it no row near the pin, and the global router then took many of these
nets through the channels on M2 and M3.

Placement now holds the buffers of the east and west ports at the spine
column's edge at their pins' heights during global placement (1,244
buffers), and releases them for legalization. The wire to the pin then
runs straight over the slice on M6, and the port register is drawn toward
the buffer.

Both changes were judged on the old netlist with a plain global route
(no clock tree, adjustments as in the flow, 30 congestion iterations). The
new placement has both changes, the old one neither.

.. list-table::
   :header-rows: 1

   * - figure
     - old placement
     - new placement
   * - placed WNS after repair (ps)
     - -0.1
     - -0.7
   * - port nets' wire, all layers (um)
     - 323,237
     - 178,903
   * - port nets' wire on M2 to M5 (um)
     - 157,325
     - 32,820
   * - port nets' wire on M6 (um)
     - 115,188
     - 142,819
   * - total wire (um)
     - 1,500,172
     - 1,417,858
   * - M3 usage
     - 31.75%
     - 28.01%
   * - overflow
     - 0
     - 0

Not run yet: the clock tree, the global route of the flow with its
repair, and a detailed route of the new placement, so the effect on the
channel markers and on the routed slack is not measured.
