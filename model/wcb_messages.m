-- sizes
const
  LINES: 2;
  LINE_BYTES: 2;
  BYTES: 4;
  SLOTS: 2;
  SB_DEPTH: 2;
  READ_QUEUE: 2;
  HEADER_QUEUE: 2;
  CHANNEL: 1;
  MERGE_QUEUE: 1;
  WRITES: 2;
  READS: 2;
  SHAPES: 5;

type
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  offset_t: 0..LINE_BYTES-1;
  slot_t: 0..SLOTS-1;
  write_id_t: 0..WRITES;
  shape_t: 0..SHAPES-1;
  line_state_t: enum { FREE, OPEN, DRAINING };

  slot_entry_t: record
    state: line_state_t;
    tag: line_t;
    valid: array [offset_t] of boolean;
    data: array [offset_t] of write_id_t;
  end;

  header_entry_t: record
    id: write_id_t;
    next: byte_t;
    last: byte_t;
  end;

  read_state_t: enum { WAITING, ISSUED };
  read_entry_t: record
    state: read_state_t;
    first: byte_t;
    last: byte_t;
    earlier_writes: write_id_t;
    oldest: array [byte_t] of write_id_t;
    beat: byte_t;
  end;

  merge_t: record
    slot: slot_t;
    offset: offset_t;
    id: write_id_t;
  end;

  w_beat_t: record
    data: write_id_t;
    strobe: boolean;
    last: boolean;
  end;

  ar_t: record
    first: byte_t;
    last: byte_t;
  end;

  r_beat_t: record
    data: write_id_t;
    last: boolean;
  end;

var
  -- configuration
  timeout_any: boolean;
  low_water: 0..1;
  flushing: boolean;

  -- requester side
  writes_accepted: write_id_t;
  reads_accepted: 0..READS;
  last_write: array [byte_t] of write_id_t;

  -- ingress
  headers: array [0..HEADER_QUEUE-1] of header_entry_t;
  header_count: 0..HEADER_QUEUE;

  -- tracker and line buffer
  slots: array [slot_t] of slot_entry_t;
  age: array [0..SLOTS-1] of slot_t;
  age_count: 0..SLOTS;
  merges: array [0..MERGE_QUEUE-1] of merge_t;
  merge_count: 0..MERGE_QUEUE;

  -- drain and scoreboard
  drains: array [0..SLOTS-1] of slot_t;
  drain_count: 0..SLOTS;
  drain_beat: 0..LINE_BYTES;
  scoreboard: array [0..SB_DEPTH-1] of line_t;
  scoreboard_count: 0..SB_DEPTH;

  -- read unit
  reads: array [0..READ_QUEUE-1] of read_entry_t;
  read_count: 0..READ_QUEUE;

  -- axi channels
  aw: array [0..CHANNEL-1] of line_t;
  aw_count: 0..CHANNEL;
  w: array [0..CHANNEL-1] of w_beat_t;
  w_count: 0..CHANNEL;
  b: array [0..CHANNEL-1] of line_t;
  b_count: 0..CHANNEL;
  ar: array [0..CHANNEL-1] of ar_t;
  ar_count: 0..CHANNEL;
  r: array [0..CHANNEL-1] of r_beat_t;
  r_count: 0..CHANNEL;

  -- memory
  memory: array [byte_t] of write_id_t;
  memory_write_beat: 0..LINE_BYTES-1;
  memory_read_beat: 0..BYTES-1;

-- requests are one byte each, or bytes 1 and 2 across the line boundary
function shape_first(shape: shape_t): byte_t;
begin
  if shape = SHAPES - 1 then
    return 1;
  end;
  return shape;
end;

function shape_last(shape: shape_t): byte_t;
begin
  if shape = SHAPES - 1 then
    return 2;
  end;
  return shape;
end;

function line_of(address: byte_t): line_t;
begin
  return address / LINE_BYTES;
end;

function line_in_range(line: line_t; first: byte_t; last: byte_t): boolean;
begin
  return line * LINE_BYTES <= last & first <= line * LINE_BYTES + LINE_BYTES - 1;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if slots[s].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function overlap(index: 0..READ_QUEUE-1): boolean;
