-- cycle-level model of one slice: one set, tag read in cycle 3, compare in
-- cycle 4, bank read from cycle 5, fill register, miss table, waiter store,
-- replay queue and line counters. one rule firing is one clock cycle; the
-- ruleset parameters are that cycle's inputs from the top.

const
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  WAITERS: 3;
  QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 1;
  COUNT_MAX: 2;
  LIVE_MAX: 5;
  STALL_MAX: 8;
  FILL_WAIT_MAX: 4;

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  tag_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  beats_t: 1..2;
  count_t: 0..COUNT_MAX;
  phase_t: enum { ARRIVED, WAITING, WRITTEN, TAGGED };

  lookup_t: record
    valid: boolean;
    line: line_t;
    beats: beats_t;
  end;

  -- waiter replays pass cycles 3 and 4 without a compare and carry their way
  stage_t: record
    valid: boolean;
    waiter: boolean;
    line: line_t;
    beats: beats_t;
    way: way_t;
    tags: array [way_t] of tag_t;
  end;

  read_t: record
    valid: boolean;
    line: line_t;
    beats: beats_t;
    way: way_t;
  end;

  waiter_t: record
    valid: boolean;
    ready: boolean;
    entry: entry_t;
    line: line_t;
    beats: beats_t;
    way: way_t;
  end;

  mshr_t: record
    valid: boolean;
    filling: boolean;
    line: line_t;
    waiters: count_t;
  end;

  fill_t: record
    valid: boolean;
    phase: phase_t;
    entry: entry_t;
    line: line_t;
    way: way_t;
  end;

  slice_t: record
    queue: array [0..QUEUE_DEPTH-1] of lookup_t;
    replay: array [0..REPLAY_DEPTH-1] of lookup_t;
    c3: stage_t;
    c4: stage_t;
    c5: read_t;
    c6: read_t;
    c7: read_t;
    waiters: array [0..WAITERS-1] of waiter_t;
    mshr: array [entry_t] of mshr_t;
    fill: fill_t;
    tag: array [way_t] of tag_t;
    valid: array [way_t] of boolean;
    reserved: array [way_t] of boolean;
    counter: array [way_t] of count_t;
    bank: array [way_t] of tag_t;
    rr: way_t;
    stall: 0..STALL_MAX;
    fill_wait: 0..FILL_WAIT_MAX;
    occupancy: 0..LIVE_MAX;
  end;

var
  s: slice_t;

-- idle records

