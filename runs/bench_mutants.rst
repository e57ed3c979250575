Bench: mutants and coverage
===========================

The twelve bench runs are judged by sign-off's mutant and coverage checks at
both levels (``signoff run ... --only mutants`` and ``--only coverage``). The
same checks are part of CI. The figures below are from commit d7cc2e5, which
added a read of every register from the first ``hclk`` cycle after each reset.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all modules
     - mutants caught, control logic
     - lines
     - branches
   * - ``hj_slice``
     - 30 of 30
     - 20 of 20
     - 100% (318 of 318)
     - 100% (146 of 146)
   * - ``hj_gather``
     - 28 of 30
     - 18 of 20
     - 100% (762 of 762)
     - 99.71% (347 of 348)

The branch that no run reaches is ``hj_ahb_regs.sv:83``, an acknowledge still
high during the quiet period after a fabric reset.

Reads after a reset
-------------------

The counter mutant at ``hj_event_counter.sv:23`` was listed here as the reset
value of bit 19 of ``BEAT_DROP_COUNT``. The tool describes it as follows:

.. code-block:: text

   survivor 18 (all): rtl/spine/hj_event_counter.sv:23: bit 3 of the value after
   'if (!rst_n || clear) begin' stuck at 0, in the logic of
   u_reg_bridge.g_counter[4].u_counter.high (Yosys's $mux, pin Y, bit 3 of 16)

Pin Y is the output of the multiplexer that chooses between the reset value and
the next count, and it feeds the flop in every cycle. The mutant holds bit 19 at
0 in every cycle, and its reset value is 0 as in the RTL. That is why
``check_counters()`` agreed with it at every read. No run drops more than about
600 beats (the errors run), far below 2**19. A read right after a reset cannot see
this mutant either, and it survives the new check.

The bench now reads all 13 registers back to back after each reset below. The
first read is addressed in the first ``hclk`` cycle after the reset pin rises,
and whole words are compared, because unnamed bits read as zero. After a core
reset the reads must give the reset values of the register table, and after a
fabric reset alone the configuration and counts that the core held.

.. list-table::
   :header-rows: 1

   * - run
     - reset
     - values before it
     - expected
   * - ``registers``, ``core_reset``, ``fabric_reset``
     - power-up, both pins
     - none
     - reset values
   * - ``core_reset``
     - core, 6 cycles, mid-traffic
     - ``GATHER_BASE`` 0x80000000, ``BATCH_AGE`` 20, counts running
     - reset values
   * - ``core_reset``
     - core, 120 cycles, with accesses during it
     - reset values
     - reset values
   * - ``stall``
     - core, 4 cycles, at rest
     - ``BATCH_AGE`` 255, counts of the first two rounds
     - reset values
   * - ``fabric_reset``
     - fabric, 4 ``hclk`` cycles, at rest
     - ``GATHER_BASE`` and ``BATCH_AGE`` written, counts held
     - held values

The records still at the input are dropped when the mid-traffic core reset
starts, so that no record is taken before the reads. The power-up reads are
made in three runs only, because they move the other runs' timing and with it
their figures (the workload's throughput went from 97.16% to 94.66% when every
run made them).

To see the check fail, we built the bench on a copy of
``hj_event_counter.sv`` in the build folder in which ``high`` resets to 0x0008,
so that bit 19 of every counter is set after a reset. The ``registers``,
``core_reset``, ``fabric_reset`` and ``stall`` runs all failed at these reads:

.. code-block:: text

   BENCH FAIL at cycle 153: power-up reset: read of 020 gave 00080000, expected 00000000
   BENCH FAIL at cycle 1066: core reset: read of 020 gave 00080000, expected 00000000
   BENCH FAIL at cycle 4950: fabric reset: read of 020 gave 00080750, expected 00000750

.. list-table::
   :header-rows: 1

   * - ``hj_gather``
     - before (f76cb84)
     - after (d7cc2e5)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - survivors
     - 18, 22, 99, 103
     - 18, 22, 99, 103
   * - ``make bench``
     - 12 of 12 pass
     - 12 of 12 pass

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no short test at the ports sees it
   * - 18, ``hj_event_counter.sv:23``, bit 19 of ``BEAT_DROP_COUNT`` never set
     - bit 19 is reached after 524,288 dropped beats. At most two beats a cycle
       are dropped (one per port), so that takes at least 262,144 cycles, about
       41 s at the bench's 6,400 cycles a second, more than all twelve runs
       together may take
   * - 22, ``hj_pair_ports.sv:18``, set bit 5 inverted for slices 6 and 7
     - builds and probes are both moved to the other set, which only relabels
       the sets, so matches, drops and clears come out the same
   * - 99, ``hj_read_port.sv:107``, a request entry's tail write stuck off
     - the credit loop never lets a push meet a take while both entries are
       full, so the written value is never read. This is logic that serves no
       function, and it stays until a later RTL change has another reason to
       touch the read port. It was removed later with the join merger's
       timing changes, together with a simulation check of that rule, and the
       mutants were not drawn again for that change.
   * - 103, ``hj_reg_bridge.sv:205``, the read capture condition inverted for
       ``read_low``
     - the low half of a counter is taken one core cycle before the high half
       and the pending carry. The halves disagree only when the low half wraps
       in that one cycle, and the read then gives about 65,535 more than the
       count. That needs a counter past 65,535 (at least 32,768 cycles of
       dropped beats) and a read whose core access falls in the cycle of the
       wrap, which the ports do not show.

Not run: gate-level simulation of either netlist.

Order queue with a two-step read
--------------------------------

The order queue's change (a registered push and a read in two registered
steps) was checked with ``signoff run signoff/hj_gather.toml --only
lock,design,bench,mutants,coverage`` on the changed RTL. All five checks
pass, and the bench figures are unchanged (97.16% in order, 86.89%
interleaved). The draw now holds a mutant of the new push register, which
survives:

