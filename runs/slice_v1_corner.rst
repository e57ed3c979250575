Slice: V1 corner spacing at the clock gates
===========================================

The whole sign-off run of the slice with cloned gates and SRAM pin
blockages passed every check but DRC, which found one marker in the 48
windows that the deck drew:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1192 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
           instances—both with a 5 nm M2 end-cap : 23nm' at (69.33, 110.53) in
           hj_slice; stock blocks have none

Cause
-----

The marker lies on the clock pin of ``u_rob.g_meta[7].u_meta_gate.u_icg_clone_4``,
one of the ICGx8DC clones of the ROB's slot gates. The ICG cells of the kit
carry V1 cuts of their own, twelve in the pins and seven in the
obstructions of ICGx8DC. The router reached the clock pin's M1 shape with a
VIA12 whose cut stood 18.4 nm, corner to corner, from one of those cuts.
The technology LEF gives V1 only its 18 nm spacing, so the router saw no
fault, while the deck asks 23 nm corner to corner between two cuts with
short M2 end caps.

A count over the whole routed slice, every router VIA12 against every V1
cut inside a cell (a short OpenROAD script written for this diagnosis and
not kept in the flow), found three such places, all at ICGx8DC clock pins
(18.4, 18.4 and 20.6 nm) and none at the 113,362 cuts in other cells. The
deck drew one of them. The top's own routed wires in run ``top_rebuild_4``
have none.

Fix
---

While the slice's route and ECO stages run the router, every corner of a
V1 cut inside an ICG cell gets a 23 nm square of V1 obstruction, and the
squares are removed after the route (``flow/common/cut_guard.tcl``,
commit bce9a04). The 402 gates give 30,552 squares. The route and the ECO
reroute were run again from the unchanged global route.

.. code-block:: text

   cut guard: 30552 V1 corner guards at the clock gates
   route: 0 DRC markers after detailed routing
   eco: 343 nets changed by the repair
   eco: 0 DRC markers after detailed routing
   eco, after slow: setup WNS 24.5 ps, TNS 0.0 ps, hold WNS 13.1 ps, TNS 0.0 ps
   eco, after fast: setup WNS 200.4 ps, TNS 0.0 ps, hold WNS 0.4 ps, TNS 0.0 ps

The same count finds no VIA12 within 23 nm of a cell's V1 corner in the
new route, nor after the ECO's reroute. The abstract is the same to the byte, and the Liberty views move
by a few tenths of a picosecond.

Clock slew after the reroute
----------------------------

The first whole run on the new route passed DRC and failed only the clock
slew, by a hair:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1441 s
           fail slew/func/TT: 60.801 ps (at most 60), u_rob.g_buffer[3].data[190]$_DFF_P_/CLK; 6 of 7054 pins over

The six flops hang on ``gate_leaf_25_8``, a BUFx16f leaf that the balance
after global route had stepped to RVT to delay it. Its net was the same
before and after the reroute (38 flops, 54 um of M2 and M3), and it had
sat just under the limit. Timed on the sign-off extraction, it is the only
leaf whose flops see over 55 ps at SS (65.7 ps there, the next 52.7 ps).
The ECO stage now puts such a leaf back to SLVT before it routes again,
and it picked exactly that one:

.. code-block:: text

   eco: 1 slowed clock leaves back to SLVT: gate_leaf_25_8
   eco: 0 DRC markers after detailed routing
   eco, after slow: setup WNS 25.3 ps, TNS 0.0 ps, hold WNS 13.4 ps, TNS 0.0 ps
   eco, after fast: setup WNS 200.5 ps, TNS 0.0 ps, hold WNS 0.3 ps, TNS 0.0 ps

Sign-off
--------

The whole sign-off run of the slice on this database, its GDS and the
RTL of commit fd4e3b0 passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1871 s
   PASS  clocks       10 of 10 items passed, 1111 s
   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_clock_skew``
     - this run
   * - DRC, V1.S.2 markers in the windows drawn
     - 1 (whole run on that database)
     - 0; none left by the count over the whole slice
   * - clock slew at TT
     - 57.9 ps
     - 58.1 ps, 0 of 7,054 pins over
   * - setup at SS / hold at FF
     - +24.1 / +2.8 ps
     - +25.3 / +0.3 ps
   * - IR drop VDD / VSS at SS
     - not run
     - 1.22% / 1.20%
   * - port skew, worst at FF
     - passes
     - 28.0 ps (limit 46.9 ps)

The deck drew 48 of the 240 windows, as in every run. The other windows
were not drawn, and only the count above speaks for them. Hold at FF is
met by 0.3 ps, so a later change of the slice has almost no hold margin to
spend. The run was started with ``--record``, so its figures replace the
slice's rows of ``runs/signoff.csv``.