procedure clear_lookup(var x: lookup_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beats;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.waiter;
  undefine x.line;
  undefine x.beats;
  undefine x.way;
  undefine x.tags;
end;

procedure clear_read(var x: read_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beats;
  undefine x.way;
end;

procedure clear_waiter(var x: waiter_t);
begin
  x.valid := false;
  undefine x.ready;
  undefine x.entry;
  undefine x.line;
  undefine x.beats;
  undefine x.way;
end;

procedure clear_mshr(var x: mshr_t);
begin
  x.valid := false;
  undefine x.filling;
  undefine x.line;
  undefine x.waiters;
end;

procedure clear_fill(var x: fill_t);
begin
  x.valid := false;
  undefine x.phase;
  undefine x.entry;
  undefine x.line;
  undefine x.way;
end;

-- counts

function queue_count(var x: slice_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if x.queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

function replay_count(var x: slice_t): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := 0;
  for i := 0 to REPLAY_DEPTH-1 do
    if x.replay[i].valid then n := n + 1; end;
  end;
  return n;
end;

function waiter_count(var x: slice_t): 0..WAITERS;
var n: 0..WAITERS;
begin
  n := 0;
  for i := 0 to WAITERS-1 do
    if x.waiters[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- lookups in cycles 3 and 4 that may still go to the replay queue
function compares_in_flight(var x: slice_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if x.c3.valid & !x.c3.waiter then n := n + 1; end;
  if x.c4.valid & !x.c4.waiter then n := n + 1; end;
  return n;
end;

function live(var x: slice_t): 0..20;
var n: 0..20;
begin
  n := queue_count(x) + replay_count(x) + waiter_count(x);
  if x.c3.valid then n := n + 1; end;
  if x.c4.valid then n := n + 1; end;
  if x.c5.valid then n := n + 1; end;
  if x.c6.valid then n := n + 1; end;
  if x.c7.valid then n := n + 1; end;
  return n;
end;

-- reads that hold way w: counted hits and waiter replays up to the
-- decrement, and waiters made ready by a valid set
function holders(var x: slice_t; w: way_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if x.c3.valid & x.c3.waiter & x.c3.way = w then n := n + 1; end;
  if x.c4.valid & x.c4.waiter & x.c4.way = w then n := n + 1; end;
  if x.c5.valid & x.c5.way = w then n := n + 1; end;
  if x.c6.valid & x.c6.way = w then n := n + 1; end;
  if x.c7.valid & x.c7.way = w then n := n + 1; end;
  for i := 0 to WAITERS-1 do
    if x.waiters[i].valid & x.waiters[i].ready & x.waiters[i].way = w then n := n + 1; end;
  end;
  return n;
end;

function entry_waiters(var x: slice_t; e: entry_t): 0..WAITERS;
var n: 0..WAITERS;
begin
  n := 0;
  for i := 0 to WAITERS-1 do
    if x.waiters[i].valid & !x.waiters[i].ready then
      if x.waiters[i].entry = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function fill_possible(var x: slice_t): boolean;
begin
  return !x.fill.valid & exists e: entry_t do x.mshr[e].valid & !x.mshr[e].filling end;
end;

function idle(var x: slice_t): boolean;
begin
  return x.occupancy = 0 & !x.fill.valid & forall e: entry_t do !x.mshr[e].valid end;
end;

-- waiter store, kept in arrival order

procedure remove_waiter(var x: slice_t; k: 0..WAITERS-1);
begin
  for i := k to WAITERS-1 do
    if i < WAITERS-1 then x.waiters[i] := x.waiters[i+1]; end;
  end;
  clear_waiter(x.waiters[WAITERS-1]);
end;

procedure add_waiter(var x: slice_t; e: entry_t; l: line_t; b: beats_t);
var k: 0..WAITERS;
begin
  k := waiter_count(x);
  assert k < WAITERS "waiter store overflow";
  x.waiters[k].valid := true;
  x.waiters[k].ready := false;
  x.waiters[k].entry := e;
  x.waiters[k].line := l;
  x.waiters[k].beats := b;
  undefine x.waiters[k].way;
end;

startstate
begin
  for i := 0 to QUEUE_DEPTH-1 do clear_lookup(s.queue[i]); end;
  for i := 0 to REPLAY_DEPTH-1 do clear_lookup(s.replay[i]); end;
  clear_stage(s.c3);
  clear_stage(s.c4);
  clear_read(s.c5);
  clear_read(s.c6);
  clear_read(s.c7);
  for i := 0 to WAITERS-1 do clear_waiter(s.waiters[i]); end;
  for e: entry_t do clear_mshr(s.mshr[e]); end;
  clear_fill(s.fill);
  for w: way_t do
    s.tag[w] := LINES;
    s.valid[w] := false;
    s.reserved[w] := false;
    s.counter[w] := 0;
    s.bank[w] := LINES;
  end;
  s.rr := 0;
  s.stall := 0;
  s.fill_wait := 0;
  s.occupancy := 0;
end;

-- arrive: 0 none, else a lookup of line (arrive-1)/2 with (arrive-1)%2+1 beats
-- fill: 0 none, else the fill of entry fill-1 enters the fill register
ruleset arrive: 0..2*LINES do
ruleset fill: 0..ENTRIES do
rule "cycle"
  (arrive = 0 | (!s.queue[QUEUE_DEPTH-1].valid & s.occupancy < LIVE_MAX)) &
  (fill = 0 | (!s.fill.valid & s.mshr[fill-1].valid & !s.mshr[fill-1].filling))
==>
var
  o: slice_t;
  inc: array [way_t] of 0..1;
  dec: array [way_t] of 0..2;
  fill_ready: boolean;
  fill_write: boolean;
  valid_set: boolean;
  victim: way_t;
  found: boolean;
  hit: boolean;
  hit_way: way_t;
  match: boolean;
  match_entry: entry_t;
  to_replay: boolean;
  replay_op: lookup_t;
  issued: boolean;
  k: 0..WAITERS;
  n: 0..8;
  room: 0..REPLAY_DEPTH+1;
  next_count: -2..8;
  w: way_t;
  e: entry_t;
  progress: boolean;
  eager: boolean;
begin
  o := s;
  progress := false;
  for v: way_t do inc[v] := 0; dec[v] := 0; end;
  fill_ready := false;
  fill_write := false;
  valid_set := false;
  to_replay := false;
  issued := false;

  -- fill register
  if o.fill.valid then
    if o.fill.phase != WAITING then progress := true; end;
    switch o.fill.phase
    case ARRIVED:
      -- victim: an invalid way first, then round-robin, never a reserved way
      found := false;
      for v: way_t do
        if !found & !o.valid[v] & !o.reserved[v] then
          victim := v;
          found := true;
        end;
      end;
      if !found then
        for i := 0 to WAYS-1 do
          if !found & !o.reserved[(o.rr + i) % WAYS] then
            victim := (o.rr + i) % WAYS;
            found := true;
          end;
        end;
        assert found "no victim";
        s.rr := (victim + 1) % WAYS;
      end;
      s.valid[victim] := false;
      s.reserved[victim] := true;
      s.fill.way := victim;
      s.fill.phase := WAITING;
    case WAITING:
      w := o.fill.way;
      if o.counter[w] = 0 then
        fill_ready := true;
        if !o.c5.valid & !o.c6.valid then
          assert holders(o, w) = 0 "line overwritten while a read holds it";
          fill_write := true;
          progress := true;
          s.bank[w] := o.fill.line;
          s.fill.phase := WRITTEN;
        end;
      end;
    case WRITTEN:
      s.tag[o.fill.way] := o.fill.line;
      s.fill.phase := TAGGED;
    case TAGGED:
      valid_set := true;
    end;
  end;

  -- a ready fill waits only for reads already past cycle 3
  if fill_ready & !fill_write then
    assert o.fill_wait < FILL_WAIT_MAX "ready fill kept off the banks";
    s.fill_wait := o.fill_wait + 1;
  else
    s.fill_wait := 0;
  end;

  -- last beat of a two-beat read captured in the return register
  if o.c7.valid then
    progress := true;
    dec[o.c7.way] := dec[o.c7.way] + 1;
  end;
  clear_read(s.c7);

  -- second bank read of a two-beat read
  assert !(o.c5.valid & o.c6.valid) "two reads on the banks in one cycle";
  clear_read(s.c6);
  if o.c6.valid then
    progress := true;
    assert o.bank[o.c6.way] = o.c6.line "wrong line returned";
    s.c7 := o.c6;
  end;

  -- bank read
  clear_read(s.c5);
  if o.c5.valid then
    progress := true;
    assert o.bank[o.c5.way] = o.c5.line "wrong line returned";
    if o.c5.beats = 1 then
      dec[o.c5.way] := dec[o.c5.way] + 1;
    else
      s.c6 := o.c5;
    end;
  end;

  -- issue into cycle 3: ready waiters first, then the replay queue head,
  -- then the lookup queue head
  clear_stage(s.c3);
  if !(fill_ready & !fill_write) & !(o.c3.valid & o.c3.beats = 2) then
    k := WAITERS;
    for i := 0 to WAITERS-1 do
      if k = WAITERS & o.waiters[i].valid & o.waiters[i].ready then k := i; end;
    end;
    if k < WAITERS then
      s.c3.valid := true;
      s.c3.waiter := true;
      s.c3.line := o.waiters[k].line;
      s.c3.beats := o.waiters[k].beats;
      s.c3.way := o.waiters[k].way;
      remove_waiter(s, k);
      issued := true;
      progress := true;
    end;

    -- a replayed lookup gives up its own entry as it issues
    if !issued & o.replay[0].valid then
      s.c3.valid := true;
      s.c3.waiter := false;
      s.c3.line := o.replay[0].line;
      s.c3.beats := o.replay[0].beats;
      for i := 0 to REPLAY_DEPTH-1 do
        if i < REPLAY_DEPTH-1 then s.replay[i] := s.replay[i+1]; end;
      end;
      clear_lookup(s.replay[REPLAY_DEPTH-1]);
      issued := true;
    end;

    room := REPLAY_DEPTH - replay_count(o);
    if !issued & o.queue[0].valid then
      if room >= 1 + compares_in_flight(o) then
        s.c3.valid := true;
        s.c3.waiter := false;
        s.c3.line := o.queue[0].line;
        s.c3.beats := o.queue[0].beats;
        for i := 0 to QUEUE_DEPTH-1 do
          if i < QUEUE_DEPTH-1 then s.queue[i] := s.queue[i+1]; end;
        end;
        clear_lookup(s.queue[QUEUE_DEPTH-1]);
        issued := true;
        progress := true;
      end;
    end;
  end;
  if s.c3.valid & !s.c3.waiter then undefine s.c3.way; end;

  -- compare
  clear_stage(s.c4);
  if o.c4.valid then
    if o.c4.waiter then
      s.c5.valid := true;
      s.c5.line := o.c4.line;
      s.c5.beats := o.c4.beats;
      s.c5.way := o.c4.way;
    else
      hit := false;
      for v: way_t do
        if o.c4.tags[v] = o.c4.line & o.valid[v] & !o.reserved[v] then
          assert !hit "line valid in two ways";
          hit := true;
          hit_way := v;
        end;
      end;
      if hit then
        if o.counter[hit_way] = COUNT_MAX then
          to_replay := true;
        else
          inc[hit_way] := 1;
          s.c5.valid := true;
          s.c5.line := o.c4.line;
          s.c5.beats := o.c4.beats;
          s.c5.way := hit_way;
        end;
      else
        match := false;
        for x: entry_t do
          if o.mshr[x].valid & o.mshr[x].line = o.c4.line then
            assert !match "line in two miss entries";
            match := true;
            match_entry := x;
          end;
        end;
        if match then
          if o.waiters[WAITERS-1].valid | o.mshr[match_entry].waiters = COUNT_MAX then
            to_replay := true;
          else
            add_waiter(s, match_entry, o.c4.line, o.c4.beats);
            progress := true;
            s.mshr[match_entry].waiters := s.mshr[match_entry].waiters + 1;
          end;
        else
          found := false;
          for x: entry_t do
            if !found & !o.mshr[x].valid then
              e := x;
              found := true;
            end;
          end;
          if found & !o.waiters[WAITERS-1].valid then
            s.mshr[e].valid := true;
            s.mshr[e].filling := false;
            s.mshr[e].line := o.c4.line;
            s.mshr[e].waiters := 1;
            add_waiter(s, e, o.c4.line, o.c4.beats);
            progress := true;
          else
            to_replay := true;
          end;
        end;
      end;
      if to_replay then
        replay_op.valid := true;
        replay_op.line := o.c4.line;
        replay_op.beats := o.c4.beats;
      end;
    end;
  end;

  -- tag read
  if o.c3.valid then
    s.c4 := o.c3;
    if !o.c3.waiter then
      s.c4.tags := o.tag;
    end;
  end;

  -- valid set: the counter is loaded with every waiter, including one that
  -- joined in this cycle, and the miss entry is freed
  if valid_set then
    e := o.fill.entry;
    w := o.fill.way;
    assert o.counter[w] = 0 & inc[w] = 0 & dec[w] = 0 "counter busy at valid set";
    s.valid[w] := true;
    s.reserved[w] := false;
    s.counter[w] := s.mshr[e].waiters;
    for i := 0 to WAITERS-1 do
      if s.waiters[i].valid & !s.waiters[i].ready then
        if s.waiters[i].entry = e then
          s.waiters[i].ready := true;
          s.waiters[i].way := w;
          undefine s.waiters[i].entry;
        end;
      end;
    end;
    clear_mshr(s.mshr[e]);
    clear_fill(s.fill);
  end;

  -- line counters
  for v: way_t do
    if !(valid_set & v = o.fill.way) then
      next_count := o.counter[v] + inc[v] - dec[v];
      assert next_count >= 0 "line counter underflow";
      assert next_count <= COUNT_MAX "line counter overflow";
      s.counter[v] := next_count;
    end;
  end;

  -- replay queue
  if to_replay then
    n := replay_count(s);
    assert n < REPLAY_DEPTH "replay queue overflow";
    s.replay[n] := replay_op;
  end;

  -- lookup from the top
  if arrive > 0 then
    n := queue_count(s);
    s.queue[n].valid := true;
    s.queue[n].line := (arrive - 1) / 2;
    s.queue[n].beats := (arrive - 1) % 2 + 1;
  end;

  -- bounded progress: count cycles in which the slice holds work, the top
  -- and L2 deliver whatever they can, and nothing moves forward
  eager := fill > 0 | !fill_possible(o);
  if !idle(o) & !progress & eager then
    assert o.stall + 1 < STALL_MAX "no progress";
    s.stall := o.stall + 1;
  else
    s.stall := 0;
  end;

  -- fill from the top
  if fill > 0 then
    s.fill.valid := true;
    s.fill.phase := ARRIVED;
    s.fill.entry := fill - 1;
    s.fill.line := o.mshr[fill-1].line;
    undefine s.fill.way;
    s.mshr[fill-1].filling := true;
  end;

  s.occupancy := live(s);
end;
end;
end;

invariant "line counter equals the reads that hold the line"
  forall w: way_t do s.counter[w] = holders(s, w) end;

invariant "replay queue covers every lookup in cycles 3 and 4"
  replay_count(s) + compares_in_flight(s) <= REPLAY_DEPTH;

invariant "line valid and pending at once"
  forall w: way_t do
    s.valid[w] ->
      forall e: entry_t do !(s.mshr[e].valid & s.mshr[e].line = s.tag[w]) end
  end;

invariant "waiter count matches the waiter store"
  forall e: entry_t do
    s.mshr[e].valid ->
      s.mshr[e].waiters = entry_waiters(s, e)
  end;
