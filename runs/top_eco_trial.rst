Top ECO on the release's routed top
===================================

The top's hold miss at FF sits at the read ports' data registers, whose
clock routing made later than its estimate (run ``clock_routed_estimate``),
and 175 pins break the slew limit. Both are left for an ECO on the routed
database. ``flow/top/eco.tcl`` does for the top what the slice's stage does:
it extracts the routed top, repairs slew, setup and hold at both corners
with the H-tree and its buffers held untouched, legalizes only new and
resized cells, and routes every net but the H-tree's again on its guides.
It ran once on a copy of the release's routed top (run ``release_1_0``), at
14 threads, with the release's slice views. The stage is in the flow but
not in the default build (``TOP_FINAL_STAGE=eco`` selects it).

Repair
------

.. code-block:: text

   eco, before slow: setup WNS -72.5 ps, TNS -987.4 ps, hold WNS -14.8 ps, TNS -720.7 ps
   eco, before fast: setup WNS 158.4 ps, TNS 0.0 ps, hold WNS -40.7 ps, TNS -8182.6 ps
   [INFO RSZ-0034] Found 309 slew violations.
   [INFO RSZ-0038] Inserted 215 buffers in 309 nets.
   [INFO RSZ-0094] Found 46 endpoints with setup violations.
   [INFO RSZ-0051] Resized 40 instances: 12 up, 0 up match, 0 down, 28 VT
   [INFO RSZ-0046] Found 810 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -40.655 | -8186.290 | u_read_port1.rd_data[232]$_DFF_P_/D
   final |       0 |      19 |            0 |    +0.1% |  -3.103 |  -8.163 | u_read_port1.rd_data[101]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   column: 1326 cells pulled into the spine column
   eco: 4723 nets changed by the repair

With both corners in one session, the stage's own extraction reads the
hold miss at FF as -40.7 ps, near sign-off's -42.8 ps, where the finish
stage's one-corner timing reads -72.4 ps. Nineteen hold buffers on the
read-data nets took it to -3.1 ps. The setup repair warned RSZ-0075
(``makeBufferedNet failed``) on a few drivers, among them
``u_reg_bridge.gather_base[11]``, the start of the worst setup path. The
repair judged the new nets without wire (EST-0027) until the route.

The column step pulled 1,326 cells where the repair had added or resized
278. Why the other cells were outside the column rows is not known yet.

Route
-----

The router ran to its end and left no marker, in 31 passes, from 18,796
markers after the first (the route stage's had 16,495) to 0:

.. code-block:: text

   18796 3999 3039 153 46 38 38 7 6 6 6 1 1 1 1 1 5 3 3 1 1 1 1 1 1 1 1 1 1 1 2 0
   eco: 0 DRC markers after detailed routing
   Design area 183539 um^2 72% utilization.
   vt SL   7706 cells  16.4%
   eco: 6873.65 s 31143696 KB

The whole stage took 1 hour 55 minutes and 31.1 GB, with other runs on the
machine. Standard-cell area grew from 183,323 to 183,539 um2 (design area,
with the macros).

Timing
------

The finish stage ran on the ECO's database (``TOP_FINAL_STAGE=eco``), with
its own one-corner timing:

.. list-table::
   :header-rows: 1

   * - flow's routed timing
     - route stage (``release_1_0``)
     - after the ECO
   * - setup WNS at SS (ps)
     - -72.5 (TNS -987.4)
     - -279.4 (TNS -22,177.3)
   * - hold WNS at FF (ps)
     - -72.4 (TNS -26,220.0)
     - -70.9 (TNS -3,556.8)
   * - setup WNS at FF (ps)
     - +122.9
     - +20.2
   * - tap spread at SS (ps)
     - 14.4
     - 14.2

The hold TNS fell by seven eighths, but setup broke. The worst path now runs
from ``u_ahb_regs.address[9]`` into ``u_reg_bridge.gather_base[9]`` through
wires of 87 and 94 ps, so cells of that path were moved. The likely cause
is the 1,326 cells that the column step pulled and the legalizer then
placed, where only the 278 new and resized cells should have moved. The
stage therefore stays out of the default build, and sign-off was not run
on its database. Next, the cells that moved are to be listed and held, and
the stage run again.

Cause found later
-----------------

The column step was not the cause. A comparison of the two databases,
instance by instance, found only 3 of the route stage's cells at another
place after the ECO, none by more than 1 um, and 2,945 new cells. The worst
path of the flow's timing (the AHB path above is only the worst of its
path group) runs from ``m1_axi_rdata[158]`` into the read port's data
register:

.. code-block:: text

     1   80.7  328.4  327.1 1312.3 ^ m1_axi_rdata[158] (in)
     1    1.0   46.3  154.5 1466.8 ^ hold11169/Y (BUFx2_ASAP7_75t_R)
     ...
                            -279.4   slack (VIOLATED)

The hold repair put its buffer on the port's own net, ahead of the port
buffer that the placement holds at the column edge. The repair judged the
new net without wire, and routed again the port net carried 80.7 fF where
it had carried 13.8 fF. The stage now holds every port net (commit
229f94e), so that hold buffers go in behind the port buffers. It has not
run again.

