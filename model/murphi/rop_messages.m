-- Fill and evict messages between partitions, the AXI arbiter and the L2

const
  PARTS: 2;
  LINES_PER_PART: 2;
  LINES: PARTS * LINES_PER_PART;
  HAZARDS: 2;
  AXI_DEPTH: 2;

  -- The evict FIFO holds eight transfers in the design, which is one line.
  FIFO_LINES: 1;

  -- An evict is two transfers here and eight in the design. Fewer transfers
  -- than one evict may wait in the link, or a fill request sent after the
  -- evict can reach the arbiter before the evict's first transfer does.
  LINK_DEPTH: 1;

  HOLD_FILL_ON_HAZARD: true;

  -- The fill request of a miss leaves as soon as the miss is seen, ahead of
  -- the evict of its victim, and the fill is taken once the evict is sent.
  REQUEST_AT_MISS: true;

  -- A read is admitted for a partition in FILL, or else into the free hold
  -- buffer, so that no R beat waits on a write. Without it a beat waits in
  -- the R register for a partition whose evict waits on W.
  HOLD_BUFFER: true;

type
  part_t: 0..PARTS-1;
  line_t: 0..LINES-1;
  bit_t: 0..1;

  phase_t: enum { RUN, EVICT_FIRST, EVICT_LAST, REQUEST, WAIT };

  -- one cached line per partition
  part_state_t: record
    phase: phase_t;
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: bit_t;
    flushing: boolean;
    victim: line_t;
    victim_data: bit_t;
    target: line_t;
    requested: boolean;
  end;

  evict_transfer_t: record
    line: line_t;
    last: boolean;
    data: bit_t;
  end;

  evict_link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of evict_transfer_t;
  end;

  fill_request_t: record
    valid: boolean;
    line: line_t;
  end;

  -- line travels with the data for the checks only
  fill_beat_t: record
    valid: boolean;
    data: bit_t;
    line: line_t;
  end;

  -- The beat in the R register stands for the first beat of its line, and
  -- the rest of the line waits at the L2 behind it.
  read_beat_t: record
    valid: boolean;
    id: part_t;
    data: bit_t;
    line: line_t;
  end;

  hold_buffer_t: record
    reserved: boolean;
    id: part_t;
    beat: fill_beat_t;
  end;

  hazard_t: record
    id: part_t;
    line: line_t;
  end;

  arbiter_t: record
    open: boolean;
    owner: part_t;
    hazard_count: 0..HAZARDS;
    hazard: array [0..HAZARDS-1] of hazard_t;
    filling: array [part_t] of boolean;
  end;

  address_t: record
    id: part_t;
    line: line_t;
  end;

  write_t: record
    id: part_t;
    line: line_t;
    data: bit_t;
  end;

  aw_queue_t: record
    count: 0..AXI_DEPTH;
    entry: array [0..AXI_DEPTH-1] of address_t;
  end;

  fifo_t: record
    count: 0..FIFO_LINES;
    entry: array [0..FIFO_LINES-1] of bit_t;
  end;

  write_queue_t: record
    count: 0..AXI_DEPTH;
    entry: array [0..AXI_DEPTH-1] of write_t;
  end;

var
  part: array [part_t] of part_state_t;
  evict_link: array [part_t] of evict_link_t;
  request_link: array [part_t] of fill_request_t;
  arbiter: arbiter_t;
  r_register: read_beat_t;
  hold: hold_buffer_t;
  ar: array [part_t] of fill_request_t;
  r: array [part_t] of fill_beat_t;
  aw: aw_queue_t;
  fifo: fifo_t;
  l2_writes: write_queue_t;
  l2_holds_writes: boolean;
  memory: array [line_t] of bit_t;
  latest: array [line_t] of bit_t;

function owner(line: line_t): part_t;
begin
  return line % PARTS;
end;

function hazard(line: line_t): boolean;
begin
  for i: 0..HAZARDS-1 do
    if i < arbiter.hazard_count & arbiter.hazard[i].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

-- A partition in FILL grants its fill beats and takes them after local
-- delays only, so the grant is seen and the beat taken at once.
function granted(p: part_t): boolean;
begin
  return part[p].phase = WAIT;
end;

function read_open(): boolean;
begin
  if r_register.valid then
    return true;
  endif;
  for p: part_t do
    if r[p].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function quiet(): boolean;
