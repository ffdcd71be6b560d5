-- One partition's blend pipeline, one rule firing per clock cycle

const
  LINES: 2;
  SLOTS: 1;
  ENTRIES: 2;

  -- pixels per line, one bank each
  PIXELS: 2;

  -- read issue to write-back is BLEND_STAGES + 1 cycles and must be odd
  BLEND_STAGES: 2;

  DRAIN_ON_MISS: true;

  REQUESTS: LINES * PIXELS * 2;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  pixel_t: 0..PIXELS-1;
  entry_t: 0..ENTRIES-1;
  bit_t: 0..1;

  mode_t: enum { RUN, MISS_DRAIN, MISS_EVICT, FILL_REQUEST, FILL_WAIT, FLUSH_DRAIN, FLUSH_EVICT };
  op_t: enum { IDLE, BLEND_READ, EVICT_READ, WRITE };

  request_t: record
    valid: boolean;
    line: line_t;
    pixel: pixel_t;
    source: bit_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: array [pixel_t] of boolean;
  end;

  tracker_entry_t: record
    valid: boolean;
    slot: slot_t;
    pixel: pixel_t;
  end;

  -- expect is what the read must return, for the check only
  bank_op_t: record
    op: op_t;
    slot: slot_t;
    data: bit_t;
    source: bit_t;
    entry: entry_t;
    expect: bit_t;
  end;

  blend_stage_t: record
    valid: boolean;
    slot: slot_t;
    pixel: pixel_t;
    entry: entry_t;
    result: bit_t;
  end;

  evict_t: record
    valid: boolean;
    read: boolean;
    line: line_t;
    mask: array [pixel_t] of boolean;
    data: array [pixel_t] of bit_t;
  end;

  partition_t: record
    mode: mode_t;
    odd: boolean;
    head: request_t;
    tags: array [slot_t] of tag_t;
    tracker: array [entry_t] of tracker_entry_t;
    bank: array [pixel_t] of bank_op_t;
    sram: array [slot_t] of array [pixel_t] of bit_t;
    blend: array [0..BLEND_STAGES-1] of blend_stage_t;
    evict: evict_t;
    fill_slot: slot_t;
  end;

var
  part: partition_t;
  memory: array [line_t] of array [pixel_t] of bit_t;
  expected: array [line_t] of array [pixel_t] of bit_t;

function tracker_empty(): boolean;
begin
  for e: entry_t do
    if part.tracker[e].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function in_flight(s: slot_t; x: pixel_t): boolean;
begin
  for e: entry_t do
    if part.tracker[e].valid & part.tracker[e].slot = s & part.tracker[e].pixel = x then
      return true;
    endif;
  endfor;
  return false;
end;

function resident(line: line_t): boolean;
begin
  for s: slot_t do
    if part.tags[s].valid & part.tags[s].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function any_dirty(s: slot_t): boolean;
begin
  for x: pixel_t do
    if part.tags[s].dirty[x] then
      return true;
    endif;
  endfor;
  return false;
end;

-- what a read issued now would return
function visible(s: slot_t; x: pixel_t): bit_t;
begin
  if part.bank[x].op = WRITE & part.bank[x].slot = s then
    return part.bank[x].data;
  endif;
  return part.sram[s][x];
end;

procedure clear_op(var op: bank_op_t);
begin
  undefine op;
  op.op := IDLE;
end;

procedure clear_tag(var tag: tag_t);
begin
  undefine tag;
  tag.valid := false;
end;

startstate
begin
  undefine part;
  part.mode := RUN;
  part.odd := false;
  part.head.valid := false;
  for s: slot_t do
    clear_tag(part.tags[s]);
  endfor;
  for e: entry_t do
    part.tracker[e].valid := false;
  endfor;
  for x: pixel_t do
    clear_op(part.bank[x]);
  endfor;
  for i: 0..BLEND_STAGES-1 do
    part.blend[i].valid := false;
  endfor;
  part.evict.valid := false;
  for l: line_t do
    for x: pixel_t do
      memory[l][x] := 0;
      expected[l][x] := 0;
    endfor;
  endfor;
end;

