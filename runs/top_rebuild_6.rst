Top with both base copies, placed ties and cloned output gates
==============================================================

Run ``top_rebuild_5`` left four top-level misses, each with a traced cause:
setup -53.5 ps into the read port's address sum, because synthesis merged
the two ports' ``GATHER_BASE`` copies; hold -15.9 ps at FF at the probe
stream's input registers, which the global route's hold margin did not
cover; 74 slew pins, the worst at the constant outputs; and 73.6 ps of
clock slew at TT below three of the output register's gates. This run
builds the top again from synthesis on the same signed-off slice (commits
adfda3b and c05380b).

Changes
-------

- Synthesis marks the flops that drive a signal with a ``keep`` attribute
  as kept, so ``opt_merge`` leaves both ports' copies. The top netlist has
  ``u_read_port0.base`` and ``u_read_port1.base``, and the slice netlist is
  the same to the byte.
- The constant outputs' tie cells were pushed past the band's ends, 200 um
  from their loads. Tie cells are of LEF class ``CORE TIELOW`` or
  ``CORE TIEHIGH``, and the placement's region step took only ``CORE``
  cells, so the ties belonged to no region and the placer kept them out of
  the fenced band. They now join the region at their height. The constant
  outputs' synthesis buffers leave the band's group and become BUFx4 port
  buffers at their pins.
- An output register gate of more than 20 flops is cloned, one gate for
  each group of about 18 flops, at the same level of the tree.
- The repair after global route takes a 40% slew margin (20% before), and
  its hold repair takes the minimum input delay of every ``clk`` input 40
  ps early, where only the read ports had 30 ps.

Placement, as checked on the placed database:

.. code-block:: text

   m0_axi_araddr[2] pin 437.12: _49547_ BUFx4_ASAP7_75t_R @127.71,437.13 <- TIELOx1_ASAP7_75t_L@127.17,436.86
   m1_axi_arburst[0] pin 412.416: _49461_ BUFx4_ASAP7_75t_R @127.71,412.29 <- TIEHIx1_ASAP7_75t_L@127.278,412.29

Flow
----

.. code-block:: text

   cts: 3044 ungated flops on 107 leaves, 481 small gates, 77 split gates and gate clones, 5 large gates, 67 branches, 32 trunks, 9 mains
   cts: 0 pad buffers, spine tree 152.5 to 244.2 ps, mean 216.9 ps over 8874 flops
   insertion slow: 8874 spine flops, 489.3 to 582.7 ps from the clk pin, mean 554.1 ps, tap 337.6 ps
   global route slow: setup WNS -12.3 ps, TNS -178.5 ps, hold WNS 10.9 ps, TNS 0.0 ps
   global route fast: setup WNS 180.9 ps, TNS 0.0 ps, hold WNS -2.0 ps, TNS -2.9 ps
   route: 0 DRC markers after detailed routing
   routed slow: setup WNS -103.3 ps, TNS -2003.7 ps, hold WNS 11.8 ps, TNS 0.0 ps
   routed slow: 8874 spine flops, clock 457.1 to 534.4 ps from the pin, mean 509.7 ps
   routed slow: tap spread 14.2 ps
   routed fast: tap spread 13.8 ps

The global route had no overflow. The detailed route ran to its end with
no marker in about 103 minutes at 14 threads, with a CI run on the machine
for part of it. At the tree stage the top's hold buffers took 1.09% of its
cell area, and 15.6% of its cells were SLVT.

