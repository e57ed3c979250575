Top rebuilt for closure
=======================

The top was built again from the new spine RTL (the join merger's skid
entry and one-hot select, the read port without its unreachable write),
synthesized without state-machine recoding, with the slice views of run
``slice_closure``. The back end changed in these places:

- a design-wide slew limit of 320 ps and the east and west port buffers
  held at the spine column's edge through global placement (run
  ``top_port_nets``);
- one riser per H-tree driver pin (run ``htree_risers``);
- the spine tree built level by level below its tap (run ``clock_trees``);
- the denser mesh and the slice pins at the joins (run ``power_grid``),
  with the rows over the die's full height (run ``top_band_legalizer``).

Stage by stage at SS (hold at FF), against the first pass:

.. list-table::
   :header-rows: 1

   * - stage
     - first pass (``top_route_tree_wires``)
     - now
   * - placement, setup after repair
     - -0.1 ps
     - -2.9 ps (11 endpoints in ``u_join_out``)
   * - H-tree taps, spread SS / FF (own extraction)
     - 1.1 / 1.3 ps, insertion 317.3 ps
     - 2.7 / 2.4 ps, insertion 317.8 ps
   * - spine tree from its tap (CTS estimate)
     - 207 to 335 ps (routed)
     - 160.3 to 233.7 ps, mean 191.5 ps
   * - spine flops from the clock pin (CTS estimate)
     - 539 to 667 ps (routed)
     - 443.9 to 516.3 ps
   * - clock tree stage after repair, setup / hold
     - -101.0 / +1.2 ps
     - -85.5 / +2.3 ps
   * - global route, before repair, setup / hold
     - -130.5 / -67.3 ps
     - -19.3 / -18.0 ps
   * - global route, after repair, setup (TNS)
     - -25.3 ps (-69.9 ps)
     - -42.9 ps (-42.9 ps, one endpoint)
   * - global route, after repair, hold at FF (TNS)
     - -29.5 ps (-437 ps)
     - -6.7 ps (-22.5 ps)
   * - overflow, M3 usage
     - 0, 31.5%
     - 0, 30.0%
   * - SLVT
     - 17.8% (routed)
     - 17.8%

The one setup miss left at global route is ``m_axis_join_tready`` into
the output register's clock gate:

.. code-block:: text

                      533.4  533.4   clock network delay (propagated)
                      420.0  953.4 v input external delay
     2   27.3   37.0   75.7 1208.2 v _31924_/Y (OR2x6_ASAP7_75t_SL)
               156.9   50.3 1258.6 v u_join_out.u_out_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
                      344.4 1281.9   clock network delay (propagated)
                      -78.8 1173.1   library setup time
                             -42.9   slack (VIOLATED)

The input delay counts from the mean clock arrival at the registers (533.4
ps), while the gate, which clocks 545 flops through its own buffers, sits
190 ps earlier on the tree. The skid entry took tready off the wide
enable, but one gate still has to take it. Gates at the leaf level, one for
a few dozen output flops, would see the clock near the mean; that is an
RTL change for the next pass.