-- Inputs that the current mode ignores are held at their first value, so
-- that each cycle is explored once per distinct input. Incoming 0 is no beat.
ruleset incoming: 0..REQUESTS; flush: boolean; victim: slot_t;
        evict_ready: boolean; request_ready: boolean; fill_valid: boolean do
  rule "cycle"
    (incoming = 0 | !part.head.valid)
    & (!flush | part.mode = RUN)
    & (victim = 0 | part.mode = MISS_DRAIN & (tracker_empty() | !DRAIN_ON_MISS))
    & (!evict_ready | (part.mode = MISS_EVICT | part.mode = FLUSH_EVICT) & part.evict.read)
    & (!request_ready | part.mode = FILL_REQUEST)
    & (!fill_valid | part.mode = FILL_WAIT)
  ==>
  var
    next: partition_t;
    hit: boolean;
    slot: slot_t;
    match: boolean;
    free: boolean;
    entry: entry_t;
    last: blend_stage_t;
    found: boolean;
  begin
    next := part;
    next.odd := !part.odd;

    -- bank access
    undefine next.blend[0];
    next.blend[0].valid := false;
    for x: pixel_t do
      if part.bank[x].op = BLEND_READ then
        assert part.sram[part.bank[x].slot][x] = part.bank[x].expect "blend reads a stale destination";
        assert !next.blend[0].valid "two blend reads in one cycle";
        next.blend[0].valid := true;
        next.blend[0].slot := part.bank[x].slot;
        next.blend[0].pixel := x;
        next.blend[0].entry := part.bank[x].entry;
        next.blend[0].result := (part.sram[part.bank[x].slot][x] + part.bank[x].source) % 2;
      elsif part.bank[x].op = EVICT_READ then
        next.evict.data[x] := part.sram[part.bank[x].slot][x];
        next.evict.read := true;
        if part.mode = MISS_EVICT then
          undefine next.sram[part.bank[x].slot][x];
        endif;
      elsif part.bank[x].op = WRITE then
        next.sram[part.bank[x].slot][x] := part.bank[x].data;
      endif;
      clear_op(next.bank[x]);
    endfor;

    -- blend latency
    for i: 1..BLEND_STAGES-1 do
      next.blend[i] := part.blend[i-1];
    endfor;

    -- write-back frees the tracker entry
    last := part.blend[BLEND_STAGES-1];
    if last.valid then
      assert next.bank[last.pixel].op = IDLE "bank conflict";
      next.bank[last.pixel].op := WRITE;
      next.bank[last.pixel].slot := last.slot;
      next.bank[last.pixel].data := last.result;
      next.tracker[last.entry].valid := false;
      undefine next.tracker[last.entry].slot;
      undefine next.tracker[last.entry].pixel;
    endif;

    -- queue head
    if part.mode = RUN & flush then
      next.mode := FLUSH_DRAIN;
    elsif part.mode = RUN & part.head.valid then
      hit := false;
      for s: slot_t do
        if part.tags[s].valid & part.tags[s].line = part.head.line then
          hit := true;
          slot := s;
        endif;
      endfor;

      if !hit then
        next.mode := MISS_DRAIN;
      else
        match := in_flight(slot, part.head.pixel);
        free := false;
        for e: entry_t do
          if !part.tracker[e].valid then
            free := true;
            entry := e;
          endif;
        endfor;

        -- reads issue on even cycles, so write-backs land on odd ones
        if !match & free & !part.odd then
          assert next.bank[part.head.pixel].op = IDLE "bank conflict";
          next.bank[part.head.pixel].op := BLEND_READ;
          next.bank[part.head.pixel].slot := slot;
          next.bank[part.head.pixel].source := part.head.source;
          next.bank[part.head.pixel].entry := entry;
          next.bank[part.head.pixel].expect := expected[part.head.line][part.head.pixel];
          next.tracker[entry].valid := true;
          next.tracker[entry].slot := slot;
          next.tracker[entry].pixel := part.head.pixel;
          next.tags[slot].dirty[part.head.pixel] := true;
          expected[part.head.line][part.head.pixel] :=
            (expected[part.head.line][part.head.pixel] + part.head.source) % 2;
          undefine next.head;
          next.head.valid := false;
        endif;
      endif;

    -- miss: drain, victim, evict, fill
    elsif part.mode = MISS_DRAIN then
      if tracker_empty() | !DRAIN_ON_MISS then
        for e: entry_t do
          assert !(part.tracker[e].valid & part.tracker[e].slot = victim) "victim has a blend in flight";
        endfor;
        next.fill_slot := victim;
        if part.tags[victim].valid & any_dirty(victim) then
          undefine next.evict;
          next.evict.valid := true;
          next.evict.read := false;
          next.evict.line := part.tags[victim].line;
          next.evict.mask := part.tags[victim].dirty;
          for x: pixel_t do
            assert next.bank[x].op = IDLE "bank conflict";
            next.bank[x].op := EVICT_READ;
            next.bank[x].slot := victim;
          endfor;
          next.mode := MISS_EVICT;
        else
          undefine next.sram[victim];
          next.mode := FILL_REQUEST;
        endif;
        clear_tag(next.tags[victim]);
      endif;

    elsif (part.mode = MISS_EVICT | part.mode = FLUSH_EVICT) & evict_ready then
      for x: pixel_t do
        if part.evict.mask[x] then
          assert part.evict.data[x] = expected[part.evict.line][x] "evict writes stale data";
          memory[part.evict.line][x] := part.evict.data[x];
        else
          assert memory[part.evict.line][x] = expected[part.evict.line][x] "clean pixel lost its data";
        endif;
      endfor;
      undefine next.evict;
      next.evict.valid := false;
      if part.mode = MISS_EVICT then
        next.mode := FILL_REQUEST;
      else
        next.mode := FLUSH_DRAIN;
      endif;

    elsif part.mode = FILL_REQUEST & request_ready then
      next.mode := FILL_WAIT;

    elsif part.mode = FILL_WAIT & fill_valid then
      for x: pixel_t do
        assert memory[part.head.line][x] = expected[part.head.line][x] "fill returns stale data";
        assert next.bank[x].op = IDLE "bank conflict";
        next.bank[x].op := WRITE;
        next.bank[x].slot := part.fill_slot;
        next.bank[x].data := memory[part.head.line][x];
      endfor;
      next.tags[part.fill_slot].valid := true;
      next.tags[part.fill_slot].line := part.head.line;
      for x: pixel_t do
        next.tags[part.fill_slot].dirty[x] := false;
      endfor;
      undefine next.fill_slot;
      next.mode := RUN;

    -- flush: drain, then write back one dirty line at a time
    elsif part.mode = FLUSH_DRAIN then
      if tracker_empty() then
        found := false;
        for s: slot_t do
          if !found & part.tags[s].valid & any_dirty(s) then
            found := true;
            undefine next.evict;
            next.evict.valid := true;
            next.evict.read := false;
            next.evict.line := part.tags[s].line;
            next.evict.mask := part.tags[s].dirty;
            for x: pixel_t do
              assert next.bank[x].op = IDLE "bank conflict";
              next.bank[x].op := EVICT_READ;
              next.bank[x].slot := s;
              next.tags[s].dirty[x] := false;
            endfor;
          endif;
        endfor;
        if found then
          next.mode := FLUSH_EVICT;
        else
          next.mode := RUN;
        endif;
      endif;
    endif;

    -- queue delivers the next beat
    if incoming != 0 then
      next.head.valid := true;
      next.head.line := (incoming - 1) / (PIXELS * 2);
      next.head.pixel := ((incoming - 1) / 2) % PIXELS;
      next.head.source := (incoming - 1) % 2;
    endif;

    part := next;
  end;
