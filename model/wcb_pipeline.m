-- sizes
const
  LINES: 2;
  BEATS: 2;
  ADDRESSES: 4;
  SLOTS: 2;
  SB_DEPTH: 2;
  READ_QUEUE: 2;
  HEADER_QUEUE: 2;
  DRAIN_FIFO: 2;
  WRITES: 2;
  READS: 2;
  SHAPES: 5;

type
  line_t: 0..LINES-1;
  address_t: 0..ADDRESSES-1;
  offset_t: 0..BEATS-1;
  slot_t: 0..SLOTS-1;
  write_id_t: 0..WRITES;
  shape_t: 0..SHAPES-1;
  request_t: 0..2*SHAPES;
  line_state_t: enum { FREE, OPEN, DRAINING };
  kind_t: enum { NONE, WRITE, READ };
  read_state_t: enum { QUEUED, WAITING, ISSUED };

  slot_entry_t: record
    state: line_state_t;
    tag: line_t;
  end;

  -- one beat carries one byte, whose value is the id of its write
  beat_t: record
    valid: boolean;
    id: write_id_t;
    address: address_t;
    last: boolean;
    allocate: boolean;
    slot: slot_t;
  end;

  header_register_t: record
    kind: kind_t;
    id: write_id_t;
    first: address_t;
    last: address_t;
    oldest: array [address_t] of write_id_t;
  end;

  header_entry_t: record
    id: write_id_t;
    first: address_t;
    last: address_t;
    next: address_t;
    started: boolean;
  end;

  read_entry_t: record
    state: read_state_t;
    first: address_t;
    last: address_t;
    earlier: write_id_t;
    oldest: array [address_t] of write_id_t;
    beat: address_t;
  end;

  w_beat_t: record
    data: write_id_t;
    strobe: boolean;
    last: boolean;
    address: address_t;
  end;

  ar_t: record
    first: address_t;
    last: address_t;
  end;

var
  -- configuration
  timeout_allowed: boolean;
  low_water: 0..1;
  flushing: boolean;

  -- requester side
  writes_accepted: write_id_t;
  reads_accepted: 0..READS;
  last_write: array [address_t] of write_id_t;

  -- ingress stages 0 and 1, write header queue, write stages 2 to 7
  input_register: header_register_t;
  decode_register: header_register_t;
  headers: array [0..HEADER_QUEUE-1] of header_entry_t;
  header_count: 0..HEADER_QUEUE;
  stages: array [2..7] of beat_t;

  -- tracker and line buffer
  slots: array [slot_t] of slot_entry_t;
  age: array [0..SLOTS-1] of slot_t;
  age_count: 0..SLOTS;
  bank: array [slot_t] of array [offset_t] of write_id_t;
  map: array [slot_t] of array [offset_t] of boolean;

  -- drain stage 1 register, active burst, stages 3 to 6 as a fifo
  drain_wait_valid: boolean;
  drain_wait_slot: slot_t;
  drain_active_valid: boolean;
  drain_active_slot: slot_t;
  drain_beat: offset_t;
  drain_map: array [offset_t] of boolean;
  drain_fifo: array [0..DRAIN_FIFO-1] of w_beat_t;
  drain_fifo_count: 0..DRAIN_FIFO;

  -- scoreboard
  scoreboard: array [0..SB_DEPTH-1] of line_t;
  scoreboard_count: 0..SB_DEPTH;

  -- read unit
  reads: array [0..READ_QUEUE-1] of read_entry_t;
  read_count: 0..READ_QUEUE;
  ar_valid: boolean;
  ar_register: ar_t;

  -- axi slave and memory
  slave_aw: array [0..SB_DEPTH-1] of line_t;
  slave_aw_count: 0..SB_DEPTH;
  slave_beat: offset_t;
  slave_b: array [0..SB_DEPTH-1] of line_t;
  slave_b_count: 0..SB_DEPTH;
  slave_ar: array [0..READ_QUEUE-1] of ar_t;
  slave_ar_count: 0..READ_QUEUE;
  slave_read_beat: address_t;
  memory: array [address_t] of write_id_t;

