Interface
=========

Sungazer-HJ (``hj_gather``) joins a stream of probe records against a table of
build records. For every match it reads the build row's 64-byte payload over
one of two AXI4 read ports and sends it out, with the probe's row ID, on one
544-bit stream in probe order. This page gives what is seen at the ports and
registers of both levels, to the cycle where it matters, so that the design can
be verified from it. The reasons behind the numbers are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 1.067 GHz (0.9375 ns), running continuously. Every port
       but the AHB-Lite ones is sampled and driven on its rising edge.
   * - ``rst_n``
     - core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk``.
   * - ``hclk``
     - fabric clock, 533 MHz (1.875 ns) or slower, running continuously and
       asynchronous to ``clk``. The register crossing's timing rests on
       ``hclk`` being no faster than half of ``clk``.
   * - ``hresetn``
     - fabric reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``hclk``.

Either reset may be asserted alone at any time. The clock of its domain must
run while the pin is low, because the logic behind the synchronizer resets at
clock edges. Cycles below are counted in rising edges after the pin changes,
and a synchronizer that resolves late adds one.

Core reset
~~~~~~~~~~

A core reset clears the key table, every pipeline, the credits, the reorder
slots, the order queue, the counters and the configuration registers
(``GATHER_BASE`` 0, ``BATCH_AGE`` 48). The memory controller shares it, so no
beat of a read issued before the reset arrives after it.

.. list-table::
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``s_axis_probe_tready``, ``m0_axi_rready``, ``m1_axi_rready``
     - low from the moment ``rst_n`` falls, because they are gated with the
       synchronizer's output, which falls at once
     - high from the 11th ``clk`` edge (``tready`` while the input can take a
       record). The slices leave their reset at the 4th edge.
   * - ``m0_axi_arvalid``, ``m1_axi_arvalid``, ``m_axis_join_tvalid``
     - low from the moment ``rst_n`` falls
     - low until the first burst or row, which needs an accepted probe
   * - ``araddr``, ``arid``, ``m_axis_join_tdata``, ``m_axis_join_tlast``
     - not defined
     - not defined until their valid rises
   * - ``arlen``, ``arsize``, ``arburst``
     - constant 1, 5 and 1
     - constant 1, 5 and 1
   * - stream and read-port inputs
     - ignored
     - ignored until the matching ready rises

On the AHB-Lite side a core reset can end an access with an ERROR response,
and ERROR always means that the access had no effect:

* An access that the core had acknowledged before ``rst_n`` fell ends with
  OKAY, and the reset undoes what a write set.
* Any other access in flight when ``rst_n`` falls, and an access whose address
  phase comes while ``rst_n`` is low, is held. It is carried out after the
  reset and ends with OKAY if ``rst_n`` rises within 3 ``hclk`` cycles of its
  address phase. It ends with the two-cycle ERROR, without effect, if
  ``rst_n`` rises more than 8 ``hclk`` cycles after it. In between, either
  outcome can occur, depending on the phase of the clocks (bench run
  ``+test=core_reset_window``).
* The first access after ``rst_n`` rises is taken in its address phase, and
  its data phase ends about 18 ``hclk`` cycles after ``rst_n`` rose.

Fabric reset
~~~~~~~~~~~~

A fabric reset resets only the AHB-Lite slave and the ``hclk`` side of the
register crossing. The core keeps running with its configuration, and no
port on ``clk`` sees it.

* From the first ``hclk`` edge after ``hresetn`` falls, ``ahb_hreadyout`` is
  high, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is zero. This holds until the
  first edge after ``hresetn`` rises, and until the second unless a transfer
  is taken at the first. The master is reset by ``hresetn`` as well and must
  select no transfer while it is low.
* A transfer selected in the first cycle after ``hresetn`` rises is taken,
  although the synchronizer is still releasing. Its data phase is held
  (``ahb_hreadyout`` low) until the crossing is ready, about 15 ``hclk``
  cycles after ``hresetn`` rose, and it then completes normally.
* The slave drops the access in flight when ``hresetn`` falls, since the
  master is reset with it. The access is carried out whole if its request
  had already reached the core (address, data and direction are held in
  registers without reset), and not at all otherwise.

With both resets low the ports behave as for a core reset, and the first
access completes after the later of the two times above.

Top-level ports
---------------

