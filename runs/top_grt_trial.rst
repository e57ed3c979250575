Top to global route with split output gates, held end-row buffers and clock layers
==================================================================================

We took the top of run ``top_closure`` through global route again, with the
slice views of ``slice_closure`` unchanged, to judge three changes before the
release build. Figures are at SS with 5% derates, hold at FF, on the
flow's own estimates (placement, then global route).

Causes
------

The routed top of ``top_closure`` missed setup by 103.8 ps from
``m_axis_join_tready`` into the output register's one clock gate, which
drove 545 flops through leaves and mid buffers of its own and so stood
190 ps ahead of the other flops. Its scan outputs reached 2.2 ns of slew,
because their port buffers stood up to 550 um from the south pins (for
example ``output1335`` at (128.1, 550.5) um for ``scan_out[1]``), and the
constant outputs of both read ports hung on one tie cell in the middle of
the column through synthesis buffers that nothing held near the pins. And
the spine tap's net to the mains was routed on 81 um of M3 and 169 um of M5:
107.3 ps routed against 53.0 ps estimated (run ``boundary_hold``).

Changes
-------

- The output register has 16 gates of up to 35 flops (RTL). In the tree
  they stand with the leaf buffers. As SLVT ICGx2 they drove their flops
  late and the trunks were trimmed towards 567.1 ps, so they are ICGx8DC.
- Port buffers on the north and south edges, and the synthesis buffers of
  the constant outputs, are held at their pins through global placement,
  as the east and west port buffers already were (1,379 cells in place of
  1,244). Every tie load gets its own tie cell (31 TIELO, 17 TIEHI).
- Global route keeps clock nets on M4 to M7. Alone, on the old clock tree
  database, this took the worst setup before repair from -19.3 to -6.1 ps
  and the hold at FF from -18.0 to -7.5 ps, and the spine flops' spread on
  the global-route estimate from 113.7 to 94.9 ps.

A hold margin of 30 ps in place of 5 ps was tried as well. At the clock
tree stage it found 10,025 endpoints short and stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 10025 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10184 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

So the margin stays at 5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_closure``
     - this run
   * - placement, setup after repair
     - -2.9 ps
     - -1.5 ps
   * - spine tree from its tap (CTS estimate)
     - 160.3 to 233.7 ps, mean 191.5 ps
     - 155.8 to 215.1 ps, mean 187.7 ps
   * - trunk trim target
     - 507.9 ps
     - 515.0 ps
   * - clock tree stage, setup before repair
     - -449.1 ps
     - -272.8 ps
   * - clock tree stage after repair, setup / hold
     - -85.5 / +2.3 ps
     - -0.8 / +2.1 ps
   * - hold buffers at the clock tree stage
     - 922 (0.85%)
     - 945 (0.86%)
   * - global route before repair, setup / hold
     - -19.3 / -18.0 ps
     - +3.1 / -11.4 ps
   * - global route after repair, setup (TNS)
     - -42.9 ps (-42.9 ps)
     - -6.8 ps (-11.7 ps)
   * - global route after repair, hold (TNS)
     - -6.7 ps (-22.5 ps)
     - -6.5 ps (-15.2 ps)
   * - pins over the slew limit after global route
     - 82
     - 4, worst ``scan_out[7]`` at 410.2 ps

The pins still over the limit:

.. code-block:: text

   scan_out[7]                           320.00  410.18  -90.18 (VIOLATED)
   m0_axi_arburst[0]                     320.00  351.87  -31.87 (VIOLATED)
   m1_axi_araddr[39]                     320.00  328.73   -8.73 (VIOLATED)
   m_axis_join_tdata[206]                320.00  326.06   -6.06 (VIOLATED)

The trial was not routed in detail. The same scripts build the top of the
release run, whose record gives the routed figures.
