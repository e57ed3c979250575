Top with the two-step order queue read, threshold swap and ECO
==============================================================

Run ``top_rebuild_6`` missed setup by 103.3 ps in the order queue's read
path, a 512-way read of the entries through a select net that the repair
had buffered as a chain of five BUFx2 stages, and by 39.8 ps from the
result register into the entries. Both are too deep for one cycle in any
placement, so they were fixed in the RTL (commit 677f977): the push is
registered before it fans out to the 512 entries, and the read takes two
registered steps, a 32-way select inside each of 16 groups and then the
group, with a four-entry head buffer. This run builds both levels from a
clean build folder on a new machine, the slice first, and the top from
synthesis.

Slice
-----

The slice's RTL is unchanged, and its whole sign-off run after the order
queue change reads the same figures as run ``slice_v1_corner``:

.. code-block:: text

   SIGNOFF PASS hj_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.025342 hold_slack_ns=0.000322 ...

Top flow
--------

.. code-block:: text

   cts: 3141 ungated flops on 113 leaves, 533 small gates, 25 split gates and gate clones, 5 large gates, 71 branches, 21 trunks, 6 mains
   cts: 0 pad buffers, spine tree 179.0 to 225.4 ps, mean 208.6 ps over 8971 flops
   clock tree slow: setup WNS -28.7 ps, TNS -68.3 ps, hold WNS 7.3 ps, TNS 0.0 ps
   hold buffers: 1092, 79.6 of 8476.3 um2 (0.94%)
   global route slow: setup WNS 23.0 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps
   global route fast: setup WNS 182.1 ps, TNS 0.0 ps, hold WNS -2.6 ps, TNS -13.9 ps
   route: 0 DRC markers after detailed routing

The global route had no overflow, and the detailed route ended with no
marker in 38.5 minutes at 14 threads. The order queue's flops lie over y
352.6 to 528.7 um, as spread as in run ``top_rebuild_6``, but the
two-step read no longer cares. The spine tree's flops now lie within 46 ps
of each other (they spread over 92 ps), and 25 gates were split or cloned
against 77.

Threshold swap
--------------

The routed top's hold misses at FF were a few ps on scan paths from one
order queue or join FIFO flop straight into the next one's scan input,
where only the launching flop can be slowed. The new swap stage
(``flow/top/hold_swap.tcl``, commit be4a736) moves the launching cell of
each such path to the next slower flavour when its setup slack at SS is at
least 60 ps.
Flavours share footprint and pins, so no cell moves and no wire changes.
On the routed database:

.. code-block:: text

   swap, before fast: setup WNS 118.0 ps, TNS 0.0 ps, hold WNS -4.2 ps, TNS -31.4 ps
   swap: round 1, 11 hold paths under 5 ps, 11 cells swapped
   swap, after fast: setup WNS 118.0 ps, TNS 0.0 ps, hold WNS 0.8 ps, TNS 0.0 ps

Sign-off's slack and electrical checks on that database, and flat timing:

.. code-block:: text

   fail setup/func/SS: -0.016355 ns (at least 0), m_axis_join_tready to u_join_out.g_out[13].u_gate.u_icg/ENA; 17 of 21515 endpoints miss, by 0.09972 ns in all
   fail output_setup/func/SS: -0.023297 ns (at least 0), u_core_reset_sync.u_release_sync.stage2_q$_DFF_PN0_/QN to m1_axi_arvalid; 1 of 671 endpoints miss
   fail hold/func/FF: -0.00351 ns (at least 0), m1_axi_rid[2] to u_read_port1.rd_slot[2]$_DFF_P_/D; 1 of 21521 endpoints miss
   fail slew/func/SS: 2 pins over; worst m0_axi_araddr[30] 0.3336 ns (at most 0.32), u_read_port1.rd_valid[2]$_SDFF_PN0_/D 0.3207 ns (at most 0.32)

The order queue is off the list. What is left:

- ``m_axis_join_tready`` into the output register's clock gates (-16.4 ps,
  17 endpoints). The gates hang on a spine trunk and see the clock about
  125 ps before the flops, and the input carries a BUFx2 hold buffer
  (73 ps) that the global route's hold repair put in with the inputs'
  minimum delay taken 40 ps early.
- The core reset into ``m1_axi_arvalid`` (-23.3 ps). The output is gated
  by the reset synchronizer's flop, whose net reaches port 1 through seven
  wire buffers.
- One read-data input at FF hold (-3.5 ps) and two slew pins, the worst on
  the port net of ``m0_axi_araddr[30]``.

ECO stage
---------

The ECO stage (``flow/top/eco.tcl``) ran next on the routed database,
with setup repaired 5 ps over, then every net but the H-tree's routed
again on its guides, and the swap stage after it:

