-- Sungazer-HJ grant, pull and write buffer loop of one slice, cycle by cycle

const
  SLOTS: 5;
  BUFFER_DEPTH: 2;

  -- 1 lets the memory controller return beats of slots beyond the window
  FAR_BEATS: 1;

  -- Cycles without progress allowed after the input stops. A sound loop has
  -- none, because its own registers count as progress.
  QUIET_LIMIT: 2;

  -- Planted faults, 0 off and 1 on
  FAULT_GRANT_LIMIT: 0;     -- grants while buffered beats plus grants reach the depth
  FAULT_IGNORE_BUFFER: 0;   -- grants count only rows not yet pulled

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  beat_t: 0..1;
  beat_state_t: enum { PENDING, RETURNING, BUFFERED, WRITTEN };

  buffer_entry_t: record
    far: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  read_stage_t: record
    valid: boolean;
    slot: slot_t;
    complete: boolean;
  end;

-- Every variable is a register. Cycle reads them all before it writes any that
-- a later step of the same cycle reads.
var
  -- Slice: slot table and pointers
  used: array [slot_t] of boolean;
  beat: array [slot_t] of array [beat_t] of beat_state_t;
  oldest: slot_t;
  allocated: count_t;
  granted: count_t;

  -- Slice: rd_ input register and write buffer. A far beat belongs to a slot
  -- beyond the modelled window, which stands for the rest of the 64 slots.
  rd_valid: boolean;
  rd_far: boolean;
  rd_slot: slot_t;
  rd_beat: beat_t;
  buffer: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
  buffered: 0..BUFFER_DEPTH;

  -- Slice: rel_pull input register, read pipeline and rel_avail output register
  pull_in: boolean;
  read1: read_stage_t;
  read2: read_stage_t;
  avail_out: boolean;

  -- Spine: rel_avail input register, granted row counter, rel_pull output register
  avail_in: boolean;
  available: count_t;
  pull_out: boolean;

  -- Release order check and drain check
  next_release: slot_t;
  stopped: boolean;
  quiet: 0..QUIET_LIMIT;

function Slot(offset: count_t): slot_t;
begin
  return (oldest + offset) % SLOTS;
end;

function GrantAllowed(): boolean;
var
  slot: slot_t;
begin
  if granted = allocated then
    return false;
  end;
  slot := Slot(granted);
  if beat[slot][0] != WRITTEN | beat[slot][1] != WRITTEN then
    return false;
  end;
  if FAULT_IGNORE_BUFFER = 1 then
    return granted < BUFFER_DEPTH;
  end;
  if FAULT_GRANT_LIMIT = 1 then
    return buffered + granted <= BUFFER_DEPTH;
  end;
  return buffered + granted < BUFFER_DEPTH;
end;

procedure Write(slot: slot_t; b: beat_t);
begin
  if !used[slot] | beat[slot][b] = WRITTEN | beat[slot][b] = PENDING then
    error "write of a beat that was not returned";
  end;
  beat[slot][b] := WRITTEN;
end;

procedure PushBuffer();
begin
  if buffered = BUFFER_DEPTH then
    error "write buffer overflow";
  end;
  buffer[buffered].far := rd_far;
  buffer[buffered].beat := rd_beat;
  if !rd_far then
    buffer[buffered].slot := rd_slot;
    beat[rd_slot][rd_beat] := BUFFERED;
  end;
  buffered := buffered + 1;
end;

-- One clock cycle

-- choice 0 to 2*SLOTS-1 names the beat that the memory controller returns,
-- 2*SLOTS means no beat, and the two values above it a far beat for macro 0
-- or 1.
procedure Cycle(choice: 0..2*SLOTS+2; allocate: boolean; pull: boolean);
var
  grant: boolean;
  read_now: boolean;
  progress: boolean;
  head: buffer_entry_t;
  head_valid: boolean;
  slot: slot_t;
