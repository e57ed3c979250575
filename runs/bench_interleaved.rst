Bench: interleaved-beat throughput
==================================

The workload run (``+test=workload +seed=1``) gives 97.16% with bursts
returned whole and 86.89% when the memory model interleaves the beats of
different bursts at random, against 95% for both. We measured where the
cycles go before changing anything, with a monitor added to a copy of the
bench top outside the repository. The monitor followed every slot from
allocation to pull and classified each cycle in which the join merger had an
order-queue head but no granted row to pull. Nothing of it is kept.

Where the cycles go
-------------------

Cycles are counted from the first to the last row of each throughput window.
A slice cycle is one slice in one cycle.

.. list-table::
   :header-rows: 1

   * - seed 1
     - bursts whole
     - beats interleaved
   * - cycles in the window
     - 3,412
     - 1,898
   * - rows pulled
     - 3,315
     - 1,644
   * - merger waiting for ``rel_avail``
     - 92
     - 249
   * - of these, the oldest slot lacks its second beat
     - 6
     - 194
   * - the oldest slot lacks both beats
     - 42
     - 8
   * - the slot is complete and its grant is on its way
     - 36
     - 44
   * - the grant is held by buffered beats
     - 4
     - 3
   * - a beat of the slot is still in the write buffer
     - 1
     - 0
   * - slice cycles with the write buffer empty
     - 95.7%
     - 96.6%
   * - slice cycles with two or more buffered beats
     - 1.1%
     - 0.4%
   * - beats per cycle on port 0 and port 1, whole window
     - 0.944, 0.972
     - 0.818, 0.848
   * - mean bursts open per port, of them ready to send
     - 59 and 60, 32 and 32
     - 36 and 41, 13 and 16
   * - most bursts ready to send, port 0 and port 1
     - 66, 100
     - 51, 45
   * - cycles between the two beats of a burst, mean and worst
     - 1.1, 17
     - 16.2, 208
   * - request to last beat, mean and worst
     - 124, 261
     - 93, 346
   * - last beat to pull, mean
     - 93
     - 220
   * - input stalled for slot credits
     - 59
     - 101

Every slot that the merger waited for with a beat missing had been
requested, so 202 of the 249 lost cycles are beats that the memory model
still held. The other 47 are the grant loop of a slot that had just become
complete (44) and grants held back by buffered beats (3).

The model accepts every request at once, and the workload asks for 1.036
rows a cycle, so dozens of bursts are ready to send in either mode. With
bursts whole the model serves them oldest first. Interleaved, it picks each
beat uniformly from all ready bursts, including those whose first beat has
already gone, so a burst waited up to 208 cycles for its second beat. The
slices release in probe order, so the output stops while the oldest row
waits, although the model keeps sending two beats a cycle. Neither the read
ports nor the output has spare rate to make up the lost cycles later. In
the first 800 cycles of the interleaved window:

.. list-table::
   :header-rows: 1

   * - cycles from the first row
     - rows pulled
     - beats delivered
     - merger waiting
   * - 0 to 99
     - 86
     - 188
     - 14
   * - 100 to 199
     - 75
     - 198
     - 25
   * - 200 to 299
     - 68
     - 200
     - 32
   * - 300 to 399
     - 73
     - 200
     - 27
   * - 400 to 499
     - 86
     - 200
     - 14
   * - 500 to 599
     - 100
     - 200
     - 0
   * - 600 to 699
     - 10
     - 200
     - 90
   * - 700 to 799
     - 65
     - 200
     - 35

After this the rows that arrived during the waits form a lag of about 220
cycles on average, which covers most later waits, and the output runs at 97
to 100 rows per 100 cycles from cycle 800 to 1,800. The lower beat rate over the whole window
comes from its last 250 cycles, in which the output drains that lag after the
last beat. So the model does not hold beats back, but the order in which it
returns them is what the output waits for.

The window is short. With 8,000 probes instead of 1,600 (a copy of the bench
again) the interleaved figure is 94.21% at seed 1 and 93.16% to 94.24% over
seeds 1 to 4, because a long wait still exceeds the lag now and then and the
slot credits then stop the input. Over seeds 1 to 8 the bench's own window
gives 94.66% to 97.16% in order and 78.92% to 90.07% interleaved.

Trials
------

Each trial changed ``hj_rob.sv`` or ``hj_read_port.sv`` (and the depth in
``hj_pkg.sv``) in the copy. Figures are the mean and the lowest of seeds 1
to 8.

.. list-table::
   :header-rows: 1

   * - change
     - bursts whole
     - beats interleaved
   * - none
     - 96.79 (94.66)
     - 86.19 (78.92)
   * - grant in the cycle in which the last beat is written
     - 96.76 (94.63)
     - 85.93 (78.77)
   * - write buffer of 5, grants while buffered beats plus grants are fewer than 5
     - 97.28 (95.35)
     - 85.77 (81.82)
   * - the same with 6
     - 97.30 (95.41)
     - 87.72 (83.87)
   * - the same with 7
     - 97.31 (95.41)
     - 87.98 (83.87)
   * - at most 64 bursts open per read port
     - 96.17 (94.80)
     - 86.11 (81.83)
   * - at most 80 bursts open per read port
     - 96.58 (94.52)
     - 86.13 (82.93)
   * - one burst per two cycles per read port, two ahead
     - 95.10 (93.04)
     - 91.40 (88.32)
   * - one burst per two cycles per read port, four ahead
     - 94.61 (92.04)
     - 92.24 (90.59)
   * - no burst while 16 bursts of the port have one beat back
     - 96.79 (94.66)
     - 85.31 (81.49)

A depth of 8 with the same rule hung the bench, because up to eight grants
ahead overflow the spine's three-bit count of granted rows. The deeper buffer
gains half a point in order, where it removes about half of the cycles in
which a grant is on its way, but nothing that holds in the longer window
(93.28% against 93.81% at a depth of 6, seeds 1 to 4), and it costs 264 flops
per entry in every slice. Pacing the read ports shortens the model's ready
set and is the only change that lifts the interleaved figure, but it holds
back requests that an in-order controller would serve, and the in-order
figure falls below 95% (94.26% at seed 1). A cap on open bursts low enough to
matter would also cut the read latency that the slots allow (about 150
cycles needs 75 bursts per port).

Steering the two halves of a row to the macros by slot parity was not tried.
A pull reads both macros, so the macro that a beat goes to does not decide
whether the beat meets a pull, and the buffer is rarely occupied.

No change is kept, and the interleaved goal stays missed at 86.89%. The grant
loop, the write buffer and the protocol models are unchanged, so the models
were not run again. ``make bench`` passed all twelve runs, and
``signoff run --only design,bench`` passed both checks at both levels.