The placement came out differently from run ``top_rebuild_5`` in one
respect that matters. The order queue's 3,115 flops lie over 165 um of the
band (y 354.5 to 518.9 um), where they lay over 117 um before (y 406.1 to
523.5 um), and the join merger moved up to make room. More of the order
queue's five-flop gates then spread beyond 30 um and went through split
buffers (77 split gates and clones against 36), and the spine tree's flops
spread over 152.5 to 244.2 ps from the tap, against 167.4 to 216.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_5``
     - this run
   * - sign-off setup, ``func``
     - -53.5 ps (75 endpoints, TNS -1,035 ps), read port address sum
     - -103.3 ps (110 endpoints, TNS -2,117 ps), order queue read path
   * - sign-off hold at FF
     - -15.9 ps (46 endpoints)
     - -3.2 ps (3 endpoints, order queue scan inputs)
   * - sign-off electrical
     - 74 slew pins, worst 400.8 ps
     - **passes** (row removed)
   * - sign-off clocks
     - clock slew 73.6 ps at TT on 60 pins
     - **passes** (row removed)
   * - sign-off routing, equivalence, structure
     - pass
     - pass
   * - sign-off levels
     - passes
     - passes
   * - flat insertion delay (at most 590 ps)
     - 576.9 ps
     - 572.3 ps
   * - flat skew (at most 100 ps)
     - 68.2 ps
     - 83.7 ps
   * - flat setup, ``func``
     - -53.5 ps; boundary -1.6 ps
     - -103.3 ps (TNS -2,111.5 ps); boundary -13.8 ps (slice to spine)
   * - flat hold, ``func``
     - -1.5 ps at FF, +13.5 ps at SS
     - -3.2 ps at FF (TNS -5.4 ps), +11.8 ps at SS; boundary +37.3 ps
   * - flat ``shift``
     - passes
     - passes (setup +114.7 ps, hold +4.7 ps at FF)
   * - tap spread, routed
     - 14.2 ps
     - 14.2 ps (SS), 13.8 ps (FF)

The read ports' address sum is off the list of failing endpoints. The new
worst path runs from ``u_dispatch.u_order_queue.read_pointer[4]`` to the
order queue's read data register:

.. code-block:: text

   0.5305 ^ u_dispatch.u_order_queue.read_pointer[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.6439 ^ _35068_/Y (BUFx2_ASAP7_75t_SL)    fanout 6
   0.7085 v _35069_/Y (INVx1_ASAP7_75t_SL)    fanout 10
   0.7752 v _35070_/Y (BUFx2_ASAP7_75t_SL)    fanout 10
   0.8783 v _35071_/Y (BUFx2_ASAP7_75t_SL)    fanout 10
   0.9984 v _35072_/Y (BUFx2_ASAP7_75t_SL)    fanout 10
   1.1090 v _35073_/Y (BUFx2_ASAP7_75t_SL)    fanout 10
   1.4804 ^ u_dispatch.u_order_queue.read_data[3]$_DFF_P_/D
   1.4100 ^ u_dispatch.u_order_queue.read_data[3]$_DFF_P_/CLK (capture, one period later)
   -0.1033 slack (VIOLATED)

The select line is buffered as a chain of BUFx2 stages with ten loads
each, about 500 ps in series, and the capture flop sees the clock 58 ps
before the launch flop (43 ps of it is given back as common path). Of the
110 failing endpoints, 76 are order queue entries (worst -39.8 ps, from
``u_dispatch.result_count_q``), 4 the queue's read data register, 13 port
1's request entries, 12 the output register gates' enables and 5 others.

What it decided
---------------

The base copies, the tie placement, the cloned output gates and the
margins at global route each removed the miss that they were made for:
electrical and clocks pass, and hold at FF is down to 3 endpoints. The
setup miss is now the order queue's, and its size comes from the placement
of this run: the read pointer's fanout tree and the spread of the queue.
The next step is to keep the order queue together in the band and to give
its select lines a balanced fanout tree in place of the chain, and then
the top ECO stage on the routed database.

Sign-off's levels check first failed, because the slice's whole run
predated the change of ``rtl/spine/hj_read_port.sv``, which the slice's
bench reads. A whole slice run at commit 7dbbee3 read SIGNOFF PASS with 28
checks and the same figures (setup +25.3 ps, hold +0.3 ps at FF), and the
levels check then passed.

Not run on this top: DRC, grid, LVS, IR, the scan and reset simulations,
gate-level simulation, the own targets script and the ECO stage.

Order queue read in two steps
-----------------------------

The order queue's paths were changed in the RTL after this run (commit
677f977). A push is registered before it reaches the 512 entries. The read
takes two registered steps, a 32-way select inside each group of 32
entries and then a 16-way select of the group, and the head buffer holds
four entries where it held three. An entry reaches the head two cycles
later than before, and the head still advances once per cycle. The bench
gives the same throughput, 97.16% in order and 86.89% interleaved, and
coverage passes. One new mutant survives, for a reason that holds by
construction (run ``bench_mutants``). Run ``top_rebuild_7`` is the first
top built on it.
