Slice: M4 shorts at the SRAM pins
=================================

The slice's route stage and its ECO stage both ended with the same two
router markers, M4 shorts between a net and the obstruction of the SRAM
that the net drives:

.. code-block:: text

   violation type: Short
           srcs: inst:u_merge.u_buffer.u_macro net:u_merge.buffer_write_data\[4\]
           bbox = (58.6930, 93.6960) - (58.7080, 93.7200) on Layer M4
   violation type: Short
           srcs: inst:u_key_table.g_bank\[3\].u_bank.u_macro net:net3544
           bbox = (18.8530, 173.4720) - (18.8560, 173.4960) on Layer M4

The router reached them after its fourth repair pass and kept them through
every later pass, to the 64th. This run (``slice_sram_pin_shorts``) traced them to a V4
via placed on the pin, blocked the M5 tracks where that can happen, and
routed the slice again from the unchanged global route through the ECO
stage.

Cause
-----

Every signal pin of ``fakeram_256x64`` is a 24 by 24 nm square on M4 at the
macro's west edge, the east edge once the macro is placed in MY, and the
macro's LEF obstructs M1 to M4 over its whole outline, the pins included.
The pins lie on M4 tracks (the floorplan puts the macros on a 2.16 um grid
in y), so a wire reaches each of them straight along its track. Pin access
found only that way in: 1,320 access points on the macros, all planar and
none for a via.

Both nets come down on M5 in the gcell column that holds the pin, and the
router put the V4 via on the M5 track that runs through the pin itself.
These lines are taken from the two nets in the routed DEF:

.. code-block:: text

   - net3544 ( u_key_table.g_bank\[3\].u_bank.u_macro wd_in[56] ) ( hold3544 Y )
     NEW M4 ( 18868 173484 0 ) ( 18876 * )
     NEW M5 ( 18876 173484 ) ( * 180348 )
     NEW M4 ( 18876 173484 ) VIA45
   - u_merge.buffer_write_data\[4\] ( u_merge.u_buffer.u_macro wd_in[4] ) ( _32103_ Y )
     NEW M4 ( 58716 93708 ) ( 58720 * 0 )
     NEW M5 ( 58716 65148 ) ( * 93708 )
     NEW M4 ( 58716 93708 ) VIA45

The via's M4 enclosure is 46 nm long along the M4 track, nearly twice the
pin, so a via on a track that crosses the pin reaches past the pin's inner
edge into the obstruction. The markers are exactly that overhang: the
enclosure of the via at x = 18.876 um starts at 18.853 um, 3 nm inside the
pin's edge at 18.856 um, and the one at 58.716 um starts at 58.693 um, 15 nm
inside 58.708 um. The router did not move either via, although the next M5
track outside each macro (18.924 and 58.764 um) was free there, so it
evidently does not count that overhang while it searches.

Which track crosses a pin depends on where the macro's edge falls on the M5
grid (0.048 um pitch from 0.012 um). Every via on a macro's pins stays
clear of its obstruction only when one M5 track lies within 1 nm of the pin
edge (24 nm pins) or 11 to 13 nm inside it (the ROB macros' 36 nm pins).
No macro of the slice is placed like that:

.. list-table::
   :header-rows: 1

   * - macro
     - pin edge x (um)
     - pin width (nm)
     - M5 track over the pin (um)
     - overhang of a via there (nm)
   * - key banks 0 to 3
     - 18.880
     - 24
     - 18.876
     - 3
   * - merge buffer
     - 58.732
     - 24
     - 58.716
     - 15
   * - ROB macros 0 and 1
     - 93.946
     - 36
     - 93.900
     - 33

The ROB macros had no marker only because the router never chose their
track. The track at 93.948 um, 2 nm outside their edge, carries a via on a
pin in the ECO stage before and in the route stage after the fix, and it is
clean.

Fix
---

``flow/slice/grt.tcl`` now finds, for every macro, the M5 tracks whose V4
via would overlap a signal pin and reach past it into the macro, from the
pins' placed shapes, the enclosure of ``VIA45`` and the M5 track grid, and
blocks each of them on M5 over the macro's height (7 tracks, one for each
macro). A via for such a pin then lands on the next track outside the macro
and reaches the pin along M4, which is the access that pin access found.
Each blockage is one M5 wire wide, so its neighbours keep their spacing.

