Clock trees below the H-tree built level by level
=================================================

Both trees below the H-tree taps were built again, the slice's from its
placed database and the spine's from the placed top with the H-tree, and
both levels were timed flat at their CTS stage. Figures are at SS with the
5% late derate, hold at FF, on placement-estimated wires.

Cause
-----

Run ``top_route_tree_wires`` left the latest flop 714.0 ps from the clock
pin and the skew at 157.7 ps. Both trees below the taps came from the
tool's tree builder, which splits a clock net into a tree for the clock
gates and one for the registers. It balanced the two with delay buffers at
the root of the register tree and built a full tree again below every
gate. The slice's ungated flops sat nine buffers from the pin:

.. code-block:: text

   2   20.4   90.8   39.4   39.4 ^ clk (in)
   1    6.0   16.7   28.8   68.3 ^ delaybuf_9_clk/Y (BUFx16f_ASAP7_75t_SL)
   1    4.8   10.6   21.7   89.9 ^ delaybuf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
   1    2.4    8.7   18.6  108.5 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)
   ...
  30   20.8   24.1   36.6  265.6 ^ clkbuf_leaf_17_clk_regs/Y (BUFx16f_ASAP7_75t_SL)

The spine had eight levels below its tap, one of them a pad, and its 512
order-queue gates and six 545-flop gates added their own trees below that.

The flat development run also placed the slice pins 90 ps after the spine
tap, because the placement estimate puts the H-tree's wide M6 and M7 wires
on the average wire. The tree's own extraction puts them 6 ps apart.

Fix
---

- Both trees are built by ``flow/slice/cts.tcl`` and ``flow/top/cts.tcl``
  from leaves of 30 flops, branches, trunks and a root (slice) or four mains
  on the tap's net (spine). Each level is k-means groups of the level below
  with an SLVT buffer at each centre. The builder makes only the hclk tree.
- Gates of up to 40 flops are SLVT ICGx8DC (slice) or ICGx2 (spine), which
  take about the time of a leaf buffer, and stand with the leaves. Larger
  gates drive their own leaves and go on the upper net that brings their
  flops nearest the mean of the rest.
- A slice gate whose flops spread over more than 40 um drives them through
  two or three buffers. Driven alone, the 64 ROB entry gates left 1,877
  clock pins over the 60 ps slew limit at TT (worst 148.9 ps).
- The four key banks share a small H, and the other SRAMs have a buffer
  each, hung on the tree ahead of the flops.
- Early slice branches, and early spine mains and trunks, get the LVT or
  RVT flavour of their buffer until their latest flop nears that of nine in
  ten. In the spine the flops below the main nearest the tap had come out
  70 ps before those below the farthest.
- The slice estimates its clock on M4 and M5 in the tree, repair and view
  stages, and the flat development run reads ``build/top/htree.spef`` over
  the top's estimate.

Results
-------

Both columns are timed the same way, the first on the CTS databases of run
``top_route_tree_wires`` and its slice.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - flat insertion delay (ps)
     - 615.4
     - 567.7
   * - flat skew, SS / FF (ps)
     - 79.4 / 69.4
     - 72.4 / 61.2
   * - flat spine flops (ps)
     - 536.0 to 615.4
     - 519.9 to 567.7
   * - flat slice flops (ps)
     - 538.5 to 583.9
     - 495.3 to 566.6
   * - flat SRAM clock pins (ps)
     - 521.9 to 539.0
     - 494.1 to 514.8
   * - flat setup WNS at SS (ps)
     - -25.7
     - -27.1
   * - flat hold WNS at SS / FF (ps)
     - -5.5 / -24.6
     - +6.0 / -18.5
   * - slice view clock paths from the pin (ps)
     - 169.9 to 269.1
     - 141.3 to 219.5
   * - slice after repair, setup / hold at FF (ps)
     - +19.1 / -9.8
     - +30.6 / -16.6
   * - slice hold buffers, SLVT share
     - 2.29%, 20.2%
     - 3.70%, 18.4%
   * - slice clock slew at TT, worst (ps)
     - 54.3
     - 44.7
   * - slice port registers beyond 46.9 ps of the mean
     - 3 of 938
     - 0 of 938
   * - spine tree from the tap, CTS stage (ps)
     - 184.3 to 280.7 (one pad)
     - 169.7 to 222.5
   * - top after repair, setup / hold at FF (ps)
     - -101.0 / +1.2
     - -156.0 / +2.6
   * - top hold buffers, SLVT share
     - 0.86%, 18.8%
     - 0.93%, 16.0%
   * - top clock slew at TT, worst (ps)
     - 50.2
     - 36.4

The tool's lines:

.. code-block:: text

   cts: 2413 ungated flops on 85 leaves, 84 small gates (80 split) and 10 large gates (71 leaves), 24 branches, 8 trunks
   cts: branches trimmed towards 244.0 ps (slow, late) in 118 steps
   cts: mean flop latency 197.0 ps from the pin at slow, late
   cts: 2970 ungated flops on 109 leaves, 512 small and 6 large gates, 66 branches, 14 trunks, 4 mains
   cts: mains and trunks trimmed towards 532.7 ps (slow, late) in 21 steps
   cts: 0 pad buffers, spine tree 169.7 to 222.5 ps, mean 198.3 ps over 8800 flops
   clock tree slow: setup WNS -156.0 ps, TNS -507.3 ps, hold WNS 8.5 ps, TNS 0.0 ps
   flat timing: clock_insertion                  567.7
   flat timing: clock_skew                       72.4

What is open
------------

Each tree takes 70 to 90 ps more than its 150 ps budget. The totals meet
590 ps and 100 ps only because both trees take about the same time.
The flat setup miss (-27.1 ps) and the top's (-156.0 ps) are input paths
from ``m_axis_join_tready`` into the join merger: into the output
register's gate enable, which the tree clocks about a gate and two buffers
ahead of its flops, and into ``read_index``, a port register that the spine
tree clocks early. The input budget counts from the mean clock arrival,
which the trimming moved later. Flat hold at FF misses by 18.5 ps (TNS
-536.2 ps) from ``m1_axi_rid[8]`` into the read port, where flat timing
counts the budget from the mean over both levels' registers and sign-off
from the spine's alone. The slice port registers were counted from the
``u_ports`` cells against the mean late arrival at SS, not by sign-off.
The slice keeps -16.6 ps of hold at FF on three paths from ``scan_in``
ports. The banks stand 19 to 20 ps ahead of the flops' mean, not 30.

Trimming every leaf by its mean or its latest flop did not narrow the
slice's spread, and leaves below a large gate overshot in RVT, so only
branches trim fully. The clock slew at TT and the slice port registers
were counted in sessions of our own on the same estimate. Neither level
was routed, so the routed figures and sign-off's own clock checks were not
measured, and the register band was not made shorter.
