Gate-level runs from a random start state
=========================================

Sign-off runs every bench test on the synthesized and the routed slice
netlist four times: from three random start states and from all ones. In
the first full run of the slice every one of these runs failed at cycle 3,
while the same tests passed on the RTL:

.. code-block:: text

   BENCH FAIL at cycle 3: AHB: hreadyout 0 hresp 0 during fabric reset

The slice netlist was not the cause. The bench runs the whole subsystem, and
sign-off fills every flop of the spine's RTL with the same random values.
Two things met.

- ``early_transfer`` in ``hj_ahb_regs`` held itself while the synchronized
  fabric reset was low. It exists for the two edges in which the reset
  synchronizer is still releasing and the master may already start a
  transfer. A flop that powered up set therefore kept ``ahb_hreadyout`` low
  through the whole reset, and the slave left the reset with a pending
  transfer whose address and data registers (no reset, by design) held
  random values. That is a real fault, not a simulation artefact. The same
  would happen to a fabric reset that falls again within two edges of its
  release, right after the master's first transfer.
- The bench asserted both resets from time zero, so the synchronizers' flops
  with an asynchronous reset saw no falling edge and only entered reset at
  the first clock edge.

Fixes
-----

- RTL: the flag is set only by a transfer taken in that edge, so a taken
  transfer is held for one more edge in reset, which covers a synchronizer
  that resolves one edge late, and a flag that powered up set is gone after
  one edge.
- Bench: the resets fall 0.1 ns after time zero, before any clock edge, so
  that the asynchronous assertion is seen from every start state. The check
  that ``ahb_hreadyout`` is high with OKAY during a fabric reset starts at
  the reset's second edge as before, but for the reset at power-up only at
  its third, since a flop without a reset needs one edge to settle there.

Result
------

.. list-table::
   :header-rows: 1

   * - gatesim, routed slice before its ECO
     - before
     - after
   * - runs passed (synthesized and routed netlist, 12 tests x 4 starts)
     - 0 of 24 items
     - 24 of 24 items
   * - bench on the RTL
     - 15 of 15
     - 15 of 15

The runs were made with ``signoff run signoff/hj_slice.toml --only
bench,gatesim -D final_stage=route``. The RTL change reaches the top only
with its next synthesis: the top's databases in this pass were built from the
RTL before it, so the top's own gate-level runs are expected to fail the same
way until the top is built again.

Slice assertions after reset
----------------------------

The top's gate-level runs simulate the slices from their RTL, from a random
start state, and there the slice's three-stage reset pipeline can pulse
briefly before the real reset. Every one of those runs (24) failed at time
0 on a slice assertion. The slice's assertions now wait until the reset has
been high for four cycles (``hj_reset_seen``, simulation only, commit
5424632). The gate-level runs then passed, 12 of 12 on the synthesized top
and 24 of 24 on the slice, and so did design, bench, coverage and mutants
at both levels. The synthesized slice netlist is the same byte for byte.
