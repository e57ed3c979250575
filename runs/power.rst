Power of the slice and the top at TT and SS
===========================================

We measured the power of both levels at the typical corner (TT, 0.7 V) and
the slow corner (SS, 0.63 V, 100 C) with the switching activity of the
bench's sustained workload. The inputs are the routed slice of run
``slice_closure`` and the routed top of run ``top_closure``, with their SS
extractions. There is no TT extraction, so the TT sessions read the SS SPEF
as well. The same target (``make power``, or ``make power POWER_BUILD=DIR``
on another build's results) gave the figures of release 1.0, at the end of
this record.

What was run
------------

``make power-activity`` builds the bench a second time with tracing on
(``tb/hj_activity_tb.sv`` around the bench's own top) and runs
``+test=workload +seed=1``. The VCD opens once the first throughput window
has delivered its 256th row and covers the next 2,000 core cycles, in which
1,962 rows left the design (98.1% of one a cycle). It holds the design alone
(``tb/activity.vlt``), 27,488 signals in 78 MB. Verilator ignores
``$dumpoff``, so the run ends with the dump. The full run and its checks
stay with ``make bench``. Note that Verilator rounds the bench's half period
to 469 ps, so activity is counted per clock cycle and scaled to the 937.5 ps
clock.

``scripts/vcd_activity.py`` maps the dump to the gate netlists and
``scripts/power_report.tcl`` runs one OpenSTA session for each level and
corner. A session reads the routed netlist and SPEF and the functional
constraints (``constraints/hj_slice_func.sdc``, ``constraints/hj_gather_func.sdc``)
with the clocks propagated, sets the activity and writes ``report_power``
to ``build/power``. The slice takes its activity from ``u_slice0`` of the
dump. The top is timed flat, with the slice netlist and SPEF in all eight
slice instances and each instance's own activity, so every slice counts.

Annotation
----------

The names of the RTL and of the netlists match well where it matters.
Synthesis keeps a register's RTL name in its instance name (for example
``u_batch_sort.age[0]$_SDFFE_PP0P_``), so every register output is set from
the dump, with the duty inverted on the QN pins. Clock gates and the SRAM
read data (from each wrapper's ``read_data``) are set by instance, the input
ports by name, and each net that keeps an RTL name sets its driver.

.. list-table:: Names matched to the dump
   :header-rows: 1

   * - kind
     - slice
     - spine (top)
     - eight slices (top)
   * - register outputs
     - 7,054 of 7,054
     - 8,912 of 8,912
     - 56,432 of 56,432
   * - clock gate outputs
     - 94 of 94
     - 518 of 518
     - 752 of 752
   * - SRAM macros (all read-data bits)
     - 7 of 7
     -
     - 56 of 56
   * - input ports
     - 355 of 355
     - 672 of 672
     -
   * - nets with an RTL name
     - 3,377 of 3,377
     - 10,088 of 12,676
     - 27,016 of 27,016

The 2,588 spine nets left over are the order queue's ``entries`` (2,560)
and the hash's ``term`` and ``level`` nets (28). Synthesis flattens these
unpacked arrays to one index, which the script does not unfold, and their
registers are matched anyway. Nets that synthesis or the flow named
(``_01234_``, buffers, hold delays, clock trees) have no RTL name and are
left to the tool. Every line of the activity files named an object in the
design.

OpenSTA propagates the rest from its cells' functions, without glitches.
Counted by driver, where each driver stands for one net:

.. list-table:: Drivers by the source of their activity
   :header-rows: 1

   * - source
     - slice
     - top (flat)
   * - the dump
     - 9,945 (29.0%)
     - 90,795 (28.7%)
   * - propagated by the tool
     - 23,382 (68.2%)
     - 217,319 (68.8%)
   * - clock (tree buffers above the clock gates)
     - 125
     - 1,214
   * - SRAM read data, dropped by the tool
     - 832
     - 6,656
   * - tool default (tie cells, 0.1 toggles a cycle)
     - 1
     - 10
   * - drivers in all
     - 34,285
     - 315,994

OpenSTA starts its propagation at the inputs and the register outputs only,
so it drops the activity that the dump gives for the SRAM outputs, and their
nets count no switching. We estimate that switching apart from the totals
from the dump's toggles and the extracted capacitance. It is 0.12 mW (TT)
and 0.10 mW (SS) in the slice, and 0.96 mW and 0.77 mW at the top. The
first loads of those nets also see no toggles, which this estimate does not
cover. The leaf buffers below the clock gates carry the gated rate.

Results
-------

.. list-table:: Power in mW, workload of seed 1, clk at 1.067 GHz
   :header-rows: 1

   * - level, corner
     - internal
     - switching
     - leakage
     - total
     - of which SRAMs (tool)
     - total with SRAMs at 5 mW
   * - slice, TT
     - 27.54
     - 4.62
     - 1.01
     - 33.17
     - 21.02
     - 47.15
   * - slice, SS
     - 26.55
     - 3.62
     - 1.65
     - 31.82
     - 21.02
     - 45.80
   * - top (flat), TT
     - 245.01
     - 66.21
     - 8.21
     - 319.44
     - 168.18
     - 431.26
   * - top (flat), SS
     - 233.53
     - 52.28
     - 14.28
     - 300.09
     - 168.18
     - 411.91

Inside the flat top the eight slices take 265.96 mW at TT (33.14 to
33.32 mW each) and 255.07 mW at SS (31.80 to 31.94 mW), so the spine takes
53.48 mW and 45.02 mW. ``u_slice0`` inside the top takes 33.25 mW at TT,
against 33.17 mW for the slice alone with the same activity.

The SRAM figures come from the kit's fake SRAM views, which have a single
typical view (0.7 V, 25 C) that every corner reads. Each macro spends about
2.9 mW of internal power on its clock pin every cycle, whatever its enables,
and 0.13 mW of leakage, so the macros take 63% of the slice. The
requirements count every SRAM at 5 mW for IR, 35 mW in a slice and 280 mW
for the 56 macros, and the last column replaces the tool's SRAM figure with
that. Sign-off's IR analysis counts 66 mW in the slice (run ``slice_ir``).

The slice draws less at SS than at TT, because the lower supply cuts
internal and switching power by more than the hotter leakage adds.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - trace build (Verilator, 4 jobs)
     - 85 s
     -
   * - workload run to the end of the dump
     - 1.2 s
     -
   * - mapping, slice and top
     - 1.5 s and 15 s
     -
   * - slice session, each corner
     - 20 s
     - 0.86 GB
   * - flat top session, each corner
     - 173 to 183 s
     - 5.6 GB
   * - ``make power``, trace build and four sessions
     - 8 min 40 s
     -

Every session used four threads. The flat top stays well within the 8 GB
and 15 minutes allowed for it, so the top was not reported with the slices
as black boxes.

Not measured
------------

- The fast corner, and a TT extraction.
- Glitch power, and the correlation between nets, which the tool's
  propagation does not see.
- Any other traffic than the probe phase of workload seed 1 at 98%
  throughput: the build phase, the interleaved-beat window, idle periods,
  register traffic on the AHB side and scan shift.
- The SRAMs' real power, for which the kit has no view.
- IR drop with these figures. Sign-off was not run.

Release 1.0
-----------

``make power`` on the build of run ``release_1_0`` took 20 minutes. The
slice is the same as in ``slice_closure`` and gives the same figures. The
top moved by less than 0.1 mW:

.. list-table:: Power in mW of release 1.0, workload of seed 1
   :header-rows: 1

   * - level, corner
     - internal
     - switching
     - leakage
     - total
     - total with SRAMs at 5 mW
   * - slice, TT
     - 27.54
     - 4.62
     - 1.01
     - 33.17
     - 47.15
   * - slice, SS
     - 26.55
     - 3.62
     - 1.65
     - 31.82
     - 45.80
   * - top (flat), TT
     - 245.09
     - 66.24
     - 8.21
     - 319.53
     - 431.35
   * - top (flat), SS
     - 233.50
     - 52.30
     - 14.27
     - 300.06
     - 411.88

The activity covers 29.01% of the slice's drivers and 28.88% of the top's
from the dump, and the rest is propagated, as above.