Every port has a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``s_axis_probe_tdata``
     - in
     - 64
     - record: ``[31:0]`` key, ``[59:32]`` row ID, ``[63:60]`` kind (0 probe,
       1 build, other values are dropped)
   * - ``s_axis_probe_tvalid``, ``s_axis_probe_tready``
     - in, out
     - 1
     - AXI4-Stream handshake
   * - ``s_axis_probe_tlast``
     - in
     - 1
     - closes the open sort batch in every slice
   * - ``m_axis_join_tdata``
     - out
     - 544
     - joined row: ``[511:0]`` payload, ``[539:512]`` probe row ID,
       ``[541:540]`` match index, ``[543:542]`` response
   * - ``m_axis_join_tvalid``, ``m_axis_join_tready``
     - out, in
     - 1
     - AXI4-Stream handshake
   * - ``m_axis_join_tlast``
     - out
     - 1
     - high on the last joined row of a probe
   * - ``m0_axi_*``, ``m1_axi_*``
     - 
     - 
     - AXI4 read ports: ``araddr[39:0] arid[8:0] arlen[7:0] arsize[2:0]
       arburst[1:0] arvalid arready rdata[255:0] rid[8:0] rresp[1:0] rlast
       rvalid rready``. Port 0 serves slices 0 to 3, port 1 slices 4 to 7.
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave on ``hclk``: ``hsel haddr[11:0] htrans[1:0] hwrite
       hsize[2:0] hwdata[31:0] hready`` in, ``hreadyout hresp hrdata[31:0]``
       out. ``haddr[1:0]``, ``htrans[0]`` and ``hsize`` are not read.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - scan shift with ``scan_en`` high and both clocks at 10 ns. Chains 0 to
       6 hold the ``clk`` flops of the spine and the slices, chain 7 the
       ``hclk`` flops. The scan flops have an inverting output, so the shifted
       value is inverted at every flop, and a chain of odd length returns it
       inverted. The specification gives the chains and their lengths in its
       section Scan.

Records
-------

A record is accepted in a cycle in which ``s_axis_probe_tvalid`` and
``s_axis_probe_tready`` are both high. The key's hash picks its slice and set:

.. code-block:: text

   product = key * 32'h9E3779B1      (modulo 2**32)
   slice   = product[31:29]
   set     = product[28:21]

A build record (kind 1) is written to the lowest free way of its set in its
slice. If all four ways hold a record, the build record is dropped and counted
in ``SET_FULL_COUNT``. A probe record (kind 0) matches every valid way of its
set whose key equals its own. A record of any other kind is dropped and counted
in ``KIND_DROP_COUNT``. Its ``tlast`` still closes the batches.

``s_axis_probe_tready`` is low while the head record's slice lacks credits (a
probe needs four free reorder slots and four free pair credits, a build record
none), during a core reset and the ten cycles after it, and for one cycle
when a table clear is placed in the record stream.

Joined rows
-----------

For each probe, one joined row leaves for each matching build record, in the
order in which those build records were accepted. Probes with no match give no
row. Rows leave in the order in which their probes were accepted, whatever the
order of the read data. The fields of a row are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[255:0]``
     - bytes 0 to 31 of the payload at ``GATHER_BASE + build_row * 64``
       (the beat with ``rlast`` low)
   * - ``[511:256]``
     - bytes 32 to 63 (the beat with ``rlast`` high)
   * - ``[539:512]``
     - the probe's row ID
   * - ``[541:540]``
     - match index: 0 for the probe's first match, up to 3
   * - ``[543:542]``
     - the numerically larger ``rresp`` of the two beats
   * - ``tlast``
     - high on the probe's last row

``m_axis_join_tvalid`` stays high, with the row unchanged, until
``m_axis_join_tready`` is high. Back-pressure of any length is allowed.

No row waits for later input. The open sort batch of a slice closes at most
``BATCH_AGE`` + 1 cycles after its oldest pair entered it, and a closed run
that finds no partner is merged alone ``BATCH_AGE`` cycles later, so with the
stream stopped every row leaves within about 2 x ``BATCH_AGE`` cycles plus the
read latency.

Throughput is one record accepted and one joined row sent per cycle, sustained,
when keys spread evenly over the slices and read data returns at the rate of the
two ports (one beat a cycle each).

Read ports
----------

Each match becomes one read burst of two 32-byte beats on the port that serves
its slice:

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``araddr``
     - ``GATHER_BASE + build_row * 64``, modulo 2**40
   * - ``arid``
     - ``{slice[2:0], slot[5:0]}``, unique among the port's outstanding bursts
   * - ``arlen``, ``arsize``, ``arburst``
     - constant 1, 5 and 1 (INCR): the burst shape never changes
   * - ``rready``
     - high from the 11th ``clk`` edge after ``rst_n`` rises

