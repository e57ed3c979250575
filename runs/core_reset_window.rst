Core reset window of the register crossing
==========================================

The bench run ``+test=core_reset_window`` (seed 3, commit 40f34dc) writes
``BATCH_AGE`` and ``GATHER_BASE_LO`` once for each of 1,224 cases: ``rst_n``
falls between 2.0 ``hclk`` cycles before and 3.0 after the write's address
phase, in steps of 0.1, and stays low for 1 to 12 ``clk`` cycles, at the
nominal clocks. After each case the register is read back. A case is
consistent when the write ended OKAY and the register holds the written
value, or ended ERROR and it holds the reset value. The run takes about
24 s, so it is not among the default bench runs.

.. code-block:: text

   reset window BATCH_AGE      low 8  clk, rst_n falls -2.0 to +3.0 hclk: OOOOOOOOOOEOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOO
   reset window BATCH_AGE      low 9  clk, rst_n falls -2.0 to +3.0 hclk: OOOOOEEEEEEOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOOO
   reset window BATCH_AGE      low 10 clk, rst_n falls -2.0 to +3.0 hclk: EEEEEEEEEEEOOOOOOOOOEOOOOOOOOOOOOOOOOOOOOOOOOOOOOOO
   reset window BATCH_AGE      low 11 clk, rst_n falls -2.0 to +3.0 hclk: EEEEEEEEEEEOOOOEEEEEEOOOOEEEEEEOOOOEEEEEEOOOOOEEEEE
   reset window BATCH_AGE      low 12 clk, rst_n falls -2.0 to +3.0 hclk: EEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEE
   reset window: 1016 OKAY and 208 ERROR, 0 with the wrong effect
   reset window: every write OKAY with rst_n rising less than 3.00 hclk after the address phase
   reset window: every write ERROR with rst_n rising more than 8.01 hclk after the address phase

Resets of up to seven ``clk`` cycles never gave ERROR. Between 3.00 and
8.01 ``hclk`` cycles from the address phase to the rise the outcome follows
the phase of the two clocks: an access that has waited in pending with the
core down for six ``hclk`` cycles ends with ERROR, and the core flag clears
four or five ``hclk`` edges after ``rst_n`` rises. The interface gives the
two bounds.

The same sweep on the crossing before commit 40f34dc found 42 cases that
ended with ERROR although the write was done. A separate sweep with
``rst_n`` falling 3.1 to 8.0 ``hclk`` cycles after the address phase, not
kept in the bench, ended every write with OKAY, and some read back the reset
value: the core had acknowledged the write before the reset, which then
undid it, as the interface states for an access acknowledged before
``rst_n`` falls.