begin
  for p: part_t do
    if part[p].phase != RUN | (part[p].valid & part[p].dirty) then
      return false;
    endif;
    if evict_link[p].count > 0 | request_link[p].valid then
      return false;
    endif;
    if ar[p].valid | r[p].valid | arbiter.filling[p] then
      return false;
    endif;
  endfor;
  if r_register.valid | hold.reserved then
    return false;
  endif;
  return !arbiter.open & arbiter.hazard_count = 0 & aw.count = 0 & fifo.count = 0 & l2_writes.count = 0;
end;

procedure push_evict(p: part_t; line: line_t; last: boolean; data: bit_t);
begin
  evict_link[p].entry[evict_link[p].count].line := line;
  evict_link[p].entry[evict_link[p].count].last := last;
  if last then
    evict_link[p].entry[evict_link[p].count].data := data;
  endif;
  evict_link[p].count := evict_link[p].count + 1;
end;

procedure pop_evict(p: part_t);
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < evict_link[p].count then
      evict_link[p].entry[i] := evict_link[p].entry[i+1];
    endif;
  endfor;
  evict_link[p].count := evict_link[p].count - 1;
  undefine evict_link[p].entry[evict_link[p].count];
end;

-- The arbiter keeps BREADY high, so B is taken in the step that sends it.
-- B carries only the ID, so it retires the oldest evict of that ID.
procedure retire_evict(p: part_t);
begin
  for i: 0..HAZARDS-1 do
    if i < arbiter.hazard_count & arbiter.hazard[i].id = p then
      for j: 0..HAZARDS-1 do
        if j >= i & j + 1 < arbiter.hazard_count then
          arbiter.hazard[j] := arbiter.hazard[j+1];
        endif;
      endfor;
      arbiter.hazard_count := arbiter.hazard_count - 1;
      undefine arbiter.hazard[arbiter.hazard_count];
      return;
    endif;
  endfor;
  error "B for an ID without an evict";
end;

procedure end_write_hold();
begin
  if !read_open() then
    l2_holds_writes := false;
  endif;
end;

startstate
begin
  undefine part;
  undefine evict_link;
  undefine request_link;
  undefine arbiter;
  undefine ar;
  undefine r;
  undefine r_register;
  undefine hold;
  undefine aw;
  undefine fifo;
  undefine l2_writes;
  for p: part_t do
    part[p].phase := RUN;
    part[p].valid := false;
    part[p].flushing := false;
    part[p].requested := false;
    evict_link[p].count := 0;
    request_link[p].valid := false;
    arbiter.filling[p] := false;
    ar[p].valid := false;
    r[p].valid := false;
  endfor;
  arbiter.open := false;
  arbiter.hazard_count := 0;
  r_register.valid := false;
  hold.reserved := false;
  hold.beat.valid := false;
  aw.count := 0;
  fifo.count := 0;
  l2_writes.count := 0;
  l2_holds_writes := false;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  endfor;
end;

-- Partition

procedure take_fill(p: part_t; data: bit_t; line: line_t);
begin
  if !(part[p].requested & part[p].phase = WAIT) then
    error "fill data while no fill is outstanding";
  endif;
  assert line = part[p].target "fill carries another line";
  assert data = latest[part[p].target] "fill returns stale data";
  part[p].valid := true;
  part[p].line := part[p].target;
  part[p].dirty := false;
  part[p].data := data;
  part[p].requested := false;
  part[p].phase := RUN;
  undefine part[p].target;
end;

ruleset p: part_t; value: bit_t do
  rule "blend into resident line"
    part[p].phase = RUN & part[p].valid
  ==>
    part[p].data := value;
    part[p].dirty := true;
    latest[part[p].line] := value;
  end;
end;

ruleset p: part_t; k: 0..LINES_PER_PART-1 do
  rule "miss"
    part[p].phase = RUN & !(part[p].valid & part[p].line = p + PARTS * k)
  ==>
    part[p].target := p + PARTS * k;
    if REQUEST_AT_MISS then
      assert !request_link[p].valid "fill request link busy at a miss";
      request_link[p].valid := true;
      request_link[p].line := p + PARTS * k;
      part[p].requested := true;
    endif;
    if part[p].valid & part[p].dirty then
      part[p].victim := part[p].line;
      part[p].victim_data := part[p].data;
      part[p].phase := EVICT_FIRST;
    elsif REQUEST_AT_MISS then
      part[p].phase := WAIT;
    else
      part[p].phase := REQUEST;
    endif;
    part[p].valid := false;
    undefine part[p].line;
    undefine part[p].dirty;
    undefine part[p].data;
  end;
end;