``arvalid`` stays high with the request unchanged until ``arready``. Bursts may
return in any order and their beats may interleave. The beat with ``rlast`` low
carries bytes 0 to 31, the one with ``rlast`` high bytes 32 to 63. A beat whose
``rid`` names a slice of the other port, or a slot that is not waiting for a
beat of that kind, is dropped and counted in ``BEAT_DROP_COUNT``. A slot waits
from the moment its burst is queued, so a beat for a burst that has not been
issued yet would be taken. AXI allows read data only for an issued burst, and
the memory controller must not send it. The drop has no other effect. Every beat whose ``rresp`` is not OKAY, dropped or not, is
counted in ``RESP_ERROR_COUNT``, and the row carries the response.

Registers
---------

The AHB-Lite slave decodes all of ``haddr[11:2]``, so the map is not repeated
in the 4 KiB window (0x408 reads zero). Every access reads or writes the whole
32-bit word, whatever ``hsize`` says. An address that is not listed reads zero
and ignores writes, with an OKAY response, and writes to the read-only
registers are ignored. All registers live in the core domain, so the data
phase of every access waits for the crossing, about eight ``hclk`` cycles at
the nominal clocks: one to raise the request, two to three ``clk`` cycles to
synchronize it, two to do the access and two to three ``hclk`` cycles to
synchronize the acknowledge.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - effect
   * - 0x000
     - ``ID``
     - R
     - 0x484A0001
     - identifies the block
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``CLEAR``: empty the key table. Bit 1 ``COUNTER_CLEAR``: zero every
       counter. Reads as 0.
   * - 0x008
     - ``GATHER_BASE_LO``
     - RW
     - 0
     - bits 31:6 of ``GATHER_BASE``. Bits 5:0 are not stored and read as 0.
   * - 0x00C
     - ``GATHER_BASE_HI``
     - RW
     - 0
     - bits 7:0 are bits 39:32 of ``GATHER_BASE``. Bits 31:8 read as 0.
   * - 0x010
     - ``BATCH_AGE``
     - RW
     - 48 (0x30)
     - bits 7:0: cycles that the oldest pair of an open batch may wait before
       the batch closes. A write whose bits 7:0 are 0 is ignored.
   * - 0x014
     - ``STATUS``
     - R
     - 0
     - bit 0 ``BUSY``: a record, table clear, pair, gather or row is in
       flight, sampled
       one ``clk`` cycle before the read
   * - 0x020
     - ``PROBE_COUNT``
     - R
     - 0
     - probe records accepted
   * - 0x024
     - ``BUILD_COUNT``
     - R
     - 0
     - build records accepted, stored or not
   * - 0x028
     - ``KIND_DROP_COUNT``
     - R
     - 0
     - records of an unknown kind
   * - 0x02C
     - ``SET_FULL_COUNT``
     - R
     - 0
     - build records dropped because their set was full
   * - 0x030
     - ``BEAT_DROP_COUNT``
     - R
     - 0
     - read beats dropped
   * - 0x034
     - ``RESP_ERROR_COUNT``
     - R
     - 0
     - read beats whose ``rresp`` was not OKAY
   * - 0x038
     - ``ROW_COUNT``
     - R
     - 0
     - joined rows sent

