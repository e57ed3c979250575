Join merger: m_tready and the FIFO select after synthesis
=========================================================

The routed top (run ``top_route_tree_wires``) missed setup at SS by 154.2 ps
from ``m_axis_join_tready`` into the output register's gate enable, and by
109.9 ps from ``u_join_out.read_index`` into ``out_row_inverted``. Besides
the gate, ``m_tready`` then reached fifteen flops (the FIFO's indices and
count, the pull count and ``tvalid``) through up to eight cells. The binary
read index was decoded in front of a five-way multiplexer and a bypass
multiplexer on every bit of the row.

The join merger now has a skid entry between its FIFO and the output
register. The FIFO moves its head on whenever the skid entry is free, so it
never sees ``m_tready``, and the pull count learns of each transfer a cycle
late, from a registered copy. ``m_tready`` reaches the output register's
gate and four flags. The FIFO head is picked by a registered one-hot select,
and the FIFO is four entries deep, so the buffer still holds six rows. The
latency and the capacity are unchanged, and the bench gave the same cycle
counts and figures in all twelve runs.

Both spines were synthesized with ``make top-synth`` (the commit before the
change and the one after it) and timed in OpenSTA at SS with an ideal
clock, 420 ps of input delay on ``m_axis_join_tready``, 30 ps of setup
uncertainty and no wire load. Cells count every cell on the worst path,
gates leave out buffers and inverters.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - endpoints of ``m_axis_join_tready``
     - 15 flops and the gate
     - 4 flops and the gate
   * - longest path from ``m_axis_join_tready``, cells / gates
     - 8 / 6
     - 3 / 2
   * - worst slack from ``m_axis_join_tready``
     - 231.4 ps (``write_index[2]``)
     - 391.4 ps (the gate)
   * - ``m_axis_join_tready`` to the output gate's enable
     - OR2, BUFx2, 376.1 ps
     - OR2, BUFx2, 391.4 ps
   * - FIFO select to ``out_row_inverted``, cells / gates
     - 10 / 7, 520.8 ps
     - 8 / 5, 609.8 ps
   * - spine cells (area)
     - 32,475 (4,788.1 um2)
     - 33,447 (4,836.0 um2)

.. code-block:: text

   after:
     3.11  423.11 ^ m_axis_join_tready (in)
    17.26  440.37 ^ _31981_/Y (OR2x2_ASAP7_75t_SL)
    17.03  457.40 ^ _31982_/Y (BUFx2_ASAP7_75t_SL)
     0.00  457.40 ^ u_join_out.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
          391.35   slack (MET)

The output register must hold its row in the cycle in which ``tready`` is
low, so ``tready`` still reaches its gate through one OR, as before. That
path gains only 15 ps here. The routed miss came mostly from the wire across
the east slice and from the gate's early clock, since the clock tree hangs
it high, and neither was measured again. The release bus still passes one
multiplexer into the output register. In a synthesis of the join merger
alone, with 500 ps of input delay on the release ports, that path has 4
gates before and after, with 261.3 ps of slack against 271.4 ps.

A one-off lockstep simulation of the old and the new join merger, with
random inputs, grants, resets and ``tready`` patterns, ran 16 million cycles
without a difference in any output. It found a wrong bypass select in a
copy of the new RTL within 17 cycles. Its testbench is not kept.

Read port tail write and gather return check
--------------------------------------------

Two smaller spine changes landed with the skid entry. A request entry of
the read port no longer writes its tail on a take, which the credit loop
never allows with the tail full, and a take always empties the tail
(commit 8380c08). The surviving mutant at ``hj_read_port.sv:107`` had
shown that this write served no function (run ``bench_mutants``). A simulation
check of that rule fails when the spine returns extra credits to slice 0.
The spine also asserts its part of the gather return, in simulation only
(commit 9807603): every beat taken at ``m0`` or ``m1`` is at its slice's
``rd_`` pins one cycle later with its slot, beat, response and data, and a
beat for the other port reaches no slice. That check fails with a second
return register in the read port, which the bench alone passes. The bench
passed all twelve runs after the tail change.

The slice's RTL is unchanged. Interleaved beats were measured before any
change, and no change of the grant rule or the write buffer brought their
throughput to 95% (run ``bench_interleaved``).

Not run: placement, routing and timing with wires, gate-level simulation
and equivalence of the new netlist.
