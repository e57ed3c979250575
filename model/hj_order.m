-- Sungazer-HJ row ordering, message model

const
  SLICE_COUNT: 2;
  SLOTS: 2;
  MATCHES: 2;
  QUEUE_DEPTH: 2;
  BATCH: 2;
  RUNS: 2;
  BUFFER_DEPTH: 2;
  GATHER_ENTRIES: 2;
  RESULT_DEPTH: 2;
  PROBE_IDS: 4;
  ORDER_DEPTH: 4;

  -- 0 keeps the input offering records for ever, to find deadlocks that
  -- happen while records wait at the input
  INPUT_STOPS: 1;

  -- Planted faults, 0 off and 1 on
  FAULT_POOLED_CREDITS: 0;  -- pair credits cover the queue and the open batch
  FAULT_NO_BATCH_AGE: 0;    -- an open batch closes only when full or flushed
  FAULT_NO_LONE_RUN: 0;     -- the merger waits for a second run
  FAULT_YOUNGEST_REFILL: 0; -- an empty merge way is refilled with the youngest run
  FAULT_GRANT_LIMIT: 0;     -- grants while buffered beats plus grants reach the depth
  FAULT_SHARED_SLOT: 0;     -- slot allocation starts at the grant pointer
  FAULT_ANY_SLICE_PULL: 0;  -- the join merger pulls any slice with a granted row

  POOL: QUEUE_DEPTH + BATCH;

type
  slice_t: scalarset(SLICE_COUNT);
  probe_t: scalarset(PROBE_IDS);
  slot_t: 0..SLOTS-1;
  index_t: 0..MATCHES-1;
  count_t: 0..MATCHES;
  beat_t: 0..1;

  -- A build row stands for the pair it was fetched for, so that a payload
  -- that lands in the wrong slot shows up at the output.
  row_t: record
    probe: probe_t;
    index: index_t;
  end;

  pair_t: record
    row: row_t;
    slot: slot_t;
  end;

  beat_state_t: enum { WAITING, BUFFERED, WRITTEN };

  slot_entry_t: record
    used: boolean;
    probe: probe_t;
    index: index_t;
    last: boolean;
    requested: boolean;
    beat: array [beat_t] of beat_state_t;
    data: array [beat_t] of row_t;
  end;

  queue_entry_t: record
    pair: pair_t;
    flush: boolean;
  end;

  run_t: record
    pairs: array [0..BATCH-1] of pair_t;
    count: 0..BATCH;
    active: boolean;
    overtaken: 0..BATCH+1;
  end;

  buffer_entry_t: record
    slot: slot_t;
    beat: beat_t;
    data: row_t;
  end;

  slice_state_t: record
    slots: array [slot_t] of slot_entry_t;
    oldest: slot_t;
    allocated: 0..SLOTS;
    granted: 0..SLOTS;

    queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
    queued: 0..QUEUE_DEPTH;
    batch: array [0..BATCH-1] of pair_t;
    batched: 0..BATCH;
    closing: boolean;
    runs: array [0..RUNS-1] of run_t;
    run_count: 0..RUNS;

    gather_credits: 0..GATHER_ENTRIES;
    buffer: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
    buffered: 0..BUFFER_DEPTH;
  end;

  spine_slice_t: record
    slot_credits: 0..SLOTS;
    pair_credits: 0..POOL;
    available: 0..SLOTS;
    entries: array [0..GATHER_ENTRIES-1] of pair_t;
    entry_count: 0..GATHER_ENTRIES;
    flight: array [slot_t] of array [beat_t] of boolean;
    flight_row: array [slot_t] of row_t;
  end;

  order_entry_t: record
    slice: slice_t;
    count: count_t;
  end;

  expect_entry_t: record
    probe: probe_t;
    count: count_t;
  end;

  kind_t: enum { PROBE, OTHER };

  record_t: record
    present: boolean;
    kind: kind_t;
    slice: slice_t;
    count: count_t;
    last: boolean;
  end;