ruleset p: part_t do
  rule "flush"
    part[p].phase = RUN & part[p].valid & part[p].dirty
  ==>
    part[p].victim := part[p].line;
    part[p].victim_data := part[p].data;
    part[p].dirty := false;
    part[p].flushing := true;
    part[p].phase := EVICT_FIRST;
  end;

  rule "send first evict transfer"
    part[p].phase = EVICT_FIRST & evict_link[p].count < LINK_DEPTH
  ==>
    push_evict(p, part[p].victim, false, 0);
    part[p].phase := EVICT_LAST;
  end;

  rule "send last evict transfer"
    part[p].phase = EVICT_LAST & evict_link[p].count < LINK_DEPTH
  ==>
    push_evict(p, part[p].victim, true, part[p].victim_data);
    if part[p].flushing then
      part[p].phase := RUN;
    elsif part[p].requested then
      part[p].phase := WAIT;
    else
      part[p].phase := REQUEST;
    endif;
    part[p].flushing := false;
    undefine part[p].victim;
    undefine part[p].victim_data;
  end;

  rule "send fill request"
    part[p].phase = REQUEST & !request_link[p].valid
  ==>
    request_link[p].valid := true;
    request_link[p].line := part[p].target;
    part[p].requested := true;
    part[p].phase := WAIT;
  end;
end;

-- Arbiter

ruleset p: part_t do
  rule "arbiter takes first evict transfer"
    evict_link[p].count > 0 & !evict_link[p].entry[0].last & !arbiter.open
    & arbiter.hazard_count < HAZARDS & aw.count < AXI_DEPTH & fifo.count < FIFO_LINES
  ==>
    arbiter.hazard[arbiter.hazard_count].id := p;
    arbiter.hazard[arbiter.hazard_count].line := evict_link[p].entry[0].line;
    arbiter.hazard_count := arbiter.hazard_count + 1;
    aw.entry[aw.count].id := p;
    aw.entry[aw.count].line := evict_link[p].entry[0].line;
    aw.count := aw.count + 1;
    arbiter.open := true;
    arbiter.owner := p;
    pop_evict(p);
  end;

  rule "arbiter takes last evict transfer"
    evict_link[p].count > 0 & evict_link[p].entry[0].last
    & arbiter.open & arbiter.owner = p & fifo.count < FIFO_LINES
  ==>
    assert aw.count > fifo.count "W beat without its address";
    fifo.entry[fifo.count] := evict_link[p].entry[0].data;
    fifo.count := fifo.count + 1;
    arbiter.open := false;
    undefine arbiter.owner;
    pop_evict(p);
  end;

  rule "unexpected evict transfer"
    evict_link[p].count > 0
    & (arbiter.open & arbiter.owner = p & !evict_link[p].entry[0].last
       | !arbiter.open & evict_link[p].entry[0].last)
  ==>
    error "evict transfer out of sequence";
  end;

  rule "arbiter takes fill request"
    request_link[p].valid & !arbiter.filling[p] & !ar[p].valid
    & !(HOLD_FILL_ON_HAZARD & hazard(request_link[p].line))
    & (!HOLD_BUFFER | granted(p) | !hold.reserved)
  ==>
    if HOLD_BUFFER & !granted(p) then
      hold.reserved := true;
      hold.id := p;
    endif;
    ar[p].valid := true;
    ar[p].line := request_link[p].line;
    arbiter.filling[p] := true;
    request_link[p].valid := false;
    undefine request_link[p].line;
  end;

  rule "unexpected fill request"
    request_link[p].valid & arbiter.filling[p]
  ==>
    error "second fill request from one partition";
  end;

  -- RREADY is low for every ID while the R register holds a beat.
  rule "arbiter takes R"
    r[p].valid & !r_register.valid
  ==>
    if !arbiter.filling[p] then
      error "R beat for an ID without a fill";
    endif;
    if granted(p) then
      arbiter.filling[p] := false;
      take_fill(p, r[p].data, r[p].line);
      if HOLD_BUFFER & hold.reserved & hold.id = p then
        undefine hold;
        hold.reserved := false;
        hold.beat.valid := false;
      endif;
    elsif HOLD_BUFFER & hold.reserved & hold.id = p then
      if hold.beat.valid then
        error "R beat for a full hold buffer";
      endif;
      hold.beat := r[p];
    else
      r_register.valid := true;
      r_register.id := p;
      r_register.data := r[p].data;
      r_register.line := r[p].line;
    endif;
    r[p].valid := false;
    undefine r[p].data;
    undefine r[p].line;
    end_write_hold();
  end;
end;

-- fill bus
rule "arbiter sends R register beat"
  r_register.valid & granted(r_register.id)
==>
  arbiter.filling[r_register.id] := false;
  take_fill(r_register.id, r_register.data, r_register.line);
  undefine r_register;
  r_register.valid := false;
  end_write_hold();