.. code-block:: text

   survivor 94 (control): rtl/spine/hj_order_queue.sv:69: u_dispatch.u_order_queue.push_q
   stuck at 1 in 'push_q && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i)', in the
   logic of u_dispatch.u_order_queue.g_entry[82].u_entry_gate.enable

With the push term stuck at 1, entry 82 loads in every cycle in which the
write pointer names it, and the last of those loads is the real push, after
which the pointer moves on. A spurious load could only overwrite an entry not
yet read if the storage held all 512 entries. Every stored probe holds at
least one of the 512 slots. A read starts in every cycle in which the
storage holds an entry and the head buffer and the reads in flight hold
fewer than four, so the storage grows only while those hold four. It
therefore never holds more than 508, and the entry at the write pointer has
always been read. No test at the
ports can see this mutant. The survivor that the earlier draw listed as 99
(the request entry's tail write) is gone with that logic, and 101 is the
read capture condition listed as 103 above.

Interface faults and port reset synchronizers
---------------------------------------------

After commit 40f34dc (the mended register crossing, skid register, batch
age compare and fabric reset hold, and a reset synchronizer beside each
group of handshake outputs), ``signoff run signoff/hj_gather.toml --only
bench,coverage,mutants`` passed all three checks, and the draw held one new
survivor:

.. code-block:: text

   survivor 20 (all): rtl/lib/hj_sync.sv:15: g_port_reset[0].u_port_reset_sync.u_release_sync.stage2_q stuck at 1

With the synchronizer of read port 0 stuck high, ``m0_axi_arvalid`` and
``m0_axi_rready`` fall at the first ``clk`` edge after ``rst_n`` falls,
when the port's registers reset, instead of at once. The bench's port
models check the handshake outputs only from the second edge of a reset, so
they could not see it. The bench now checks all six handshake outputs 1 ps
after every fall of ``rst_n``. On a copy of the RTL with that gate tied
high, ``+test=core_reset`` fails:

.. code-block:: text

   BENCH FAIL at cycle 902: handshake outputs not low 1 ps after rst_n fell: tready 0, arvalid 1 0, rready 1 0, tvalid 0

The same three checks then pass again with the four earlier survivors,
renumbered by the new draw (19, 23, 94 and 102 for 18, 22, 94 and 101):

.. list-table::
   :header-rows: 1

   * - ``hj_gather``
     - figure
   * - mutants caught, all modules
     - 28 of 30 (1 proved equivalent, 1 set aside)
   * - mutants caught, control logic
     - 18 of 20
   * - lines
     - 100% (793 of 793)
   * - branches
     - 99.71% (347 of 348); not ``hj_ahb_regs.sv:88``, the same acknowledge
       during the quiet period
   * - ``make bench``
     - 12 of 12 pass, 97.16% in order and 86.89% interleaved

The slice's whole sign-off run on the same RTL passed its mutant and
coverage checks.