var
  slice: array [slice_t] of slice_state_t;
  spine: array [slice_t] of spine_slice_t;
  head: record_t;
  results: array [0..RESULT_DEPTH-1] of order_entry_t;
  result_count: 0..RESULT_DEPTH;
  order: array [0..ORDER_DEPTH-1] of order_entry_t;
  order_count: 0..ORDER_DEPTH;

  -- Reference: probes with matches in stream order, rows sent of the first
  expect: array [0..ORDER_DEPTH-1] of expect_entry_t;
  expect_count: 0..ORDER_DEPTH;
  emitted: 0..MATCHES;
  in_use: array [probe_t] of boolean;

  -- Set when the input stops offering records, so that the output must drain
  stopped: boolean;

-- Queue shifts

procedure PopQueue(var s: slice_state_t);
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    s.queue[i - 1] := s.queue[i];
  end;
  undefine s.queue[QUEUE_DEPTH - 1];
  s.queued := s.queued - 1;
end;

procedure PopBuffer(var s: slice_state_t);
begin
  for i := 1 to BUFFER_DEPTH - 1 do
    s.buffer[i - 1] := s.buffer[i];
  end;
  undefine s.buffer[BUFFER_DEPTH - 1];
  s.buffered := s.buffered - 1;
end;

procedure RemoveRun(var s: slice_state_t; k: 0..RUNS-1);
begin
  for i := 1 to RUNS - 1 do
    if i > k then
      s.runs[i - 1] := s.runs[i];
    end;
  end;
  undefine s.runs[RUNS - 1];
  s.run_count := s.run_count - 1;
end;

procedure PopEntry(var p: spine_slice_t);
begin
  for i := 1 to GATHER_ENTRIES - 1 do
    p.entries[i - 1] := p.entries[i];
  end;
  undefine p.entries[GATHER_ENTRIES - 1];
  p.entry_count := p.entry_count - 1;
end;

procedure PopResult();
begin
  for i := 1 to RESULT_DEPTH - 1 do
    results[i - 1] := results[i];
  end;
  undefine results[RESULT_DEPTH - 1];
  result_count := result_count - 1;
end;

procedure PopOrder();
begin
  for i := 1 to ORDER_DEPTH - 1 do
    order[i - 1] := order[i];
  end;
  undefine order[ORDER_DEPTH - 1];
  order_count := order_count - 1;
end;

procedure PopExpect();
begin
  for i := 1 to ORDER_DEPTH - 1 do
    expect[i - 1] := expect[i];
  end;
  undefine expect[ORDER_DEPTH - 1];
  expect_count := expect_count - 1;
end;

-- Batch flush

-- A flush marks the youngest queued pair, so that the batch closes right after
-- that pair enters it. With the queue empty it closes the open batch at once.
procedure Flush(var s: slice_state_t);
begin
  if s.queued > 0 then
    s.queue[s.queued - 1].flush := true;
  elsif s.batched > 0 then
    s.closing := true;
  end;
end;

-- Probe at the compare stage

procedure Compare(t: slice_t; p: probe_t; count: count_t);
var
  slot: slot_t;
begin
  alias s: slice[t] do
    for i := 0 to MATCHES - 1 do
      if i < count then
        if FAULT_SHARED_SLOT = 1 then
          slot := (s.oldest + s.granted) % SLOTS;
        else
          slot := (s.oldest + s.allocated) % SLOTS;
        end;
        if s.slots[slot].used then
          error "slot given twice";
        end;
        s.slots[slot].used := true;
        s.slots[slot].probe := p;
        s.slots[slot].index := i;
        s.slots[slot].last := (i = count - 1);
        s.slots[slot].requested := false;
        s.slots[slot].beat[0] := WAITING;
        s.slots[slot].beat[1] := WAITING;
        s.allocated := s.allocated + 1;

        if s.queued = QUEUE_DEPTH then
          error "pair queue overflow";
        end;
        s.queue[s.queued].pair.row.probe := p;
        s.queue[s.queued].pair.row.index := i;
        s.queue[s.queued].pair.slot := slot;
        s.queue[s.queued].flush := false;
        s.queued := s.queued + 1;
      end;
    end;
  end;
end;