Bits that the table does not name read as zero. Counters are 32 bits wide and
wrap, and a read returns all 32 bits of one count. A record is counted when it
leaves the input pipeline for its slice, which is up to four records after its
handshake while the input stalls, and a set-full drop when its build record
reaches the key table. Every counter is final once ``STATUS.BUSY`` is low.
``ahb_hreadyout`` is high while no access is pending. A selected transfer (``hsel``, ``htrans[1]`` and
``hready`` high) is always captured in its address phase, and its data phase
lasts until the core has done it. An ERROR response takes two cycles, the
first with ``ahb_hreadyout`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a build record, then a probe of the same key in the next cycle
     - the probe matches the build record
   * - two build records for one set in consecutive cycles
     - each takes the lowest way that is free when it arrives, so the first
       takes the lower way; a build record that finds the set full is dropped
   * - a probe whose key is stored in several ways
     - one row per way, in way order, which is the order of the build records
   * - ``tlast`` on a record while a batch is full
     - the full batch closes by size, and the record's pairs go into a batch
       that ``tlast`` closes. Row order and data do not change.
   * - ``tlast`` on a record of unknown kind
     - the batches close as for any other record
   * - a pull and a read beat on one reorder macro in one cycle
     - the pull goes first. The beat waits in the slice's write buffer and is
       written in a later cycle. Nothing is seen at the ports.
   * - two beats for one slice in one cycle
     - cannot happen, because each slice is served by one port
   * - beats of two bursts interleaved, or second beat before first
     - both are accepted; the row leaves once both beats are written
   * - ``CONTROL.CLEAR`` written while records are in flight
     - the clear enters the record stream at the cycle in which the core
       performs the write. Records accepted before the write's address phase
       see the old table, records accepted after its OKAY see the empty one,
       and for records accepted in between the order is free. Matches already
       found complete normally. The clear touches only the table's valid bits.
   * - ``CONTROL.COUNTER_CLEAR`` and a counted event in one core cycle
     - the clear wins, and that event is not counted
   * - a write of ``GATHER_BASE`` while gathers are waiting
     - bursts issued after the write's OKAY use the new base. For bursts issued
       before it the order is free.
   * - an AHB access while the core is in reset
     - carried out after the reset with OKAY if ``rst_n`` rises within 3
       ``hclk`` cycles of its address phase, ERROR without effect if it rises
       more than 8 ``hclk`` cycles after it, either outcome in between
   * - an AHB access in flight when the core reset starts
     - OKAY if the core had already acknowledged it, and the reset undoes a
       write's effect. Otherwise as for an access while the core is in
       reset.
   * - a fabric reset during an access
     - the access is either carried out whole or not at all

Slice ports
-----------

The slice (``hj_slice``) has ``clk`` only. Every input goes straight into a
flop and every output comes from a flop. The outputs are zero when not valid,
because the spine ORs the release buses of the slices.

The slice's ``rst_n`` is synchronous. It comes from a reset pipeline in the
spine with the same depth for all eight slices, two ``clk`` stages behind the
core reset synchronizer, so it rises at the 4th edge after the top's ``rst_n``
rises. The slice registers it once more, and its output valids and pulses are
low from the second edge after its ``rst_n`` falls. While ``rst_n`` is low the
spine holds every valid, flush, clear, credit and pull input low, and
``cfg_batch_age`` carries the reset value 48. The slice takes inputs from the
first cycle after its ``rst_n`` rises, and the spine starts to drive them six
cycles later.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rec_valid``
     - in
     - 1
     - a record for this slice
   * - ``rec_kind``
     - in
     - 1
     - 0 probe, 1 build
   * - ``rec_key``, ``rec_row``, ``rec_set``
     - in
     - 32, 28, 8
     - key, row ID and set
   * - ``rec_flush``
     - in
     - 1
     - close the open batch once the pairs of this cycle's record and of every
       earlier record have entered it (at once if none is queued)
   * - ``cfg_clear``
     - in
     - 1
     - clear every valid bit of the key table, in record order. A clear and a
       record in the same cycle: the clear acts first.
   * - ``cfg_batch_age``
     - in
     - 8
     - ``BATCH_AGE``
   * - ``res_valid``, ``res_count``
     - out
     - 1, 3
     - match count of a probe, exactly four cycles after its ``rec_valid``.
       A build record gives no result.
   * - ``gat_valid``, ``gat_row``, ``gat_slot``
     - out
     - 1, 28, 6
     - gather request; sent only while the slice holds a credit
   * - ``gat_credit``
     - in
     - 1
     - one pulse for each request entry that the spine frees. The slice holds
       two credits after reset.
   * - ``rd_valid``, ``rd_slot``, ``rd_beat``, ``rd_data``, ``rd_resp``
     - in
     - 1, 6, 1, 256, 2
     - a read beat; ``rd_beat`` is 0 for the first beat (``rlast`` low)
   * - ``rel_avail``
     - out
     - 1
     - one pulse for each row granted to the spine, in probe order. At most
       four rows are granted and not yet pulled.
   * - ``rel_pull``
     - in
     - 1
     - pull the oldest granted row
   * - ``rel_valid``, ``rel_data``, ``rel_probe``, ``rel_index``,
       ``rel_resp``, ``rel_last``
     - out
     - 1, 512, 28, 2, 2, 1
     - the pulled row, exactly three cycles after its ``rel_pull``
   * - ``crd_pair``
     - out
     - 1
     - one pulse for each pair that leaves the pair queue
   * - ``evt_set_full``, ``evt_beat_drop``
     - out
     - 1, 1
     - one-cycle pulses that the spine counts
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift, four chains

The spine holds 64 slot credits and 16 pair credits for each slice. A probe
takes four of each when it is dispatched. When its result returns, the spine
gives back four slot credits less the match count and four pair credits less
the match count. Each ``crd_pair`` pulse gives back one pair credit, and each
pulled row one slot credit.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the slice's registers. A
spine register in the band reaches a pin of pair 0 or 3 over about 200 um of
spine and channel in one cycle, which leaves 500 ps for the wire in each
direction. The minimum delays
count no wire, so a slice meets hold at its own pins even where a spine
register faces it across a channel.

.. list-table::
   :header-rows: 1

   * - ports
     - minimum (ps)
     - maximum (ps)
   * - inputs
     - -10
     - 500
   * - outputs
     - -60
     - 500
