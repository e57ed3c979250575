Slice IR drop: two trials of joins and straps
=============================================

The slice's static drop is 2.77% on VDD and 2.67% on VSS against its share
of 0.75% (run ``slice_ir``), with the top's joins every 21.6 um along 0.12
um M5 straps 10.8 um apart. Two trials measured what the joins and the
straps are worth, each with sign-off's own IR check (``--only ir``) and a
configuration of its own outside the project. No committed file was
changed by either.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - joins (sources)
     - VDD drop
     - VSS drop
     - worst place
   * - as built
     - 10 pairs of 0.12 um straps, 10.8 um pitch
     - every 21.6 um
     - 2.77%
     - 2.67%
     - merge buffer macro (50.4, 94.6 um)
   * - 1
     - as built, same routed slice
     - every 10.8 um
     - 1.64%
     - 1.66%
     - hold2752 (112.7, 5.7 um); clkbuf_3_0__f_clk_regs (55.7, 44.8 um)
   * - 2
     - 11 pairs of 0.312 um straps, 10.8 um pitch from x = 3.1 um, the
       last pair at the spine edge; built again and routed
     - every 10.8 um
     - 1.58%
     - 1.74%
     - clkbuf_3_0__f_clk_regs (55.7, 45.1 um)

.. code-block:: text

   fail drop/VDD: 1.576 % (at most 0.75), 11 mV at clkbuf_3_0__f_clk_regs (55.674, 45.09)
   fail drop/VSS: 1.7449 % (at most 0.75), 12.2 mV at clkbuf_3_0__f_clk_regs (55.674, 44.82)

Twice the joins take the macros out of the worst places, since the drop
along the straps falls with the distance between joins. Straps 2.6 times
as wide, and a pair at the spine edge, then change little: the worst place
is a clock buffer 1.5 um from a strap, so most of what is left lies in the
M1 and M2 rails (18 nm) and the M2 to M5 via stacks under the straps, not
in the straps. The next step is the lower grid where the clock buffers and
the dense logic are, for instance M5 straps at half the pitch or a strap
pair over the clock tree's large buffers, and then the top's joins at
10.8 um to match. Trial 2's route left 3,138 markers against 2,342, with
setup +5.3 ps and hold -6.9 ps at FF in the flow, so the wider straps cost
routing room.

Not run: the slice's other sign-off checks on trial 2, and the top with
joins every 10.8 um.