end;

-- The line's last beat leaves the buffer here, so the reservation ends.
rule "arbiter sends held beat"
  hold.beat.valid & granted(hold.id)
==>
  arbiter.filling[hold.id] := false;
  take_fill(hold.id, hold.beat.data, hold.beat.line);
  undefine hold;
  hold.reserved := false;
  hold.beat.valid := false;
end;

-- A reserved partition in FILL takes the rest of its line without waiting
-- on W, so the reservation ends once the buffer is empty. It is a step of
-- its own because the RTL clears it a cycle after the grant.
rule "reservation ends with a fill grant"
  hold.reserved & !hold.beat.valid & granted(hold.id)
==>
  undefine hold;
  hold.reserved := false;
  hold.beat.valid := false;
end;

-- L2

ruleset p: part_t do
  rule "L2 serves AR"
    ar[p].valid & !r[p].valid
  ==>
    r[p].valid := true;
    r[p].data := memory[ar[p].line];
    r[p].line := ar[p].line;
    ar[p].valid := false;
    undefine ar[p].line;
  end;
end;

-- AXI lets the L2 hold AW and W while one of its reads is open. Once it
-- does, it takes no write until every read has closed.
rule "L2 holds writes"
  read_open() & fifo.count > 0 & !l2_holds_writes
==>
  l2_holds_writes := true;
end;

rule "L2 takes AW and W"
  aw.count > 0 & fifo.count > 0 & l2_writes.count < AXI_DEPTH & !l2_holds_writes
==>
  l2_writes.entry[l2_writes.count].id := aw.entry[0].id;
  l2_writes.entry[l2_writes.count].line := aw.entry[0].line;
  l2_writes.entry[l2_writes.count].data := fifo.entry[0];
  l2_writes.count := l2_writes.count + 1;
  for i: 0..AXI_DEPTH-1 do
    if i + 1 < aw.count then
      aw.entry[i] := aw.entry[i+1];
    endif;
  endfor;
  for i: 0..FIFO_LINES-1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i+1];
    endif;
  endfor;
  aw.count := aw.count - 1;
  fifo.count := fifo.count - 1;
  undefine aw.entry[aw.count];
  undefine fifo.entry[fifo.count];
end;

-- Writes of one ID complete in order, writes of different IDs in any order.
ruleset k: 0..AXI_DEPTH-1 do
  rule "L2 completes write"
    k < l2_writes.count
    & forall j: 0..AXI_DEPTH-1 do
        j >= k | l2_writes.entry[j].id != l2_writes.entry[k].id
      end
  ==>
    memory[l2_writes.entry[k].line] := l2_writes.entry[k].data;
    retire_evict(l2_writes.entry[k].id);
    for j: 0..AXI_DEPTH-1 do
      if j >= k & j + 1 < l2_writes.count then
        l2_writes.entry[j] := l2_writes.entry[j+1];
      endif;
    endfor;
    l2_writes.count := l2_writes.count - 1;
    undefine l2_writes.entry[l2_writes.count];
  end;
end;

-- Checks

invariant "line held by its own partition"
  forall p: part_t do
    (part[p].valid -> owner(part[p].line) = p)
    & (part[p].phase = REQUEST | part[p].phase = WAIT -> owner(part[p].target) = p)
    & (r[p].valid -> owner(r[p].line) = p)
    & (ar[p].valid -> owner(ar[p].line) = p)
  end
  & (r_register.valid -> owner(r_register.line) = r_register.id)
  & (hold.beat.valid -> owner(hold.beat.line) = hold.id);

-- Every open read is backed by a partition in FILL or by the hold buffer.
-- Without the buffer this fails at once, so it is left out there and the
-- checker has to reach the hang itself.
invariant "no read waits on a write"
  HOLD_BUFFER ->
    (r_register.valid -> part[r_register.id].phase = WAIT)
    & forall p: part_t do
        ar[p].valid | r[p].valid -> part[p].phase = WAIT | hold.reserved & hold.id = p
      end;

invariant "evict tagged with its own partition"
  forall i: 0..HAZARDS-1 do
    i < arbiter.hazard_count -> owner(arbiter.hazard[i].line) = arbiter.hazard[i].id
  end;

invariant "dirty line holds the latest data"
  forall p: part_t do
    part[p].valid & part[p].dirty -> part[p].data = latest[part[p].line]
  end;

invariant "every write reaches memory"
  quiet() -> forall l: line_t do memory[l] = latest[l] end;

liveness "traffic drains" quiet();