procedure Accept(p: probe_t);
begin
  alias credits: spine[head.slice] do
    credits.slot_credits := credits.slot_credits - MATCHES;
    credits.pair_credits := credits.pair_credits - MATCHES;
  end;

  Compare(head.slice, p, head.count);
  if head.last then
    for t: slice_t do
      Flush(slice[t]);
    end;
  end;

  results[result_count].slice := head.slice;
  results[result_count].count := head.count;
  result_count := result_count + 1;

  if head.count > 0 then
    expect[expect_count].probe := p;
    expect[expect_count].count := head.count;
    expect_count := expect_count + 1;
    in_use[p] := true;
  end;

  head.present := false;
  undefine head.kind;
  undefine head.slice;
  undefine head.count;
  undefine head.last;
end;

function CanDispatch(): boolean;
begin
  return head.present
       & head.kind = PROBE
       & spine[head.slice].slot_credits >= MATCHES
       & spine[head.slice].pair_credits >= MATCHES
       & result_count < RESULT_DEPTH;
end;

-- Pull and release check

procedure Pull(t: slice_t);
var
  slot: slot_t;
begin
  alias s: slice[t] do
    if s.granted = 0 then
      error "pull without a granted row";
    end;
    slot := s.oldest;

    alias row: s.slots[slot] do
      if expect_count = 0 then
        error "row with no probe waiting";
      end;
      if row.probe != expect[0].probe | row.index != emitted then
        error "row out of probe order";
      end;
      for b: beat_t do
        if row.beat[b] != WRITTEN then
          error "row released before its beats were written";
        end;
        if row.data[b].probe != row.probe | row.data[b].index != row.index then
          error "payload of another pair";
        end;
      end;
      if row.last != (emitted + 1 = expect[0].count) then
        error "last flag wrong";
      end;
      undefine row;
      row.used := false;
    end;

    s.oldest := (s.oldest + 1) % SLOTS;
    s.allocated := s.allocated - 1;
    s.granted := s.granted - 1;
  end;

  emitted := emitted + 1;
  if emitted = expect[0].count then
    in_use[expect[0].probe] := false;
    PopExpect();
    emitted := 0;
  end;

  spine[t].available := spine[t].available - 1;
  if spine[t].slot_credits = SLOTS then
    error "slot credit beyond the pool";
  end;
  spine[t].slot_credits := spine[t].slot_credits + 1;

  order[0].count := order[0].count - 1;
  if order[0].count = 0 then
    PopOrder();
  end;
end;

procedure WriteBeat(var s: slice_state_t; slot: slot_t; b: beat_t; data: row_t);
begin
  if !s.slots[slot].used then
    error "beat for a free slot";
  end;
  if s.slots[slot].beat[b] = WRITTEN then
    error "second beat of one kind for a slot";
  end;
  s.slots[slot].beat[b] := WRITTEN;
  s.slots[slot].data[b] := data;
end;

-- Reset state

startstate "reset"
begin
  for t: slice_t do
    undefine slice[t];
    for k: slot_t do
      slice[t].slots[k].used := false;
    end;
    slice[t].oldest := 0;
    slice[t].allocated := 0;
    slice[t].granted := 0;
    slice[t].queued := 0;
    slice[t].batched := 0;
    slice[t].closing := false;
    slice[t].run_count := 0;
    slice[t].gather_credits := GATHER_ENTRIES;
    slice[t].buffered := 0;

    undefine spine[t];
    spine[t].slot_credits := SLOTS;
    if FAULT_POOLED_CREDITS = 1 then
      spine[t].pair_credits := POOL;
    else
      spine[t].pair_credits := QUEUE_DEPTH;
    end;
    spine[t].available := 0;
    spine[t].entry_count := 0;
    for k: slot_t do
      for b: beat_t do
        spine[t].flight[k][b] := false;
      end;
    end;
  end;

  undefine head;
  head.present := false;
  undefine results;
  result_count := 0;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;
  emitted := 0;
  for p: probe_t do
    in_use[p] := false;
  end;
  stopped := false;
end;

-- Input stream

ruleset t: slice_t; count: count_t; last: boolean do
  rule "probe record at the input"
    !stopped & !head.present
  ==>
  begin
    head.present := true;
    head.kind := PROBE;
    head.slice := t;
    head.count := count;
    head.last := last;
  end;
end;

-- A build record, or one of unknown kind, takes no credits. Only its tlast
-- matters here.
rule "other record with tlast at the input"
  !stopped & !head.present
==>
begin
  head.present := true;
  head.kind := OTHER;
  head.last := true;
