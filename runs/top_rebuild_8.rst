Both levels after the interface fault fixes
===========================================

Commit 40f34dc mends four interface faults (the register crossing around
short core resets, the read port's skid register, a lowered ``BATCH_AGE``
and ``ahb_hreadyout`` at the first edge of a fabric reset) and gives each
group of handshake outputs a reset synchronizer of its own, for the output
setup miss into ``m1_axi_arvalid`` of run ``top_rebuild_7``. This run
builds both levels from a clean build folder on a new machine, the slice
first and the top from synthesis, with 8 threads for the stages and 14 for
the routes.

Slice
-----

Only ``hj_batch_sort`` and ``hj_merge`` changed (an age compare). The
slice's route and ECO ended with no marker, and its whole sign-off run reads:

.. code-block:: text

   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD 1.2211 % (at most 1.5), 7.69 mV at u_merge.u_buffer.u_macro (50.372, 94.608)
   drop/VSS 1.3165 % (at most 1.5), 8.29 mV at clock_branch_38 (51.624, 130.68)
   figures: ... setup_slack_ns=0.043333 hold_slack_ns=0.001873 ... clock_slew_ps 51.8

Top flow
--------

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  300 overflow: 0.240 HPWL: 1076161006
   cts: 0 pad buffers, spine tree 179.9 to 220.3 ps, mean 206.4 ps over 8967 flops
   clock tree slow: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps
   hold buffers: 595, 43.4 of 8425.3 um2 (0.51%)
   global route slow: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps
   global route fast: setup WNS 204.4 ps, TNS 0.0 ps, hold WNS -0.2 ps, TNS -0.2 ps
   route: 0 DRC markers after detailed routing

Global placement diverged and went back to a snapshot at overflow 0.24,
which the placement stage does not check. The global route had no
overflow, but the detailed route took 1 hour 44 minutes where run
``top_rebuild_7`` took 38.5 minutes: 19,080 markers after its first pass,
4,341 after the second, and none at the end. The ECO stage reroutes every
net but the H-tree's, and its first pass ran as slowly (12,988 markers at
70% after 19 minutes), so it was stopped, and the threshold swap ran on the
routed database (``make top-finish top-gds-flat TOP_REPAIR_STAGE=route``):

.. code-block:: text

   swap, before fast: setup WNS 156.8 ps, TNS 0.0 ps, hold WNS -1.4 ps, TNS -1.4 ps
   swap: u_join_out.skid_inverted[55]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   swap, after fast: setup WNS 156.8 ps, TNS 0.0 ps, hold WNS 1.5 ps, TNS 0.0 ps

The project's own checks that call the top's stages must then be given the
same variable, since by default they build the ECO stage first.

Sign-off of the top
-------------------

Each group ran on the swap database with an output folder of its own.

.. code-block:: text

   fail setup/func/SS: -0.042762 ns (at least 0), u_read_port1.head_valid[2]$_SDFFE_PN0P_/QN to u_read_port1.g_entries[1].head[11]$_DFFE_PP_/D; 104 of 21493 endpoints miss, by 1.936 ns in all
   pass output_setup/func/SS: 0.083973 ns (at least 0), u_read_port1.araddr[12]$_DFFE_PP_/QN to m1_axi_araddr[12]
   pass hold/func/FF: 0.001495 ns (at least 0)
   fail slew/func/SS: 1 pins over; worst m1_axi_araddr[5] 0.3464 ns (at most 0.32)
   fail registers: 10 of 9092 registers' next states differ from the RTL: u_dispatch.u_order_queue.head_entries[1][0], ...
   drop/VDD 1.0216 % (at most 1.5), 6.44 mV at spine_leaf_27 (167.616, 350.46)
   drop/VSS 0.98095 % (at most 1.5), 6.18 mV at u_read_port0.rd_data[252]$_DFF_P_ (127.467, 522.45)

The output path from the core reset is gone: the worst output now has
+84.0 ps. The setup miss is inside read port 1, where the worst path runs
from a head-valid flag through four wire buffers (about 290 ps of wire)
into the request entries, which this placement spread apart. The ECO stage
repaired 17 such endpoints in run ``top_rebuild_7``, and it was left out
here.

The slew miss is on a constant output's port net. Its route runs 124 um on
M2 over the west slice from the port buffer at the column edge to the pin,
where the neighbouring ``m1_axi_araddr[4]`` runs on M4:

.. code-block:: text

   - m1_axi_araddr[5] ( PIN m1_axi_araddr[5] ) ( _50328_ Y ) + USE SIGNAL
     + ROUTED M2 ( 261 425331 ) ( 123993 * )

Nothing keeps the east and west port nets off the lowest layers at global
route. Run ``top_rebuild_7`` had the same miss on ``m0_axi_araddr[30]``.

The RTL check pairs registers by name. Synthesis names the four 5-bit
entries of the order queue's unpacked head buffer as two 10-bit rows, so
``head_entries[0][5]`` of the netlist is a bit of the second entry, and
ten registers differ while five have no partner. Gate-level simulation and
equivalence pass on the same netlist, and a second run of the check gave
the same list.

The crossing check passes with the fabric reset synchronizer taken on its
written reason (``listed with a reason, and not verified: other/hresetn``),
because its first stage now also feeds the AHB-Lite slave.

Clock slew at TT misses on 13 pins (67.6 ps, the worst at a join FIFO
flop), where run ``top_rebuild_7`` missed on 15 skid entry flops below
another leaf. The cause is not traced. Port skew passes (20.9 ps at SS).

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_7``
     - ``top_rebuild_8``
   * - sign-off setup, internal
     - passes
     - -42.8 ps, 104 endpoints (no ECO stage)
   * - sign-off output setup
     - -30.0 ps at ``m1_axi_arvalid``
     - +84.0 ps
   * - sign-off hold, every corner and mode
     - +1.4 ps
     - +1.5 ps
   * - slew pins
     - 1 (333.3 ps)
     - 1 (346.4 ps)
   * - clock slew at TT
     - 71.3 ps on 15 pins
     - 67.6 ps on 13 pins
   * - IR drop VDD / VSS
     - 0.96% / 0.99%
     - 1.02% / 0.98%
   * - flat setup ``func`` / ``shift``
     - -24.5 / +61.8 ps
     - -42.8 / +118.0 ps; boundary +13.4 ps
   * - flat hold ``func`` at FF
     - +0.3 ps
     - +1.5 ps; boundary +45.6 ps
   * - flat insertion / skew
     - 568.6 / 57.8 ps
     - 562.4 / 61.9 ps
   * - tap spread, routed (targets)
     - 11.6 ps
     - 15.8 ps
   * - hold buffers, slice / top
     - 5.76% / 1.69%
     - 5.53% / 1.83%
   * - SLVT, slice / top
     - 17.81% / 14.75%
     - 16.01% / 12.66%

Passing on the top: hold, output setup, equivalence, structure, crossings,
gate-level simulation (24 items), size, placement, parasitics, corners,
grid, power, LVS and IR. The project's own checks on this build: the
targets script passes with every miss listed, the reset simulation passes
at both levels, and the scan shift simulation passes on the slice.
Sign-off routing, levels, SDC, constraints, exceptions and macros pass; the goals item of that group errs only because the group ran without the bench, whose run gave 97.16% and 86.89%. Not run: DRC on the flat GDS, a whole top sign-off run
and ``make signoff``.
