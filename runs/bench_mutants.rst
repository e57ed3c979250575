Bench: mutants and coverage
===========================

The twelve bench runs were judged by sign-off's mutant and coverage checks
at both levels (``signoff run ... --only mutants`` and ``--only coverage``),
after the runs were extended with the protocol check's counterexamples and
with exact rate checks. The same mutant runs are part of CI.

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
     - 100%
     - 100%
   * - ``hj_gather``
     - 28 of 30
     - 18 of 20
     - 100%
     - 99.71%

The branch that no run reaches is ``hj_ahb_regs.sv:83``, an acknowledge still
high during the quiet period after a fabric reset.

Four mutants of the top survive. None of them changes what is seen at the
ports as the interface document specifies it, for the reasons below, so each
stays listed here rather than answered by a test.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test sees it
   * - ``hj_event_counter.sv:23``, reset value of bit 19 of ``BEAT_DROP_COUNT``
     - reaching bit 19 takes 524,288 dropped beats, at least 262,000 cycles,
       far beyond the bench's time budget
   * - ``hj_pair_ports.sv:18``, set bit 5 inverted for slices 6 and 7
     - builds and probes are both moved to the other set, which only
       relabels the sets, so matches, drops and clears come out the same
   * - ``hj_read_port.sv:107``, a request entry's tail write stuck off
     - the credit loop never lets a push meet a take while both entries are
       full, so the written value is never read. This is logic that serves no
       function, and it stays until a later RTL change has another reason to
       touch the read port. (It was removed later with the join merger's
       timing changes, together with a simulation check of that rule. The
       mutants were not drawn again for that change.)
   * - ``hj_reg_bridge.sv:205``, the read capture condition inverted
     - the read is sampled one core cycle earlier, which the interface leaves
       free, because the address is already held

Not run: gate-level simulation of either netlist.