end;

rule "accept other record"
  head.present & head.kind = OTHER
==>
begin
  for t: slice_t do
    Flush(slice[t]);
  end;
  head.present := false;
  undefine head.kind;
  undefine head.last;
end;

rule "accept probe without match"
  CanDispatch() & head.count = 0
==>
var
  p: probe_t;
begin
  undefine p;
  Accept(p);
end;

ruleset p: probe_t do
  rule "accept probe"
    CanDispatch() & head.count > 0 & !in_use[p]
  ==>
  begin
    Accept(p);
  end;
end;

rule "model needs more probe identifiers"
  CanDispatch() & head.count > 0 & forall p: probe_t do in_use[p] endforall
==>
begin
  error "no free probe identifier";
end;

-- Result return and order queue

rule "result at the spine"
  result_count > 0
==>
var
  t: slice_t;
  count: count_t;
begin
  t := results[0].slice;
  count := results[0].count;
  PopResult();

  alias credits: spine[t] do
    if credits.slot_credits + MATCHES - count > SLOTS then
      error "slot credit beyond the pool";
    end;
    credits.slot_credits := credits.slot_credits + MATCHES - count;
    if (FAULT_POOLED_CREDITS = 1 & credits.pair_credits + MATCHES - count > POOL)
     | (FAULT_POOLED_CREDITS = 0 & credits.pair_credits + MATCHES - count > QUEUE_DEPTH) then
      error "pair credit beyond the pool";
    end;
    credits.pair_credits := credits.pair_credits + MATCHES - count;
  end;

  if count > 0 then
    if order_count = ORDER_DEPTH then
      error "order queue overflow";
    end;
    order[order_count].slice := t;
    order[order_count].count := count;
    order_count := order_count + 1;
  end;
end;

