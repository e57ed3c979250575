Top on the signed-off slice
===========================

Run ``top_rebuild_4`` left the flat skew at 103.4 ps, all of it inside the
slices of the first tree form, and three top-level misses with a measured
cause: setup -51.5 ps from ``GATHER_BASE`` into the read port's address
sum, hold -20.1 ps at FF from ``m0_axi_rdata`` into the read ports' data
registers, and one M3 corner spacing marker beside the held H-tree root
wire. This run builds the top again from synthesis on the slice of run
``slice_v1_corner`` (commits fd4e3b0, 8094a55 and bce9a04).

Changes
-------

- Each read port keeps a registered copy of ``GATHER_BASE`` beside its
  adders and holds bursts for two cycles after a write of the base
  (commit fd4e3b0).
- The held H-tree via stacks get one-pitch keep-out boxes on M3 to M5
  while the routers run, as the M6 and M7 wires already had. The marker of
  run ``top_rebuild_4`` lay 13 nm from the corner of a held VIA23 at the
  south half buffer, which the router had not reported.
- The hold repair after global route takes the read ports' minimum input
  delay 30 ps early and puts the budget back after it. In run
  ``top_rebuild_4`` the same paths met hold by 7.6 ps on the global route's
  estimate and missed it by 23.4 ps routed, because the routed spine tree
  reached the read data registers about 20 ps later against the mean
  arrival.
- The slices are the signed-off slice, whose flops lie 142.9 to 211.7 ps
  from the slice pin.

Flow
----

.. code-block:: text

   insertion slow: 8840 spine flops, 503.2 to 554.2 ps from the clk pin, mean 537.2 ps, tap 337.6 ps
   global route slow: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 19.6 ps, TNS 0.0 ps
   global route fast: setup WNS 199.3 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps
   route: 0 DRC markers after detailed routing
   routed slow: 8840 spine flops, clock 476.1 to 521.0 ps from the pin, mean 499.2 ps
   routed slow: tap spread 14.2 ps
   routed fast: tap spread 13.7 ps

The global route had no overflow, and its hold repair inserted 844
buffers for 555 endpoints. The detailed route ran in 100 minutes at 14
threads. The slice's route and ECO were redone while the top was placed,
and the top's later stages were timed on the new slice views. The slice's
abstract is the same to the byte, and its Liberty moved by tenths of a
picosecond.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_4``
     - this run
   * - flat insertion delay (at most 590 ps)
     - 577.8 ps
     - 576.9 ps
   * - flat skew (at most 100 ps)
     - 103.4 ps
     - **68.2 ps, met** (flops 508.6 to 576.9 ps)
   * - slice flops / spine flops, flat
     - 474.4 to 577.8 / 510.9 to 564.8 ps
     - 525.2 to 576.9 / 508.6 to 559.5 ps, means 549.1 and 534.4 ps
   * - tap spread, routed
     - 9.6 ps
     - 14.2 ps
   * - flat setup, ``func``
     - -51.5 ps
     - -53.5 ps (TNS -1,037.0 ps); boundary -1.6 ps
   * - flat hold, ``func``
     - -16.2 ps, boundary +44.0 ps
     - -1.5 ps (TNS -2.8 ps), boundary +46.2 ps; +13.5 ps at SS
   * - sign-off setup, ``func`` / ``shift``
     - -51.5 / -2.7 ps
     - -53.5 ps (75 endpoints) / +100.8 ps
   * - sign-off hold at FF / TT
     - -20.1 / -14.2 ps, read data registers
     - -15.9 ps (46 endpoints, probe stream inputs) / +0.5 ps
   * - slew pins over 320 ps at SS
     - 47, worst 385.0 ps
     - 74, worst 400.8 ps
   * - sign-off routing
     - 1 M3 corner spacing marker
     - passes
   * - sign-off levels
     - no whole slice run passed
     - passes (the slice reads SIGNOFF PASS)
   * - equivalence, structure
     - pass
     - pass

The skew target is met, so its pending row is removed, and so are the rows
of the routing and levels checks. Of the read ports' data registers, one
misses hold at FF, by 3.0 ps (``u_read_port1.rd_data[72]``), where 296
missed by up to 20.1 ps before. Of the 46 endpoints that miss at FF, 44
are the probe stream's input registers (worst -15.9 ps), one is the read
data register and one a join FIFO scan input (-1.3 ps). The setup miss is unchanged, because synthesis merged the
two ports' base copies: the netlist holds ``u_read_port1.base`` only, and
port 0's adders reach it over the same long wire as before. The probe
stream's inputs were not in the margin. The slew pins rose from 47 to 74, among them the constant
outputs' synthesis buffers again.

Not run on this top: grid, LVS, IR, the scan and reset simulations,
gate-level simulation, and the ECO stage. DRC ran later (below).

Clocks and ``shift``
--------------------

Sign-off's clocks check passes port skew at every corner (worst 29.4 ps at
FF against 46.9 ps) and fails clock slew, 73.6 ps at TT on 60 of 8,947
pins, worst ``u_join_out.g_out[11].stored[385]`` below one of the output
register's gates, where run ``top_rebuild_4`` had 68.1 ps on 29 pins below
a FIFO clone leaf. The cause was not traced in this run.

Flat timing in ``shift`` passes: setup +100.8 ps at SS, hold +0.2 ps at
FF and +29.4 ps at SS, boundary hold +46.2 ps at FF.

DRC
---

Sign-off's DRC check ran afterwards on a copy of this top's flat GDS, in
6,598 s at four threads:

.. code-block:: text

   gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck: ran 258 rules
   note: the deck ran on 516 of the die's 2580 windows; --seed draws others
   note: 419005 markers lie in 17 rules that stock blocks break too, and are not judged

No marker lies outside the classes that stock blocks break, so the check's
only failure was the pending row itself, which is removed. The release's
two V1.S.2 markers lay inside slice instances, the class that the slice's
V1 corner guards now prevent. Whether this draw covered their places was
not looked at, and the other 2,064 windows were not drawn.

Read port base copies
---------------------

In run ``top_rebuild_4`` the placer left the one ``GATHER_BASE`` register
between the two read ports, and its bits reached each port's address sum
over about 490 ps of buffered wire. Each port therefore keeps a registered
copy of the base beside its adders (commit fd4e3b0), and it presents no
burst for two cycles after a write of the base, where it waited one. A
write of the base is acknowledged over the AHB handshake many core cycles
later, so the interface is unchanged. The bench, mutants and coverage gave
the same figures as before, with the same three survivors.

The copies carry a ``keep`` attribute on their signal, but that keeps the
wire and not the flop, and ``opt_merge`` joined the two copies, which are
equal flop for flop. That is why this run's netlist has only
``u_read_port1.base`` and the miss stayed at -53.5 ps. Synthesis now also
marks the flops that drive a kept signal as kept (commit adfda3b), and run
``top_rebuild_6`` has both copies.
