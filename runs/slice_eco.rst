Slice ECO on the routed database, stopped
=========================================

The ECO stage (``flow/slice/eco.tcl``) ran on the capped route of run
``slice_route_spread``, at four threads. Its repair was quick and did what
it should on the extracted parasitics:

.. code-block:: text

   eco, before slow: setup WNS 59.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   eco, before fast: setup WNS 229.7 ps, TNS 0.0 ps, hold WNS -17.5 ps, TNS -454.2 ps
   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0038] Inserted 111 buffers in 65 nets.
   [INFO RSZ-0046] Found 237 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 408 hold buffers.
   eco: 918 nets on new or resized cells

The detailed route that follows did not stay incremental. Track assignment
took every net of the slice (148,287 vertical and 114,224 horizontal wires),
and the router laid a second route over the first:

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:21:46, memory = 12527.09 (MB).
   Completing 30% with 568576 violations.

It was stopped at 40% of its first pass after 38 minutes. A second try on
the slice of run ``slice_route_rob_gap``, with the line that reads the old
guides taken out, repaired 45 hold endpoints and 46 slew nets and then again
gave track assignment every net (150,450 vertical and 116,492 horizontal
wires); it was stopped there. So the old guides are not the cause, and why
the router does not keep the existing wires is still open. The slice's
views, GDS and sign-off figures therefore still come from the routed
database before the ECO (``SLICE_FINAL_STAGE=route``).

What followed
-------------

The two misses that the ECO was to mend are now kept out ahead of routing,
where they cost no second route:

- hold: the stage after global route puts a delay cell in front of every
  endpoint that fails hold there (with 5 ps to spare) and has room for it:
  scan inputs, registers behind input ports, and endpoints with over 200 ps
  of setup slack. Raising the hold margin of the repair after the clock tree
  from 10 to 30 ps was tried first and took 13,655 hold buffers (17% of the
  cell area), so it was dropped;
- slew: the repair at global route keeps a margin of 20% instead of 10%,
  since the 19 pins over the limit were up to 8% over it.

The ECO stage stays in the flow but is left out of the default build
(``SLICE_FINAL_STAGE`` and sign-off's ``final_stage`` are ``route``). Its
router step must not lay a second route, which is not mended yet.