begin
  alias read: reads[index] do
    for s: slot_t do
      if slots[s].state != FREE then
        if line_in_range(slots[s].tag, read.first, read.last) then
          return true;
        end;
      end;
    end;
    for i: 0..SB_DEPTH-1 do
      if i < scoreboard_count & line_in_range(scoreboard[i], read.first, read.last) then
        return true;
      end;
    end;
    for i: 0..HEADER_QUEUE-1 do
      if i < header_count & headers[i].id <= read.earlier_writes & headers[i].next <= read.last & read.first <= headers[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_wants_line(line: line_t): boolean;
begin
  for i: 0..READ_QUEUE-1 do
    if i < read_count & reads[i].state = WAITING & line_in_range(line, reads[i].first, reads[i].last) then
      return true;
    end;
  end;
  return false;
end;

function held_by_read(id: write_id_t; line: line_t): boolean;
begin
  for i: 0..READ_QUEUE-1 do
    if i < read_count & reads[i].state = WAITING & reads[i].earlier_writes < id & line_in_range(line, reads[i].first, reads[i].last) then
      return true;
    end;
  end;
  return false;
end;

function merge_pending(slot: slot_t): boolean;
begin
  for i: 0..MERGE_QUEUE-1 do
    if i < merge_count & merges[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function draining_started(slot: slot_t): boolean;
begin
  return drain_count > 0 & drains[0] = slot & drain_beat > 0;
end;

function quiet(): boolean;
begin
  return header_count = 0 & merge_count = 0 & drain_count = 0 & scoreboard_count = 0 & read_count = 0
       & aw_count = 0 & w_count = 0 & b_count = 0 & ar_count = 0 & r_count = 0
       & forall s: slot_t do slots[s].state = FREE end;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].tag;
  for o: offset_t do
    slots[s].valid[o] := false;
    undefine slots[s].data[o];
  end;
end;

procedure reset_block();
begin
  flushing := false;
  writes_accepted := 0;
  reads_accepted := 0;
  for i: byte_t do
    last_write[i] := 0;
    memory[i] := 0;
  end;
  undefine headers;
  header_count := 0;
  for s: slot_t do
    clear_slot(s);
  end;
  undefine age;
  age_count := 0;
  undefine merges;
  merge_count := 0;
  undefine drains;
  drain_count := 0;
  drain_beat := 0;
  undefine scoreboard;
  scoreboard_count := 0;
  undefine reads;
  read_count := 0;
  undefine aw;
  aw_count := 0;
  undefine w;
  w_count := 0;
  undefine b;
  b_count := 0;
  undefine ar;
  ar_count := 0;
  undefine r;
  r_count := 0;
  memory_write_beat := 0;
  memory_read_beat := 0;
end;

ruleset any: boolean; water: 0..1 do
  startstate "configuration"
  begin
    timeout_any := any;
    low_water := water;
    reset_block();
  end;
end;

-- transaction layer

ruleset shape: shape_t do
  rule "accept write"
    !flushing & writes_accepted < WRITES & header_count < HEADER_QUEUE
  ==>
  begin
    writes_accepted := writes_accepted + 1;
    headers[header_count].id := writes_accepted;
    headers[header_count].next := shape_first(shape);
    headers[header_count].last := shape_last(shape);
    header_count := header_count + 1;
    for i := shape_first(shape) to shape_last(shape) do
      last_write[i] := writes_accepted;
    end;
  end;
end;

ruleset shape: shape_t do
  rule "accept read"
    !flushing & reads_accepted < READS & read_count < READ_QUEUE
  ==>
  begin
    reads_accepted := reads_accepted + 1;
    alias read: reads[read_count]; first: shape_first(shape); last: shape_last(shape) do
      read.state := WAITING;
      read.first := first;
      read.last := last;
      read.earlier_writes := writes_accepted;
      read.beat := first;
      for i := first to last do
        read.oldest[i] := last_write[i];
      end;
    end;
    read_count := read_count + 1;
  end;
end;

rule "end of requests"
  !flushing & writes_accepted = WRITES & reads_accepted = READS
==>
begin
  flushing := true;
end;

-- tracker lookup, merge or allocate

rule "lookup"
  header_count > 0 & merge_count < MERGE_QUEUE
  & !held_by_read(headers[0].id, line_of(headers[0].next))
  & (free_slots() > 0 | exists s: slot_t do slots[s].state = OPEN & slots[s].tag = line_of(headers[0].next) end)
==>
var
  line: line_t;
  target: slot_t;
  found: boolean;
begin
  line := line_of(headers[0].next);
  found := false;
  for s: slot_t do
    if !found & slots[s].state = OPEN & slots[s].tag = line then
      target := s;
      found := true;
    end;
  end;
  if !found then
    for s: slot_t do
      if !found & slots[s].state = FREE then
        target := s;
        found := true;
      end;
    end;
    assert !merge_pending(target) "allocated slot still has a merge in flight";
    for o: offset_t do
      assert !slots[target].valid[o] "allocated slot has a stale valid bit";
    end;
    for i: 0..SLOTS-1 do
      assert i >= drain_count | drains[i] != target "allocated slot is still draining";
    end;
    slots[target].state := OPEN;
    slots[target].tag := line;
    age[age_count] := target;
    age_count := age_count + 1;
  end;

  merges[merge_count].slot := target;
  merges[merge_count].offset := headers[0].next % LINE_BYTES;
  merges[merge_count].id := headers[0].id;
  merge_count := merge_count + 1;

  if headers[0].next = headers[0].last then
    for i: 0..HEADER_QUEUE-1 do
      if i + 1 < header_count then
        headers[i] := headers[i + 1];
      end;
    end;
    undefine headers[header_count - 1];
    header_count := header_count - 1;
  else
    headers[0].next := headers[0].next + 1;
  end;
end;

-- line buffer write

rule "merge"
  merge_count > 0
==>
begin
  alias message: merges[0]; slot: slots[merges[0].slot] do
    if slot.state = FREE | draining_started(message.slot) then
      error "merge reached a line after its drain began";
    end;
    if slot.valid[message.offset] then
      assert slot.data[message.offset] < message.id "merges to one byte out of order";
    end;
    cover slot.state = DRAINING "merge lands in a closed line before its first read";
    slot.valid[message.offset] := true;
    slot.data[message.offset] := message.id;
  end;
  for i: 0..MERGE_QUEUE-1 do
    if i + 1 < merge_count then
      merges[i] := merges[i + 1];
    end;
  end;
  undefine merges[merge_count - 1];
  merge_count := merge_count - 1;
end;

-- drain choice

ruleset s: slot_t do
  rule "choose drain"
    slots[s].state = OPEN & scoreboard_count < SB_DEPTH & aw_count < CHANNEL
    & (read_wants_line(slots[s].tag) | flushing | timeout_any
       | (free_slots() <= low_water & age[0] = s))
  ==>
  var
    position: 0..SLOTS-1;
  begin
    slots[s].state := DRAINING;
    for i: 0..SLOTS-1 do
      if i < age_count & age[i] = s then
        position := i;
      end;
    end;
    for i: 0..SLOTS-1 do
      if i >= position & i + 1 < age_count then
        age[i] := age[i + 1];
      end;
    end;
    undefine age[age_count - 1];
    age_count := age_count - 1;

    drains[drain_count] := s;
    drain_count := drain_count + 1;
    scoreboard[scoreboard_count] := slots[s].tag;
    scoreboard_count := scoreboard_count + 1;
    aw[aw_count] := slots[s].tag;
    aw_count := aw_count + 1;
  end;
end;

-- drain bank and map read, map clear, W

rule "drain beat"
  drain_count > 0 & w_count < CHANNEL & !merge_pending(drains[0])
==>
var
  s: slot_t;
begin
  s := drains[0];
  assert slots[s].state = DRAINING "drained slot is not closed";
  w[w_count].strobe := slots[s].valid[drain_beat];
  if slots[s].valid[drain_beat] then
    w[w_count].data := slots[s].data[drain_beat];
  else
    undefine w[w_count].data;
  end;
  w[w_count].last := drain_beat = LINE_BYTES - 1;
  w_count := w_count + 1;
  slots[s].valid[drain_beat] := false;
  undefine slots[s].data[drain_beat];

  if drain_beat = LINE_BYTES - 1 then
    clear_slot(s);
    for i: 0..SLOTS-1 do
      if i + 1 < drain_count then
        drains[i] := drains[i + 1];
      end;
    end;
    undefine drains[drain_count - 1];
    drain_count := drain_count - 1;
    drain_beat := 0;
  else
    drain_beat := drain_beat + 1;
  end;
end;

-- memory, write side

rule "memory write beat"
  w_count > 0 & (!w[0].last | b_count < CHANNEL)
==>
var
  address: byte_t;
begin
  if aw_count = 0 then
    error "W beat with no burst";
  end;
  if w[0].last != (memory_write_beat = LINE_BYTES - 1) then
    error "W last on the wrong beat";
  end;
  address := aw[0] * LINE_BYTES + memory_write_beat;
  if w[0].strobe then
    assert memory[address] < w[0].data "writes to one byte reached memory out of order";
    memory[address] := w[0].data;
  end;

  if w[0].last then
    b[b_count] := aw[0];
    b_count := b_count + 1;
    for i: 0..CHANNEL-1 do
      if i + 1 < aw_count then
        aw[i] := aw[i + 1];
      end;
    end;
    undefine aw[aw_count - 1];
    aw_count := aw_count - 1;
    memory_write_beat := 0;
  else
    memory_write_beat := memory_write_beat + 1;
  end;

  for i: 0..CHANNEL-1 do
    if i + 1 < w_count then
      w[i] := w[i + 1];
    end;
  end;
  undefine w[w_count - 1];
  w_count := w_count - 1;
end;

-- scoreboard retire on B

rule "write response"
  b_count > 0
==>
begin
  if scoreboard_count = 0 then
    error "B with no outstanding burst";
  end;
  assert b[0] = scoreboard[0] "B does not match the oldest burst";
  for i: 0..SB_DEPTH-1 do
    if i + 1 < scoreboard_count then
      scoreboard[i] := scoreboard[i + 1];
    end;
  end;
  undefine scoreboard[scoreboard_count - 1];
  scoreboard_count := scoreboard_count - 1;
  for i: 0..CHANNEL-1 do
    if i + 1 < b_count then
      b[i] := b[i + 1];
    end;
  end;
  undefine b[b_count - 1];
  b_count := b_count - 1;
end;

-- read issue, in order

ruleset index: 0..READ_QUEUE-1 do
  rule "issue read"
    index < read_count & reads[index].state = WAITING & ar_count < CHANNEL
    & (index = 0 | reads[index - 1].state = ISSUED)
    & !overlap(index)
  ==>
  begin
    reads[index].state := ISSUED;
    ar[ar_count].first := reads[index].first;
    ar[ar_count].last := reads[index].last;
    ar_count := ar_count + 1;
  end;
end;

-- memory, read side

rule "memory read beat"
  ar_count > 0 & r_count < CHANNEL
==>
var
  address: byte_t;
begin
  address := ar[0].first + memory_read_beat;
  r[r_count].data := memory[address];
  r[r_count].last := address = ar[0].last;
  r_count := r_count + 1;
  if address = ar[0].last then
    for i: 0..CHANNEL-1 do
      if i + 1 < ar_count then
        ar[i] := ar[i + 1];
      end;
    end;
    undefine ar[ar_count - 1];
    ar_count := ar_count - 1;
    memory_read_beat := 0;
  else
    memory_read_beat := memory_read_beat + 1;
  end;
end;

-- completion

rule "read data"
  r_count > 0
==>
begin
  if read_count = 0 then
    error "R with no read outstanding";
  end;
  alias read: reads[0] do
    if read.state != ISSUED then
      error "R for a read not issued";
    end;
    assert r[0].data >= read.oldest[read.beat] "read returned data older than the last earlier write";
    cover r[0].data > read.oldest[read.beat] "read returns a later write";
    if r[0].last != (read.beat = read.last) then
      error "R last on the wrong beat";
    end;
    if r[0].last then
      for i: 0..READ_QUEUE-1 do
        if i + 1 < read_count then
          reads[i] := reads[i + 1];
        end;
      end;
      undefine reads[read_count - 1];
      read_count := read_count - 1;
    else
      read.beat := read.beat + 1;
    end;
  end;
  for i: 0..CHANNEL-1 do
    if i + 1 < r_count then
      r[i] := r[i + 1];
    end;
  end;
  undefine r[r_count - 1];
  r_count := r_count - 1;
end;

-- end of test

rule "end of test"
  flushing & quiet()
==>
begin
  for i: byte_t do
    assert memory[i] = last_write[i] "memory differs from the last write";
  end;
  reset_block();
end;

invariant "one open line per address"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state = OPEN & slots[t].state = OPEN) -> slots[s].tag != slots[t].tag
  end end;

invariant "free slot holds no valid byte"
  forall s: slot_t do
    slots[s].state = FREE -> forall o: offset_t do !slots[s].valid[o] end
  end;

cover "write held by a waiting read"
  header_count > 0 & held_by_read(headers[0].id, line_of(headers[0].next));

cover "write waits for a free slot"
  header_count > 0 & free_slots() = 0
  & !exists s: slot_t do slots[s].state = OPEN & slots[s].tag = line_of(headers[0].next) end;

cover "scoreboard full"
  scoreboard_count = SB_DEPTH;