.. code-block:: text

   eco, before slow: setup WNS -20.8 ps, TNS -152.8 ps, hold WNS 7.1 ps, TNS 0.0 ps
   eco, before fast: setup WNS 118.0 ps, TNS 0.0 ps, hold WNS -4.2 ps, TNS -31.4 ps
   [WARNING RSZ-0075] makeBufferedNet failed for driver wire3419/Y
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 38 hold buffers.
   eco: 111 nets changed by the repair
   eco: 0 DRC markers after detailed routing
   swap: round 1, 0 hold paths under 5 ps, 0 cells swapped
   routed slow: setup WNS -23.4 ps, TNS -23.4 ps, hold WNS 7.5 ps, TNS 0.0 ps
   routed fast: setup WNS 120.4 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps

The route took 17 passes to no marker, in about 50 minutes at 14 threads.
The output register gates' enables and the read port paths pass. The one
path left is the core reset into ``m1_axi_arvalid``, whose buffer chain the
repair could not rebuild (RSZ-0075 on each of its wire buffers).

The ECO stage had stayed out of the default build since run
``top_eco_trial``. With this run it is back in, and the swap follows it
(commit 4895320).

The swap stage's first form broke the wires
-------------------------------------------

Sign-off's routing check on the first swap database after the ECO failed
with 39,075 markers, 28,004 of them M2 minimum area, all in the spine
column. The ECO stage had reported none. A DRC check of one window (x 134.3
to 147.6 um, y 480 to 520 um) on each database gave 0 markers on the
routed and the ECO databases and 34,889 on the swap database. The swap
stage extracted parasitics in its own session and then wrote the database,
and extraction rewrites the wires that it reads, dropping the router's
patches. The stage now reads the SPEF of a separate extraction session
(``flow/top/extract.tcl``, commit 4895320) and leaves the wires alone, and
the same window then had no marker. The route-then-swap database of the first part of this
run had the same fault, so its slack figures above are from slightly
changed wires, and it was not used further.

Results
-------

Every figure below is from the swap database after the ECO, with the slice
of this run.

.. list-table::
   :header-rows: 1

   * - figure (SS; hold at FF)
     - ``top_rebuild_6``
     - this run
   * - sign-off setup, ``func``
     - -103.3 ps (110 endpoints)
     - passes inside; output setup -30.0 ps at ``m1_axi_arvalid`` (1 of 671 outputs)
   * - sign-off hold, all modes and corners
     - -3.2 ps at FF (3 endpoints)
     - passes, worst +1.4 ps
   * - sign-off electrical
     - passes
     - 1 slew pin, ``m0_axi_araddr[30]`` at 333.3 ps (limit 320)
   * - sign-off routing
     - passes
     - passes
   * - sign-off equivalence, structure, levels
     - pass
     - pass
   * - flat setup, ``func``
     - -103.3 ps
     - -24.5 ps, the same output path; boundary +24.8 ps
   * - flat hold, ``func``
     - -3.2 ps at FF
     - +0.3 ps at FF, +7.5 ps at SS; boundary +38.9 ps at FF
   * - flat ``shift``
     - passes
     - passes (setup +61.8 ps, hold +6.4 ps at FF, +29.4 ps at SS)
   * - flat insertion (at most 590 ps)
     - 572.3 ps
     - 568.6 ps
   * - flat skew (at most 100 ps)
     - 83.7 ps
     - 57.8 ps
   * - tap spread, routed, SS and FF
     - 14.2, 13.8 ps
     - 11.4, 11.2 ps
   * - sign-off grid, LVS, IR
     - not run (last on ``top_rebuild_3``)
     - pass; VDD drop 0.96%, VSS 0.99%
   * - sign-off gate-level simulation
     - not run
     - passes, 24 items
   * - sign-off clocks
     - passes
     - clock slew 71.3 ps at TT on 15 pins (limit 60), below one leaf of the skid entry's gate clone; skew 57.2 ps and port skew pass

The clock slew miss was found last, and its cause is not traced. A quick
session on the routed and on the ECO database read the same slew at that
leaf, so the ECO is not its cause. The project's targets script on this build reads tap spread 11.6 ps,
insertion 568.6 ps, skew 57.8 ps, hold buffers 5.76% of the slice's cell
area and 1.69% of the top's, and SLVT 17.81% of the slice's cells and
14.75% of the top's. Every missed target is listed in the pending file,
and each of its checks fails on its bad input. Other own checks on this
build: the reset
simulations pass at both levels and each planted reset fault fails as it
should; the scan shift simulations pass through every chain at both
levels, and the cut chain fails at each. Not run on this build: sign-off's
DRC on the flat GDS, and a whole top sign-off run.