end;

-- Checks

invariant "one copy of each line"
  forall s: slot_t do
    forall t: slot_t do
      s < t & part.tags[s].valid & part.tags[t].valid -> part.tags[s].line != part.tags[t].line
    end
  end;

invariant "blend in flight only to a resident line"
  forall e: entry_t do
    part.tracker[e].valid -> part.tags[part.tracker[e].slot].valid
  end;

invariant "resident pixels hold the latest data"
  forall s: slot_t do
    forall x: pixel_t do
      part.tags[s].valid & !in_flight(s, x)
      -> visible(s, x) = expected[part.tags[s].line][x]
    end
  end;

-- a flush clears the dirty mask when it reads the line, before the write
invariant "clean pixels match memory"
  forall s: slot_t do
    forall x: pixel_t do
      part.tags[s].valid & !part.tags[s].dirty[x]
      & !(part.evict.valid & part.evict.line = part.tags[s].line & part.evict.mask[x])
      -> memory[part.tags[s].line][x] = expected[part.tags[s].line][x]
    end
  end;

invariant "no lost dirty data"
  forall l: line_t do
    !resident(l) & !(part.evict.valid & part.evict.line = l)
    -> forall x: pixel_t do memory[l][x] = expected[l][x] end
  end;

liveness "partition goes idle"
  part.mode = RUN & !part.head.valid & tracker_empty();