begin
  grant := GrantAllowed();
  read_now := pull_in;
  progress := false;

  -- Release pipeline and order check
  if read2.valid then
    if read2.slot != next_release then
      error "row released out of slot order";
    end;
    if !read2.complete then
      error "row released before both beats were written";
    end;
    next_release := (next_release + 1) % SLOTS;
  end;
  read2 := read1;

  -- Pull reads both macros
  if read_now then
    if granted = 0 then
      error "pull without a granted row";
    end;
    slot := oldest;
    read1.valid := true;
    read1.slot := slot;
    read1.complete := used[slot] & beat[slot][0] = WRITTEN & beat[slot][1] = WRITTEN;
    used[slot] := false;
    undefine beat[slot];
    oldest := (oldest + 1) % SLOTS;
    allocated := allocated - 1;
    granted := granted - 1;
    progress := true;
  else
    read1.valid := false;
    undefine read1.slot;
    undefine read1.complete;
  end;

  -- Buffered beat first, then the returned beat if its macro is free
  head_valid := false;
  if !read_now & buffered > 0 then
    head := buffer[0];
    head_valid := true;
    for i := 1 to BUFFER_DEPTH - 1 do
      buffer[i - 1] := buffer[i];
    end;
    undefine buffer[BUFFER_DEPTH - 1];
    buffered := buffered - 1;
    if !head.far then
      Write(head.slot, head.beat);
    end;
    progress := true;
  end;

  if rd_valid then
    if read_now | (head_valid & head.beat = rd_beat) then
      PushBuffer();
    elsif !rd_far then
      Write(rd_slot, rd_beat);
      progress := true;
    end;
  end;

  -- Grant and rel_avail register
  if grant then
    granted := granted + 1;
    progress := true;
  end;

  -- Spine: counter and pull decision on registered values
  if avail_in then
    available := available + 1;
  end;
  avail_in := avail_out;
  avail_out := grant;
  if pull then
    available := available - 1;
  end;
  pull_in := pull_out;
  pull_out := pull;

  -- Memory controller returns one beat into the rd_ register
  if choice < 2 * SLOTS then
    slot := choice / 2;
    rd_valid := true;
    rd_far := false;
    rd_slot := slot;
    rd_beat := choice % 2;
    beat[slot][choice % 2] := RETURNING;
    progress := true;
  elsif choice > 2 * SLOTS then
    rd_valid := true;
    rd_far := true;
    undefine rd_slot;
    rd_beat := choice - 2 * SLOTS - 1;
  else
    rd_valid := false;
    undefine rd_far;
    undefine rd_slot;
    undefine rd_beat;
  end;

  -- Allocation of the next slot, whose gather is issued at once
  if allocate then
    slot := Slot(allocated);
    if used[slot] then
      error "slot given twice";
    end;
    used[slot] := true;
    beat[slot][0] := PENDING;
    beat[slot][1] := PENDING;
    allocated := allocated + 1;
  end;

  if stopped then
    if progress | avail_in | avail_out | pull_in | pull_out | read1.valid | read2.valid then
      quiet := 0;
    elsif allocated > 0 then
      if quiet = QUIET_LIMIT then
        error "no progress after the input stopped";
      end;
      quiet := quiet + 1;
    end;
  end;
end;

startstate "reset"
begin
  for k: slot_t do
    used[k] := false;
    undefine beat[k];
  end;
  oldest := 0;
  allocated := 0;
  granted := 0;
  rd_valid := false;
  undefine rd_far;
  undefine rd_slot;
  undefine rd_beat;
  undefine buffer;
  buffered := 0;
  pull_in := false;
  read1.valid := false;
  undefine read1.slot;
  undefine read1.complete;
  read2 := read1;
  avail_out := false;
  avail_in := false;
  available := 0;
  pull_out := false;
  next_release := 0;
  stopped := false;
  quiet := 0;
end;

-- While running, every input is free. Once stopped, the memory controller
-- returns a beat in every cycle that it has one, and the spine pulls whenever
-- it holds a granted row.
ruleset choice: 0..2*SLOTS+2; allocate: boolean; pull: boolean do
  rule "clock"
    (choice = 2 * SLOTS
     | (choice > 2 * SLOTS & !stopped & FAR_BEATS = 1)
     | (choice < 2 * SLOTS & used[choice / 2] & beat[choice / 2][choice % 2] = PENDING))
    & (!allocate | (!stopped & allocated < SLOTS))
    & (!pull | available > 0)
    & (!stopped | pull = (available > 0))
    & (!stopped | choice != 2 * SLOTS
       | !(exists k: slot_t do used[k] & (beat[k][0] = PENDING | beat[k][1] = PENDING) endexists))
  ==>
  begin
    Cycle(choice, allocate, pull);
  end;
end;

rule "input stops"
  !stopped
==>
begin
  stopped := true;
  quiet := 0;
end;

rule "input resumes once drained"
  stopped & allocated = 0 & !read1.valid & !read2.valid
==>
begin
  stopped := false;
  quiet := 0;
end;

invariant "every beat of a slot in use is pending, returning, buffered or written once"
  forall k: slot_t do
    forall b: beat_t do
      used[k] ->
        ( (beat[k][b] = RETURNING) = (rd_valid & !rd_far & rd_slot = k & rd_beat = b) )
        & ( (beat[k][b] = BUFFERED)
            = (exists i: 0..BUFFER_DEPTH-1 do
                 i < buffered & !buffer[i].far & buffer[i].slot = k & buffer[i].beat = b
               endexists) )
    endforall
  endforall;

invariant "spine count of granted rows matches the slice"
  available + (avail_in ? 1 : 0) + (avail_out ? 1 : 0)
  = granted - (pull_in ? 1 : 0) - (pull_out ? 1 : 0);
