Slice ECO on the routed database
================================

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

Why the router took every net
-----------------------------

Two faults made the ECO's detailed route take the whole slice again.

The routed database keeps the global-route guides of every net (338,682
guides on 31,431 nets, the count that the route stage's router read). In a
new session the detailed router routes every net that has a guide, wired
or not, and the incremental global route adds guides for the changed nets
without taking the others away. So leaving out ``read_guides`` changed
nothing, because the guides come from the database itself.

Extraction rewrites every wire. A DEF written before and after
``extract_parasitics`` differed on 31,431 of 31,477 nets: the wires come
back in the extractor's order, the router's 49,657 patch rectangles are
gone, and the vias stay. The router then sees markers all over the slice.
With the guides mended but the extraction as before, a first pass had
223,409 markers at 30% and was stopped.

A test that ripped up five two-pin nets, cleared every other net's guides
and ran ``detailed_route`` unchanged gave track assignment 14 wires, and the
slice had the same wire length and via count after the first pass as after
the route stage (375,399 um, 358,945 vias, 2,298 markers against 2,342).
The same test showed that ``-droute_end_iter 1`` runs the first pass and
one repair pass. ``-droute_end_iter 0`` runs the first pass only, which we
checked on the platform's small ``gcd`` example.

Fix
---

``flow/slice/eco.tcl`` now:

- copies each wire to its net's global wire before extraction and puts it
  back after ``write_spef`` (a DEF written after the round trip matched the
  route stage on all 31,477 nets);
- routes again the nets whose pins changed (new, resized, moved or swapped),
  found by comparing every net's connections before and after repair and
  legalization, since a pin swap keeps the cell's master;
- clears the guides of every other net after ``global_route
  -end_incremental``;
- runs the router's first pass only (``-droute_end_iter 0``), because each
  repair pass rips up the nets next to a marker and the routed slice comes
  with 2,342 of them;
- writes the database and DEF before the second extraction.

A first form of the fix ran the first pass as a single step
(``-single_step_dr``). It left 40 changed nets with open pins (``pin not
visited``) and the process then ended with exit status 0 without writing
its database, so that form was dropped.

Run ``slice_eco_incremental``
-----------------------------

The fixed script ran once on a copy of the routed slice of run
``slice_route_rob_gap``, outside make, at eight threads, in 39 minutes
(32 of them in the router's pass, 17.6 GB at most).

.. code-block:: text

   eco, before fast: setup WNS 180.8 ps, TNS 0.0 ps, hold WNS -17.3 ps, TNS -18.4 ps
   [INFO RSZ-0038] Inserted 85 buffers in 46 nets.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco: 226 nets changed by the repair
   eco: 226 changed nets with guides, 31340 nets keep their wires
   [INFO DRT-0157] Number of guides:     2449
   [INFO DRT-0184] Done with 984 vertical wires in 5 frboxes and 802 horizontal wires in 7 frboxes.
       Completing 100% with 4644 violations.
   [INFO DRT-0199]   Number of violations = 5000.
   eco, after slow: setup WNS 11.8 ps, TNS 0.0 ps, hold WNS 32.0 ps, TNS 0.0 ps
   eco, after fast: setup WNS 181.0 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice (ECO input)
     - first ECO, stopped
     - ``slice_eco_incremental``
   * - nets routed again
     -
     - every net
     - 226
   * - track assignment, vertical and horizontal wires
     -
     - 150,450 and 116,492
     - 984 and 802
   * - router markers
     - 2,342
     - 568,576 at 30% of the pass
     - 5,000 in the router's final count (4,644 at the end of its pass)
   * - M5 shorts
     - 7
     -
     - 479
   * - setup WNS at SS (ps)
     - +12.1
     -
     - +11.8
   * - hold WNS at FF (ps)
     - -17.3 (TNS -18.4)
     -
     - +3.1
   * - wire length (um)
     - 375,399
     -
     - 376,123

The ECO now keeps the slice's wires and routes only what the repair
changed, and the hold miss is gone. But the router's first pass lays the
new nets across old wires, and the markers double (5,000 in the report). There are 479 M5
shorts where the routed slice had 7. In 418 of them one of the two nets is
a net of the ECO's own buffers (``rec_key[20]`` against ``net4060``, for
example), and 444 stand at x = 90 to 110 um beside the port registers. The repair passes that would clear them also rip up the old
nets beside each marker. So the stage stays out of the default build
(``SLICE_FINAL_STAGE=route``) until a run with repair passes shows fewer
markers than the route stage.

Not checked: slew after the ECO (the stage reports only slack), sign-off,
LVS and a DEF comparison of the kept wires in this run. The repair runs
with ``EST-0027`` (no estimated parasitics), so the new nets are judged
without wire load until the second extraction.

The stage went back into the build later, with the whole slice routed again
on its guides after the repair (run ``slice_eco_reroute``).
