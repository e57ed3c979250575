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

Detailed route and routed timing
--------------------------------

The router ran to its end at 14 threads in about 33 minutes and left 3
markers, all on the south edge where ``clk`` and ``scan_in[6]`` were
placed on the same spot (a short on M5). The floorplan now keeps the
centre for ``clk``; the database was not rebuilt with that change.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
   * - first
     - 16,514 (19,387 in the first pass of ``top_route_tree_wires``)
   * - repair 1
     - 2,832
   * - repair 2
     - 2,264
   * - repair 3
     - 96
   * - repair 4 to 6
     - 13, 12, 12
   * - repair 7 to the end
     - 3

Routed, with the top's own extraction (flow) and flat with both levels'
extraction (``make flat``, ``make targets``):

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - now
   * - top setup at SS (flow)
     - -200.5 ps (sign-off)
     - -103.8 ps (TNS -10,689 ps)
   * - top hold at FF (flow)
     - -45.4 ps
     - -40.4 ps (TNS -5,198 ps)
   * - spine flops from the clock pin at SS (flow)
     - 539 to 667 ps
     - 528.6 to 635.6 ps
   * - tap spread on the routed extraction, SS / FF
     - 9.9 / 10.2 ps
     - 13.1 / 10.7 ps, taps at 339.0 to 352.2 ps at SS
   * - flat setup at SS, func (TNS)
     - -459.5 ps (-37,647 ps)
     - -104.8 ps (-12,874 ps)
   * - flat hold at FF, func / shift
     - -69.0 / -65.5 ps
     - -106.5 / -102.9 ps
   * - flat boundary hold at FF, slice to spine
     -
     - -42.1 ps (TNS -636.6 ps)
   * - insertion delay, flat at SS
     - 714.0 ps
     - 685.2 ps (spine 565.3 to 685.2 ps, slice 497.3 to 600.9 ps)
   * - skew, flat at SS
     - 157.7 ps
     - 187.9 ps
   * - hold buffers / SLVT
     - 3.07% / 17.8%
     - 1.06% / 17.79%

Routing made the spine tree longer and wider than its estimate at the
clock-tree stage (160.3 to 233.7 ps from the tap, about 85 ps later and
50 ps wider after routing), which is review finding DR-25: the trees were
balanced on placement estimates, and the spine tree's wires were routed
on M2 and M3 like any signal. Insertion and skew now miss by more than the
estimate said, and the worst flat hold paths are the read-data input
registers of port 1, whose clock arrives late against the port's minimum
input delay of 0.

A sign-off run of routing, grid, IR, slack, clocks and electrical on this
database (``--only``, not recorded) found setup -95.4 ps at SS (318
endpoints, ``gather_base`` into the read port's address adder), output
setup -54.0 ps at ``m1_axi_arvalid``, hold -69.8 ps at FF (581 endpoints,
``m1_axi_rdata`` into the read-data registers), 241 pins over the 320 ps
slew limit at SS, worst the slice scan outputs at the south pins (2.2 ns,
which the design-wide limit now judges), one pin over its capacitance limit,
39 of 1,312 port registers beyond 5% of the period from the mean at SS,
and the cut-off VSS rail. Clock slew at TT passed. The routing check found
no open net and 5 violations: the three at the clk and scan_in[6] pins,
and two M5 minimum-area markers at the tops of H-tree risers
(``htree_spine_pair_net`` and ``htree_trunk2_net``), which the risers of
run ``htree_risers`` brought and which were not seen before routing. The
drop on VDD at SS is 0.82% (5.2 mV at ``spine_leaf_103``), and VSS is not
measured because its rail is not in one piece. The scan shift simulation
passes on the routed netlists (8 chains, the longest 10,075 flops). DRC,
LVS, equivalence, gate-level simulation and the rest were not run on this
database.

Output register gates
---------------------

Routed, the miss from ``m_axis_join_tready`` into the output register's
one gate enable grew to 103.8 ps. That gate of 545 flops stood 190 ps
ahead of the other flops on the spine tree, so the output register now has
sixteen clock gates of up to 35 flops in its place (commit 7bb7f51). The
gates stand with the leaf buffers and see the clock near the mean. The
bench, mutants and coverage give the same figures as before. The change
was first taken through global route in run ``top_grt_trial``.
