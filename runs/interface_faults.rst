Interface faults and port reset synchronizers
=============================================

Commit 40f34dc mends four faults in which the subsystem broke a rule of its
interface with legal input. Each has a bench test that fails on the RTL
before the commit and passes after it. The same commit gives each group of
handshake outputs a reset synchronizer of its own. Only the age compare
touches the slice.

Register crossing around short core resets
------------------------------------------

A write around a core reset of one or two ``clk`` cycles could end with
ERROR and still be done. The ``hclk`` side saw the reset two or three edges
late and raised a request, which the core took as new once it was back.
The request is now held low while the core flag is down. An access whose
request was up when the reset was seen goes back to pending and is raised
again after the reset, and ERROR comes only after six cycles of the core
down.

``test_short_core_resets`` in ``+test=core_reset`` covers three cases at
three offsets each. Two existing checks expected ERROR from a one-cycle
pulse during a write and from a three-cycle reset during a read, and they
now accept ERROR without the effect or OKAY with it. The outcome
window is swept by ``+test=core_reset_window`` (run
``core_reset_window``), which finds OKAY with the effect when ``rst_n``
rises within 3.00 ``hclk`` cycles of the address phase, ERROR without it
beyond 8.01, and no other outcome in 1,224 cases.

Read port skid register
-----------------------

The skid register held an address already summed with ``GATHER_BASE``, so
a burst waiting there during a write of the base was issued with the old
base after the write's OKAY. The register now holds the row, and the base
is added when the burst is presented (``test_base_change`` in
``+test=registers``).

Lowered batch age
-----------------

A ``BATCH_AGE`` written below the age of a waiting batch held the row until
the 8-bit age counter wrapped, 302 cycles later, because the batch sorter
(``hj_batch_sort``) and the merger (``hj_merge``) compared the age for
equality. Both compare with ``>=`` now (``test_age_lowered`` in
``+test=stall``). This is the only change in the slice, and the slice
netlist is rebuilt from it.

Ready output at a fabric reset
------------------------------

``ahb_hreadyout`` was low after the first edge of a fabric reset that came
right after a transfer taken in the first cycle after the release. The
AHB-Lite slave now holds such a transfer only while the fabric
synchronizer's first stage is high, and a new reset clears that stage at
once, so ``ahb_hreadyout`` is high from the reset's first edge (new checks
in ``+test=fabric_reset``).

Port reset synchronizers
------------------------

The routed top of run ``top_rebuild_7`` missed output setup by 30.0 ps from
the core reset synchronizer into ``m1_axi_arvalid``, because that
synchronizer's net reaches every synchronous reset of the spine. Each group
of handshake outputs (the probe stream's ``tready``, each read port's
``arvalid`` and ``rready``, the joined rows' ``tvalid``) is now gated by a
reset synchronizer of its own beside its pins. Synthesis keeps the flops
behind a kept signal also when they have an asynchronous reset, and the
synchronizer stages are kept, so these copies are not joined. The slice
netlist is the same to the byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before 40f34dc
     - after
   * - ``test_short_core_resets`` (``+test=core_reset``)
     - fails
     - passes
   * - ``test_base_change`` (``+test=registers``)
     - fails
     - passes
   * - ``test_age_lowered`` (``+test=stall``)
     - fails (row held 302 cycles)
     - passes
   * - new checks in ``+test=fabric_reset``
     - fail
     - pass
   * - core reset window, writes ending ERROR with the write done
     - 42 (run ``core_reset_window``)
     - none of 1,224
   * - output setup at SS into ``m1_axi_arvalid``, routed top
     - -30.0 ps (run ``top_rebuild_7``)
     - passes, worst output +84.0 ps (run ``top_rebuild_8``)

All twelve bench runs pass after the commit with the same throughput,
97.16% in order and 86.89% interleaved. The mutant draw on the new RTL
held one new survivor, read port 0's synchronizer stuck high, which the
port models could not see, so the bench now also checks every handshake
output 1 ps after each fall of ``rst_n`` (run ``bench_mutants``).

Not checked
-----------

Sign-off's crossing check takes the fabric reset synchronizer on its
written reason and does not verify it, because its first stage now also
feeds the AHB-Lite slave. ``+test=core_reset_window`` takes about 24 s and
is not among the default bench runs, so the landing checks do not sweep the
window.