-- requests are one byte each, or bytes 1 and 2 across the line boundary
function shape_first(shape: shape_t): address_t;
begin
  if shape = SHAPES - 1 then
    return 1;
  end;
  return shape;
end;

function shape_last(shape: shape_t): address_t;
begin
  if shape = SHAPES - 1 then
    return 2;
  end;
  return shape;
end;

function line_of(address: address_t): line_t;
begin
  return address / BEATS;
end;

function line_in_range(line: line_t; first: address_t; last: address_t): boolean;
begin
  return line * BEATS <= last & first <= line * BEATS + BEATS - 1;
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

function writes_in_ingress(): 0..2;
var count: 0..2;
begin
  count := 0;
  if input_register.kind = WRITE then
    count := count + 1;
  end;
  if decode_register.kind = WRITE then
    count := count + 1;
  end;
  return count;
end;

function reads_in_ingress(): 0..2;
var count: 0..2;
begin
  count := 0;
  if input_register.kind = READ then
    count := count + 1;
  end;
  if decode_register.kind = READ then
    count := count + 1;
  end;
  return count;
end;

function unissued_read_wants(line: line_t): boolean;
begin
  for i: 0..READ_QUEUE-1 do
    if i < read_count & reads[i].state != ISSUED & line_in_range(line, reads[i].first, reads[i].last) then
      return true;
    end;
  end;
  return false;
end;

-- a later write is held while an earlier read waits on an overlap with its line
function held(id: write_id_t; line: line_t): boolean;
begin
  for i: 0..READ_QUEUE-1 do
    if i < read_count & reads[i].state = WAITING & reads[i].earlier < id
       & line_in_range(line, reads[i].first, reads[i].last) then
      return true;
    end;
  end;
  return false;
end;

function beats_waiting(): boolean;
begin
  for i: 0..HEADER_QUEUE-1 do
    if i < header_count & !headers[i].started then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return input_register.kind = NONE & decode_register.kind = NONE & header_count = 0
       & (forall k: 2..7 do !stages[k].valid end)
       & (forall s: slot_t do slots[s].state = FREE end)
       & !drain_wait_valid & !drain_active_valid & drain_fifo_count = 0 & scoreboard_count = 0
       & read_count = 0 & !ar_valid & slave_aw_count = 0 & slave_b_count = 0 & slave_ar_count = 0;
end;

procedure clear_beat(k: 2..7);
begin
  stages[k].valid := false;
  undefine stages[k].id;
  undefine stages[k].address;
  undefine stages[k].last;
  undefine stages[k].allocate;
  undefine stages[k].slot;
end;

procedure clear_register(var register: header_register_t);
begin
  undefine register;
  register.kind := NONE;
end;

procedure reset_block();
begin
  flushing := false;
  writes_accepted := 0;
  reads_accepted := 0;
  for a: address_t do
    last_write[a] := 0;
    memory[a] := 0;
  end;
  clear_register(input_register);
  clear_register(decode_register);
  undefine headers;
  header_count := 0;
  for k: 2..7 do
    clear_beat(k);
  end;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].tag;
    for o: offset_t do
      undefine bank[s][o];
      map[s][o] := false;
    end;
  end;
  undefine age;
  age_count := 0;
  drain_wait_valid := false;
  undefine drain_wait_slot;
  drain_active_valid := false;
  undefine drain_active_slot;
  undefine drain_beat;
  undefine drain_map;
  undefine drain_fifo;
  drain_fifo_count := 0;
  undefine scoreboard;
  scoreboard_count := 0;
  undefine reads;
  read_count := 0;
  ar_valid := false;
  undefine ar_register;
  undefine slave_aw;
  slave_aw_count := 0;
  slave_beat := 0;
  undefine slave_b;
  slave_b_count := 0;
  undefine slave_ar;
  slave_ar_count := 0;
  slave_read_beat := 0;
end;

ruleset any: boolean; water: 0..1 do
  startstate "configuration"
  begin
    timeout_allowed := any;
    low_water := water;
    reset_block();
  end;
end;

