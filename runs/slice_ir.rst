Slice IR drop, read from the first sign-off run
===============================================

Sign-off's static IR analysis of the routed slice (run ``slice_route_spread``,
before its ECO) gave a worst drop of 19.4 mV on VDD (2.77%) and 18.7 mV on
VSS (2.68%), against the slice's share of 0.75% (5.25 mV). Its voltage files
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) were read by node; no grid
was changed. Sign-off feeds the grid only at the top's joins, every 21.6 um
along each M5 strap, and counts 66 mW in the slice, of which 35 mW are the
seven SRAMs at 5 mW each.

.. list-table::
   :header-rows: 1

   * - where
     - VDD drop
     - VSS drop
   * - merge buffer macro
     - 19.4 mV
     - 18.7 mV
   * - key banks 0 to 3
     - 14.2 to 14.5 mV
     - 13.7 to 14.1 mV
   * - ROB macros 0 and 1
     - 10.4 and 9.5 mV
     - 10.7 and 9.0 mV
   * - worst standard cell (east channel, 111.5, 21.9 um)
     - 14.9 mV
     -
   * - nodes over 5.25 mV
     - 21,515 of 261,001
     - 7,591

Every macro is over the share on its own. A macro draws about 7 mA, and
reaches the joins through the 0.12 um M5 straps (3.9 ohm per um at the
0.463 ohm per square that sign-off uses) and the few V4 cuts where they cross
the macro's M4 supply bars. The worst standard cells lie east of the last
VDD strap (x = 102.25 um), where the rails carry the current of the port
registers for the last 10.7 um from one side only. Along y = 21.9 um the
strap itself is at 10.2 mV and the row end at 14.9 mV.

So the straps are too narrow and too far apart where the current is, and a
strap pair is missing near the east edge. The straps are the slice's supply
pins, and the top joins each of them from M6, so a change of their width or
places moves the top's joins too and needs the top built again. That is left
for the next pass; the miss stands in ``signoff/pending``.