Moving each macro in x until its pin edge sits in a clean position on the
M5 grid would also serve, but it would take the macros off the 54 nm site
grid that the floorplan keeps them on, and the whole slice would be placed
and routed again.

Global route does not count a blockage that narrow. Its resources, demand,
wire length and timing are the same as before to the digit, and the guide
file is identical, so the detailed route is the only part of the flow that
sees the change.

Results
-------

The route and ECO stages ran at eight threads on the same global route as
runs ``slice_closure`` and ``slice_eco_reroute``. With the blockages, both
nets reach their pins on M4 from a via one M5 track further out (19.020 and
59.004 um).

.. list-table::
   :header-rows: 1

   * - figure
     - before (``slice_eco_reroute``)
     - after
   * - global route overflow, wire length
     - 0, 402,357 um
     - 0, 402,357 um
   * - route stage, markers after each pass
     - 8,176, 897, 370, 12, 2, then 2 to the end
     - 8,199, 902, 366, 8, 0
   * - ECO stage, markers after each pass
     - 7,998, 851, 355, 20, 2, then 2 to the end
     - 7,926, 930, 440, 5, 0
   * - vias on SRAM pins, route / ECO (reaching into the obstruction)
     - 2 (2) / 3 (2)
     - 1 (0) / 0
   * - ECO stage, setup at SS / hold at FF (flow)
     - +15.7 / +2.0 ps
     - +15.0 / +1.0 ps
   * - sign-off setup at SS / hold at FF
     - +7.7 / +2.0 ps
     - +5.5 / +1.0 ps
   * - sign-off routing
     - shorts 2, router markers 2
     - shorts 0, router markers 0

Sign-off ran on the new ECO database after ``make slice-finish slice-gds``,
each check in a folder of its own (``signoff run signoff/hj_slice.toml
--only routing``, then ``slack``, ``drc``, ``electrical``, ``equiv`` and
``lvs``). The routing check found no marker, short or open, and failed
only on its pending row, which has nothing left under it. Slack,
electrical, equivalence and LVS passed, and DRC passed in the 48 of 240
windows that the deck draws. The GDS writer ignores the new M5 blockages
(``No mapping for layer 'M5', purpose 'BLK'``), so they do not reach the
layout.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 195 s
           fail pending/*: nothing fails under the pending row hj_slice:routing: remove the row
   PASS  slack        36 of 36 items passed, 112 s
   PASS  drc          3 of 3 items passed, 334 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 85 s

Setup at SS is now +5.5 ps at ``u_ports.rd_data_q[52]`` and hold at FF
+1.0 ps at a scan input in the ROB slot metadata
(``u_rob.g_meta[54].stored[15]/SI``). They moved by 2.2 and 1.0 ps
because every net was routed again. The repair made as many changes as
before (104 slew buffers, 10 cells swapped in Vt, 88 hold buffers, 354
nets), but it read the new extraction, so a few hold buffers sit on other
nets and the netlist is not the one of run ``slice_eco_reroute``.

Not checked
-----------

- The row ``hj_slice:routing`` in the pending list still stands and must
  be removed before the routing check can pass.
- The abstract and timing views were not written again from the new
  database, and the top was not rebuilt on them.
- Clocks, IR drop, power, gate-level simulation and the other checks were
  not rerun on the new database.
- Both stages ran while a top route shared the machine, so their times
  (route 24.8 min, ECO 29.2 min) are not comparable with earlier runs.
- Moving the macros onto a clean position of the M5 grid was not tried.