ruleset t: slice_t do

  -- Pair queue, open batch and sorter

  rule "pair queue to open batch"
    slice[t].queued > 0 & slice[t].batched < BATCH & !slice[t].closing
  ==>
  begin
    alias s: slice[t] do
      s.batch[s.batched] := s.queue[0].pair;
      s.batched := s.batched + 1;
      if s.queue[0].flush | s.batched = BATCH then
        s.closing := true;
      end;
      PopQueue(s);
    end;

    if FAULT_POOLED_CREDITS = 0 then
      if spine[t].pair_credits = QUEUE_DEPTH then
        error "pair credit beyond the pool";
      end;
      spine[t].pair_credits := spine[t].pair_credits + 1;
    end;
  end;

  rule "batch age reached"
    FAULT_NO_BATCH_AGE = 0 & slice[t].batched > 0 & !slice[t].closing
  ==>
  begin
    slice[t].closing := true;
  end;

  -- The page keys are abstract, so a sorted run can come out in any order.
  -- Sorter and run writer are taken as one step.
  ruleset swap: boolean do
    rule "closed batch sorted into the merge buffer"
      slice[t].closing & slice[t].run_count < RUNS
      & (!swap | slice[t].batched = 2)
    ==>
    var
      count: 0..BATCH;
    begin
      alias s: slice[t] do
        alias run: s.runs[s.run_count] do
          undefine run;
          run.pairs := s.batch;
          if swap then
            run.pairs[0] := s.batch[1];
            run.pairs[1] := s.batch[0];
          end;
          run.count := s.batched;
          run.active := false;
          run.overtaken := 0;
        end;
        count := s.batched;
        s.run_count := s.run_count + 1;
        undefine s.batch;
        s.batched := 0;
        s.closing := false;
      end;

      if FAULT_POOLED_CREDITS = 1 then
        if spine[t].pair_credits + count > POOL then
          error "pair credit beyond the pool";
        end;
        spine[t].pair_credits := spine[t].pair_credits + count;
      end;
    end;
  end;

  -- Merger

  rule "merger takes the two oldest runs"
    slice[t].run_count >= 2
    & forall k: 0..RUNS-1 do k >= slice[t].run_count | !slice[t].runs[k].active endforall
  ==>
  begin
    slice[t].runs[0].active := true;
    slice[t].runs[1].active := true;
  end;

  rule "merger takes a lone run after the age limit"
    FAULT_NO_LONE_RUN = 0 & slice[t].run_count = 1 & !slice[t].runs[0].active
  ==>
  begin
    slice[t].runs[0].active := true;
  end;

  -- Which of the two heads has the lower page is abstract, so either may go.
  ruleset k: 0..RUNS-1 do
    rule "merger sends a gather request"
      k < slice[t].run_count & slice[t].runs[k].active & slice[t].gather_credits > 0
    ==>
    var
      pair: pair_t;
      active: 0..RUNS;
    begin
      alias s: slice[t] do
        pair := s.runs[k].pairs[0];
        for i := 1 to BATCH - 1 do
          s.runs[k].pairs[i - 1] := s.runs[k].pairs[i];
        end;
        undefine s.runs[k].pairs[BATCH - 1];
        s.runs[k].count := s.runs[k].count - 1;

        for j := 0 to RUNS - 1 do
          if j < k then
            if s.runs[j].overtaken = BATCH then
              error "pair waits behind more than one younger run";
            end;
            s.runs[j].overtaken := s.runs[j].overtaken + 1;
          end;
        end;

        if s.runs[k].count = 0 then
          RemoveRun(s, k);
          if FAULT_YOUNGEST_REFILL = 1 then
            active := 0;
            for j := 0 to RUNS - 1 do
              if j < s.run_count then
                if s.runs[j].active then
                  active := active + 1;
                end;
              end;
            end;
            if active = 1 & !s.runs[s.run_count - 1].active then
              s.runs[s.run_count - 1].active := true;
            end;
          end;
        end;

        if !s.slots[pair.slot].used | s.slots[pair.slot].requested then
          error "gather request for a slot that is not waiting";
        end;
        s.slots[pair.slot].requested := true;
        s.gather_credits := s.gather_credits - 1;
      end;

      alias p: spine[t] do
        if p.entry_count = GATHER_ENTRIES then
          error "gather entry overflow";
        end;
        p.entries[p.entry_count] := pair;
        p.entry_count := p.entry_count + 1;
      end;
    end;
  end;

  -- Read port

  rule "read port issues a burst"
    spine[t].entry_count > 0
  ==>
  var
    pair: pair_t;
  begin
    alias p: spine[t] do
      pair := p.entries[0];
      PopEntry(p);
      if p.flight[pair.slot][0] | p.flight[pair.slot][1] then
        error "arid reused while its burst is outstanding";
      end;
      p.flight[pair.slot][0] := true;
      p.flight[pair.slot][1] := true;
      p.flight_row[pair.slot] := pair.row;
    end;

    if slice[t].gather_credits = GATHER_ENTRIES then
      error "gather credit beyond the entries";
    end;
    slice[t].gather_credits := slice[t].gather_credits + 1;
  end;

  -- Beats in any order, first or second beat of any burst

  ruleset k: slot_t; b: beat_t do
    rule "read beat written"
      spine[t].flight[k][b]
    ==>
    var
      data: row_t;
    begin
      data := spine[t].flight_row[k];
      spine[t].flight[k][b] := false;
      if !spine[t].flight[k][1 - b] then
        undefine spine[t].flight_row[k];
      end;
      WriteBeat(slice[t], k, b, data);
    end;

    -- A pull reads both macros, so a beat in the same cycle is buffered.
    rule "pull while a beat arrives"
      spine[t].flight[k][b]
      & order_count > 0 & order[0].slice = t & spine[t].available > 0
    ==>
    var
      data: row_t;
    begin
      Pull(t);

      data := spine[t].flight_row[k];
      spine[t].flight[k][b] := false;
      if !spine[t].flight[k][1 - b] then
        undefine spine[t].flight_row[k];
      end;
      alias s: slice[t] do
        if !s.slots[k].used | s.slots[k].beat[b] != WAITING then
          error "beat for a slot that is not waiting";
        end;
        if s.buffered = BUFFER_DEPTH then
          error "write buffer overflow";
        end;
        s.slots[k].beat[b] := BUFFERED;
        s.buffer[s.buffered].slot := k;
        s.buffer[s.buffered].beat := b;
        s.buffer[s.buffered].data := data;
        s.buffered := s.buffered + 1;
      end;
    end;
  end;

  rule "write buffer drains"
    slice[t].buffered > 0
  ==>
  var
    entry: buffer_entry_t;
  begin
    alias s: slice[t] do
      entry := s.buffer[0];
      PopBuffer(s);
      if s.slots[entry.slot].beat[entry.beat] != BUFFERED then
        error "buffered beat for a slot that is not waiting";
      end;
      s.slots[entry.slot].beat[entry.beat] := WAITING;
      WriteBeat(s, entry.slot, entry.beat, entry.data);
    end;
  end;

  -- Grants and pulls

  rule "grant the next complete row"
    slice[t].granted < slice[t].allocated
    & slice[t].slots[(slice[t].oldest + slice[t].granted) % SLOTS].beat[0] = WRITTEN
    & slice[t].slots[(slice[t].oldest + slice[t].granted) % SLOTS].beat[1] = WRITTEN
    & (slice[t].buffered + slice[t].granted < BUFFER_DEPTH
       | (FAULT_GRANT_LIMIT = 1 & slice[t].buffered + slice[t].granted = BUFFER_DEPTH))
  ==>
  begin
    slice[t].granted := slice[t].granted + 1;
    spine[t].available := spine[t].available + 1;
  end;

  rule "join merger pulls a row"
    order_count > 0 & spine[t].available > 0
    & (order[0].slice = t | FAULT_ANY_SLICE_PULL = 1)
  ==>
  begin
    Pull(t);
  end;

