RTL check and the AHB-Lite slave's state machine
================================================

In the full sign-off run of the routed top (run ``top_route_tree_wires``)
the RTL check failed 83 registers of the AHB-Lite slave, and a rerun on the
same netlist passed every item. The points file of the failing run reads:

.. code-block:: text

   unmatched registers u_ahb_regs.address[0]     (44 such)
   differs registers u_ahb_regs.state[0]
   differs registers u_ahb_regs.down_count[0]    (39 such)
   only in u_ahb_regs.state[2], u_ahb_regs.state[3]

Synthesis had recoded the slave's two-bit state register one-hot (Yosys
``fsm_recode``, the only state machine that it extracted at either level),
so the netlist had four state flops where the RTL has two. The check pairs
a recoded state machine through its random runs, and in that run it did
not, which left the state, and every register whose next state depends on
it, unpaired or different.

Synthesis now runs with ``-nofsm`` and keeps the RTL's encoding. The
synthesized top has ``u_ahb_regs.state[0]`` and ``state[1]`` only, and the
slice's synthesis, which recoded nothing, is not affected. The RTL check has
not been run on a new layout yet.
