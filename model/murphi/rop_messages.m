-- Fill and evict messages between partitions, the AXI arbiter and the L2

const
  PARTS: 2;
  LINES_PER_PART: 2;
  LINES: PARTS * LINES_PER_PART;
  HAZARDS: 2;
  AXI_DEPTH: 2;

  -- An evict is two transfers here and eight in the design. Fewer transfers
  -- than one evict may wait in the link, or a fill request sent after the
  -- evict can reach the arbiter before the evict's first transfer does.
  LINK_DEPTH: 1;

  HOLD_FILL_ON_HAZARD: true;

  -- The fill request of a miss leaves as soon as the miss is seen, ahead of
  -- the evict of its victim, and the fill is taken once the evict is sent.
  REQUEST_AT_MISS: true;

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

  w_queue_t: record
    count: 0..AXI_DEPTH;
    entry: array [0..AXI_DEPTH-1] of bit_t;
  end;

  write_queue_t: record
    count: 0..AXI_DEPTH;
    entry: array [0..AXI_DEPTH-1] of write_t;
  end;

var
  part: array [part_t] of part_state_t;
  evict_link: array [part_t] of evict_link_t;
  request_link: array [part_t] of fill_request_t;
  fill_link: array [part_t] of fill_beat_t;
  arbiter: arbiter_t;
  ar: array [part_t] of fill_request_t;
  r: array [part_t] of fill_beat_t;
  aw: aw_queue_t;
  w: w_queue_t;
  l2_writes: write_queue_t;
  b: array [part_t] of 0..HAZARDS;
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

function quiet(): boolean;
begin
  for p: part_t do
    if part[p].phase != RUN | (part[p].valid & part[p].dirty) then
      return false;
    endif;
    if evict_link[p].count > 0 | request_link[p].valid | fill_link[p].valid then
      return false;
    endif;
    if ar[p].valid | r[p].valid | b[p] > 0 | arbiter.filling[p] then
      return false;
    endif;
  endfor;
  return !arbiter.open & arbiter.hazard_count = 0 & aw.count = 0 & w.count = 0 & l2_writes.count = 0;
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

startstate
begin
  undefine part;
  undefine evict_link;
  undefine request_link;
  undefine fill_link;
  undefine arbiter;
  undefine ar;
  undefine r;
  undefine aw;
  undefine w;
  undefine l2_writes;
  for p: part_t do
    part[p].phase := RUN;
    part[p].valid := false;
    part[p].flushing := false;
    part[p].requested := false;
    evict_link[p].count := 0;
    request_link[p].valid := false;
    fill_link[p].valid := false;
    arbiter.filling[p] := false;
    ar[p].valid := false;
    r[p].valid := false;
    b[p] := 0;
  endfor;
  arbiter.open := false;
  arbiter.hazard_count := 0;
  aw.count := 0;
  w.count := 0;
  l2_writes.count := 0;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  endfor;
end;

-- Partition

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
    if part[p].valid & part[p].dirty then
      part[p].victim := part[p].line;
      part[p].victim_data := part[p].data;
      part[p].phase := EVICT_FIRST;
      if REQUEST_AT_MISS then
        assert !request_link[p].valid "fill request link busy at a miss";
        request_link[p].valid := true;
        request_link[p].line := p + PARTS * k;
        part[p].requested := true;
      endif;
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

  rule "partition takes fill"
    fill_link[p].valid & !(part[p].requested & part[p].phase != WAIT)
  ==>
    if part[p].phase != WAIT then
      error "fill data while no fill is outstanding";
    endif;
    assert fill_link[p].line = part[p].target "fill carries another line";
    assert fill_link[p].data = latest[part[p].target] "fill returns stale data";
    part[p].valid := true;
    part[p].line := part[p].target;
    part[p].dirty := false;
    part[p].data := fill_link[p].data;
    part[p].requested := false;
    part[p].phase := RUN;
    undefine part[p].target;
    fill_link[p].valid := false;
    undefine fill_link[p].data;
    undefine fill_link[p].line;
  end;
end;

-- Arbiter

ruleset p: part_t do
  rule "arbiter takes first evict transfer"
    evict_link[p].count > 0 & !evict_link[p].entry[0].last & !arbiter.open
    & arbiter.hazard_count < HAZARDS & aw.count < AXI_DEPTH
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
    & arbiter.open & arbiter.owner = p & w.count < AXI_DEPTH
  ==>
    assert aw.count > w.count "W beat without its address";
    w.entry[w.count] := evict_link[p].entry[0].data;
    w.count := w.count + 1;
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
  ==>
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

  rule "arbiter takes R"
    r[p].valid & !fill_link[p].valid
  ==>
    if !arbiter.filling[p] then
      error "R beat for an ID without a fill";
    endif;
    fill_link[p] := r[p];
    arbiter.filling[p] := false;
    r[p].valid := false;
    undefine r[p].data;
    undefine r[p].line;
  end;

  -- B carries only the ID, so it retires the oldest evict of that ID.
  rule "arbiter takes B"
    b[p] > 0
  ==>
    b[p] := b[p] - 1;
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

rule "L2 takes AW and W"
  aw.count > 0 & w.count > 0 & l2_writes.count < AXI_DEPTH
==>
  l2_writes.entry[l2_writes.count].id := aw.entry[0].id;
  l2_writes.entry[l2_writes.count].line := aw.entry[0].line;
  l2_writes.entry[l2_writes.count].data := w.entry[0];
  l2_writes.count := l2_writes.count + 1;
  for i: 0..AXI_DEPTH-1 do
    if i + 1 < aw.count then
      aw.entry[i] := aw.entry[i+1];
    endif;
    if i + 1 < w.count then
      w.entry[i] := w.entry[i+1];
    endif;
  endfor;
  aw.count := aw.count - 1;
  w.count := w.count - 1;
  undefine aw.entry[aw.count];
  undefine w.entry[w.count];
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
    b[l2_writes.entry[k].id] := b[l2_writes.entry[k].id] + 1;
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
    & (fill_link[p].valid -> owner(fill_link[p].line) = p)
    & (r[p].valid -> owner(r[p].line) = p)
    & (ar[p].valid -> owner(ar[p].line) = p)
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