end;

-- Credits and conservation

function Unused(t: slice_t): 0..RESULT_DEPTH*MATCHES;
var
  total: 0..RESULT_DEPTH*MATCHES;
begin
  total := 0;
  for i := 0 to RESULT_DEPTH - 1 do
    if i < result_count then
      if results[i].slice = t then
        total := total + MATCHES - results[i].count;
      end;
    end;
  end;
  return total;
end;

invariant "slot credits match the slots in use"
  forall t: slice_t do
    spine[t].slot_credits + slice[t].allocated + Unused(t) = SLOTS
  endforall;

invariant "pair credits match the pairs held"
  forall t: slice_t do
    FAULT_POOLED_CREDITS = 1
    | spine[t].pair_credits + slice[t].queued + Unused(t) = QUEUE_DEPTH
  endforall;

invariant "every slot in use holds its pair in exactly one place"
  forall t: slice_t do
    forall k: slot_t do
      slice[t].slots[k].used ->
        ( (exists i: 0..QUEUE_DEPTH-1 do i < slice[t].queued & slice[t].queue[i].pair.slot = k endexists ? 1 : 0)
        + (exists i: 0..BATCH-1 do i < slice[t].batched & slice[t].batch[i].slot = k endexists ? 1 : 0)
        + (exists j: 0..RUNS-1 do j < slice[t].run_count &
             exists i: 0..BATCH-1 do i < slice[t].runs[j].count & slice[t].runs[j].pairs[i].slot = k endexists
           endexists ? 1 : 0)
        + (slice[t].slots[k].requested ? 1 : 0) ) = 1
    endforall
  endforall;

invariant "every beat of a requested slot is waiting, in flight, buffered or written"
  forall t: slice_t do
    forall k: slot_t do
      forall b: beat_t do
        (slice[t].slots[k].used & slice[t].slots[k].requested
         & slice[t].slots[k].beat[b] = WAITING
         & !(exists i: 0..GATHER_ENTRIES-1 do i < spine[t].entry_count & spine[t].entries[i].slot = k endexists))
        -> spine[t].flight[k][b]
      endforall
    endforall
  endforall;

-- Drain check

function Drained(): boolean;
begin
  return !head.present & expect_count = 0 & result_count = 0 & order_count = 0
       & forall t: slice_t do
           slice[t].allocated = 0 & slice[t].queued = 0 & slice[t].batched = 0
           & slice[t].run_count = 0 & slice[t].buffered = 0 & spine[t].entry_count = 0
         endforall;
end;

-- With the input stopped every rule moves a record, pair, beat or row forward,
-- so the states form no cycle there. A state that cannot reach the drained one
-- therefore ends in a state without successors, which deadlock detection
-- reports.
rule "input stops"
  INPUT_STOPS = 1 & !stopped
==>
begin
  stopped := true;
end;

rule "input resumes once drained"
  stopped & Drained()
==>
begin
  stopped := false;
end;