-- one rising edge of clk_core; the parameters are the inputs of that cycle
ruleset request: request_t; payload_late: boolean; wready: boolean; bvalid: boolean; timeout: boolean do
  rule "clock"
    (request = 0 | (!flushing & request <= SHAPES & writes_accepted < WRITES
                    & header_count + writes_in_ingress() < HEADER_QUEUE)
                 | (!flushing & request > SHAPES & reads_accepted < READS
                    & read_count + reads_in_ingress() < READ_QUEUE))
    & (!payload_late | beats_waiting())
    & (wready | drain_fifo_count > 0)
    & (!bvalid | slave_b_count > 0)
    & (!timeout | (timeout_allowed & age_count > 0))
  ==>
  var
    choose_valid: boolean;
    choose_slot: slot_t;
    allocate_now: boolean;
    allocate_slot: slot_t;
    advance: array [2..7] of boolean;
    stage5_allocate: boolean;
    stage5_slot: slot_t;
    enter_stage2: boolean;
    entry: 0..HEADER_QUEUE-1;
    drain_read: boolean;
    beat_line: line_t;
    check_valid: boolean;
    check_index: 0..READ_QUEUE-1;
    overlap: boolean;
    address: address_t;
    position: 0..SLOTS-1;
    found: boolean;
  begin
    -- drain choice, stage 0
    choose_valid := false;
    if !drain_wait_valid & scoreboard_count < SB_DEPTH & age_count > 0 then
      for i: 0..SLOTS-1 do
        if !choose_valid & i < age_count & unissued_read_wants(slots[age[i]].tag) then
          choose_valid := true;
          choose_slot := age[i];
        end;
      end;
      if !choose_valid & (flushing | free_slots() <= low_water | timeout) then
        choose_valid := true;
        choose_slot := age[0];
      end;
    end;

    -- stage 6 allocates a free slot or stalls
    allocate_now := false;
    advance[7] := stages[7].valid;
    advance[6] := false;
    if stages[6].valid then
      if stages[6].allocate then
        for s: slot_t do
          if !allocate_now & slots[s].state = FREE then
            allocate_now := true;
            allocate_slot := s;
          end;
        end;
        advance[6] := allocate_now;
        cover !allocate_now "allocation waits at stage 6 for a free slot";
      else
        advance[6] := true;
      end;
    end;

    -- stage 5 compares with the tags, the stage 6 allocation and the drain choice
    advance[5] := false;
    if stages[5].valid & (!stages[6].valid | advance[6]) then
      beat_line := line_of(stages[5].address);
      cover held(stages[5].id, beat_line) "later write held at stage 5";
      if !held(stages[5].id, beat_line) then
        advance[5] := true;
        stage5_allocate := true;
        if allocate_now & line_of(stages[6].address) = beat_line then
          stage5_allocate := false;
          stage5_slot := allocate_slot;
        else
          for s: slot_t do
            if stage5_allocate & slots[s].state = OPEN & slots[s].tag = beat_line
               & !(choose_valid & choose_slot = s) then
              stage5_allocate := false;
              stage5_slot := s;
            end;
          end;
          cover stage5_allocate & choose_valid & slots[choose_slot].tag = beat_line
            "stage 5 treats the line chosen in that cycle as closed";
        end;
      end;
    end;

    -- stages 2 to 4 and the staging read
    for k := 4 to 2 by -1 do
      advance[k] := stages[k].valid & (!stages[k + 1].valid | advance[k + 1]);
    end;
    enter_stage2 := false;
    if !payload_late & (!stages[2].valid | advance[2]) then
      for i: 0..HEADER_QUEUE-1 do
        if !enter_stage2 & i < header_count & !headers[i].started then
          enter_stage2 := true;
          entry := i;
        end;
      end;
    end;

    -- drain bank and map read, stage 2
    drain_read := drain_active_valid & drain_fifo_count < DRAIN_FIFO;
    cover drain_active_valid & !drain_read & drain_beat = BEATS - 1 "last drain read held by W back-pressure";
    cover scoreboard_count = SB_DEPTH & !drain_wait_valid & (flushing | timeout) & age_count > 0
      "drain waits for a full scoreboard";
    if drain_read & stages[7].valid & stages[7].slot = drain_active_slot then
      error "port A writes a word of the line that port B is reading";
    end;

    -- read overlap check, read stage 2
    check_valid := false;
    for i: 0..READ_QUEUE-1 do
      if !check_valid & i < read_count & reads[i].state != ISSUED then
        check_valid := true;
        check_index := i;
      end;
    end;
    if check_valid then
      alias read: reads[check_index] do
        overlap := false;
        for s: slot_t do
          if slots[s].state != FREE & line_in_range(slots[s].tag, read.first, read.last) then
            overlap := true;
          end;
        end;
        for i: 0..SB_DEPTH-1 do
          if i < scoreboard_count & line_in_range(scoreboard[i], read.first, read.last) then
            overlap := true;
          end;
        end;
        cover !overlap & exists i: 0..HEADER_QUEUE-1 do i < header_count & headers[i].id <= read.earlier
            & headers[i].first <= read.last & read.first <= headers[i].last end
          "read waits for an earlier write not yet in the tracker";
        for i: 0..HEADER_QUEUE-1 do
          if i < header_count & headers[i].id <= read.earlier
             & headers[i].first <= read.last & read.first <= headers[i].last then
            overlap := true;
          end;
        end;
        cover !overlap & allocate_now & line_in_range(line_of(stages[6].address), read.first, read.last)
          "read overlaps only the slot allocated in that cycle";
        if allocate_now & line_in_range(line_of(stages[6].address), read.first, read.last) then
          overlap := true;
        end;
      end;
    end;

    -- stage 7 bank and map write on port A
    if stages[7].valid then
      alias s: stages[7].slot; o: stages[7].address % BEATS do
        found := slots[s].state = OPEN | (slots[s].state = DRAINING & drain_wait_valid & drain_wait_slot = s);
        if !found then
          error "merge reached a line after its drain began";
        end;
        assert slots[s].tag = line_of(stages[7].address) "merge into a slot owned by another line";
        cover slots[s].state = DRAINING "merge lands in a closed line before its first read";
        if map[s][o] then
          assert bank[s][o] < stages[7].id "merges to one byte out of order";
        end;
        bank[s][o] := stages[7].id;
        map[s][o] := true;
      end;
      clear_beat(7);
    end;

    -- axi slave read data, one beat a cycle, sampled before this cycle's write
    if slave_ar_count > 0 then
      address := slave_ar[0].first + slave_read_beat;
      if read_count = 0 | reads[0].state != ISSUED then
        error "R with no read issued";
      end;
      assert reads[0].beat = address "R beat out of order";
      assert memory[address] >= reads[0].oldest[address] "read returned data older than the last earlier write";
      cover memory[address] > reads[0].oldest[address] "read returns a later write";
      if address = slave_ar[0].last then
        for i: 0..READ_QUEUE-1 do
          if i + 1 < slave_ar_count then
            slave_ar[i] := slave_ar[i + 1];
          end;
        end;
        undefine slave_ar[slave_ar_count - 1];
        slave_ar_count := slave_ar_count - 1;
        slave_read_beat := 0;
        for i: 0..READ_QUEUE-1 do
          if i + 1 < read_count then
            reads[i] := reads[i + 1];
          end;
        end;
        undefine reads[read_count - 1];
        read_count := read_count - 1;
        if check_valid then
          check_index := check_index - 1;
        end;
      else
        slave_read_beat := slave_read_beat + 1;
        reads[0].beat := reads[0].beat + 1;
      end;
    end;

    -- axi slave AR
    if ar_valid then
      slave_ar[slave_ar_count] := ar_register;
      slave_ar_count := slave_ar_count + 1;
      ar_valid := false;
      undefine ar_register;
    end;

    -- axi slave B
    if bvalid then
      if scoreboard_count = 0 then
        error "B with no outstanding burst";
      end;
      assert scoreboard[0] = slave_b[0] "B does not match the oldest burst";
      for i: 0..SB_DEPTH-1 do
        if i + 1 < scoreboard_count then
          scoreboard[i] := scoreboard[i + 1];
        end;
        if i + 1 < slave_b_count then
          slave_b[i] := slave_b[i + 1];
        end;
      end;
      undefine scoreboard[scoreboard_count - 1];
      scoreboard_count := scoreboard_count - 1;
      undefine slave_b[slave_b_count - 1];
      slave_b_count := slave_b_count - 1;
    end;

    -- axi slave W
    if wready & drain_fifo_count > 0 then
      if slave_aw_count = 0 then
        error "W beat with no burst";
      end;
      address := slave_aw[0] * BEATS + slave_beat;
      assert drain_fifo[0].address = address "W beat carries another line's data";
      if drain_fifo[0].last != (slave_beat = BEATS - 1) then
        error "W last on the wrong beat";
      end;
      if drain_fifo[0].strobe then
        assert memory[address] < drain_fifo[0].data "writes to one byte reached memory out of order";
        memory[address] := drain_fifo[0].data;
      end;
      if drain_fifo[0].last then
        slave_b[slave_b_count] := slave_aw[0];
        slave_b_count := slave_b_count + 1;
        for i: 0..SB_DEPTH-1 do
          if i + 1 < slave_aw_count then
            slave_aw[i] := slave_aw[i + 1];
          end;
        end;
        undefine slave_aw[slave_aw_count - 1];
        slave_aw_count := slave_aw_count - 1;
        slave_beat := 0;
      else
        slave_beat := slave_beat + 1;
      end;
      for i: 0..DRAIN_FIFO-1 do
        if i + 1 < drain_fifo_count then
          drain_fifo[i] := drain_fifo[i + 1];
        end;
      end;
      undefine drain_fifo[drain_fifo_count - 1];
      drain_fifo_count := drain_fifo_count - 1;
    end;

    -- drain read, map read on the first beat and map clear with the last
    if drain_read then
      alias d: drain_active_slot do
        if drain_beat = 0 then
          for o: offset_t do
            drain_map[o] := map[d][o];
          end;
        end;
        alias beat: drain_fifo[drain_fifo_count] do
          beat.strobe := drain_map[drain_beat];
          if drain_map[drain_beat] then
            beat.data := bank[d][drain_beat];
          end;
          beat.last := drain_beat = BEATS - 1;
          beat.address := slots[d].tag * BEATS + drain_beat;
        end;
        drain_fifo_count := drain_fifo_count + 1;
        undefine bank[d][drain_beat];
        if drain_beat = BEATS - 1 then
          for o: offset_t do
            map[d][o] := false;
          end;
          undefine drain_map;
          slots[d].state := FREE;
          undefine slots[d].tag;
          drain_active_valid := false;
          undefine drain_active_slot;
          undefine drain_beat;
        else
          drain_beat := drain_beat + 1;
        end;
      end;
    end;

    -- drain stage 1 lets the merges past stage 5 land before the first read
    if drain_wait_valid & !drain_active_valid then
      drain_active_valid := true;
      drain_active_slot := drain_wait_slot;
      drain_beat := 0;
      drain_wait_valid := false;
      undefine drain_wait_slot;
    end;

    -- drain stage 0 close the line, AW and scoreboard
    if choose_valid then
      assert slots[choose_slot].state = OPEN "chosen line is not open";
      slots[choose_slot].state := DRAINING;
      for i: 0..SLOTS-1 do
        if i < age_count & age[i] = choose_slot then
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
      drain_wait_valid := true;
      drain_wait_slot := choose_slot;
      scoreboard[scoreboard_count] := slots[choose_slot].tag;
      scoreboard_count := scoreboard_count + 1;
      slave_aw[slave_aw_count] := slots[choose_slot].tag;
      slave_aw_count := slave_aw_count + 1;
    end;

    -- stage 6 tracker update, header queue retire
    if advance[6] then
      stages[7] := stages[6];
      if allocate_now then
        for o: offset_t do
          assert !map[allocate_slot][o] "allocated slot has a stale valid bit";
        end;
        slots[allocate_slot].state := OPEN;
        slots[allocate_slot].tag := line_of(stages[6].address);
        age[age_count] := allocate_slot;
        age_count := age_count + 1;
        stages[7].slot := allocate_slot;
      end;
      stages[7].allocate := false;
      if stages[6].last then
        assert headers[0].id = stages[6].id "header queue out of order";
        for i: 0..HEADER_QUEUE-1 do
          if i + 1 < header_count then
            headers[i] := headers[i + 1];
          end;
        end;
        undefine headers[header_count - 1];
        header_count := header_count - 1;
        if enter_stage2 then
          entry := entry - 1;
        end;
      end;
      clear_beat(6);
    end;

    -- stage 5 result
    if advance[5] then
      stages[6] := stages[5];
      stages[6].allocate := stage5_allocate;
      if !stage5_allocate then
        stages[6].slot := stage5_slot;
      end;
      clear_beat(5);
    end;

    -- stages 2 to 4
    for k := 4 to 2 by -1 do
      if advance[k] then
        stages[k + 1] := stages[k];
        clear_beat(k);
      end;
    end;
    if enter_stage2 then
      alias header: headers[entry] do
        stages[2].valid := true;
        stages[2].id := header.id;
        stages[2].address := header.next;
        stages[2].last := header.next = header.last;
        if header.next = header.last then
          header.started := true;
        else
          header.next := header.next + 1;
        end;
      end;
    end;

    -- read stage 2 result and AR register
    if check_valid then
      if overlap then
        reads[check_index].state := WAITING;
      else
        reads[check_index].state := ISSUED;
        ar_valid := true;
        ar_register.first := reads[check_index].first;
        ar_register.last := reads[check_index].last;
      end;
    end;

    -- stage 1 decode into the header queue or the read queue
    if decode_register.kind = WRITE then
      assert header_count < HEADER_QUEUE "write header queue overflow";
      headers[header_count].id := decode_register.id;
      headers[header_count].first := decode_register.first;
      headers[header_count].last := decode_register.last;
      headers[header_count].next := decode_register.first;
      headers[header_count].started := false;
      header_count := header_count + 1;
    elsif decode_register.kind = READ then
      assert read_count < READ_QUEUE "read queue overflow";
      alias read: reads[read_count] do
        read.state := QUEUED;
        read.first := decode_register.first;
        read.last := decode_register.last;
        read.earlier := decode_register.id;
        read.beat := decode_register.first;
        for a: address_t do
          if a >= read.first & a <= read.last then
            read.oldest[a] := decode_register.oldest[a];
          end;
        end;
      end;
      read_count := read_count + 1;
    end;
    decode_register := input_register;

    -- stage 0 acceptance
    clear_register(input_register);
    if request > 0 & request <= SHAPES then
      writes_accepted := writes_accepted + 1;
      input_register.kind := WRITE;
      input_register.id := writes_accepted;
      input_register.first := shape_first(request - 1);
      input_register.last := shape_last(request - 1);
      for a: address_t do
        if a >= input_register.first & a <= input_register.last then
          last_write[a] := writes_accepted;
        end;
      end;
    elsif request > SHAPES then
      reads_accepted := reads_accepted + 1;
      input_register.kind := READ;
      input_register.id := writes_accepted;
      input_register.first := shape_first(request - SHAPES - 1);
      input_register.last := shape_last(request - SHAPES - 1);
      for a: address_t do
        if a >= input_register.first & a <= input_register.last then
          input_register.oldest[a] := last_write[a];
        end;
      end;
    end;

    -- CTRL.ENABLE falls once every request is in and every read completed
    if writes_accepted = WRITES & reads_accepted = READS & read_count = 0
       & input_register.kind = NONE & decode_register.kind = NONE then
      flushing := true;
    end;
  end;
end;

rule "end of test"
  flushing & quiet()
==>
begin
  for a: address_t do
    assert memory[a] = last_write[a] "memory differs from the last write";
  end;
  reset_block();
end;

invariant "one open line per address"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state = OPEN & slots[t].state = OPEN) -> slots[s].tag != slots[t].tag
  end end;

invariant "free slot holds no valid byte"
  forall s: slot_t do
    slots[s].state = FREE -> forall o: offset_t do !map[s][o] end
  end;
