-- one rule firing is one clock cycle, and the ruleset parameters are that
-- cycle's inputs. every register is computed from its value at the start of
-- the cycle, which the rule keeps in o.

const
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  WAITERS: 2;
  QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 2;
  READ_QUEUE_DEPTH: 1;
  COUNT_MAX: 2;
  RETURN_CREDITS: 2;
  LIVE_MAX: 4;
  STALL_MAX: 8;
  FILL_WAIT_MAX: 2;

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  tag_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  beats_t: 1..2;
  count_t: 0..COUNT_MAX;
  credit_t: 0..RETURN_CREDITS;
  phase_t: enum { ARRIVED, WAITING, WRITING, TAGGING, SETTING };
  bank_op_t: enum { IDLE, FIRST, SECOND, WRITE };

  lookup_t: record
    valid: boolean;
    line: line_t;
    beats: beats_t;
  end;

  -- the counters and miss-table match are read in cycle 3 and held here
  compare_t: record
    valid: boolean;
    line: line_t;
    beats: beats_t;
    tags: array [way_t] of tag_t;
    counts: array [way_t] of count_t;
    early_match: array [entry_t] of boolean;
    same_as_previous: boolean;
  end;

  read_t: record
    valid: boolean;
    line: line_t;
    beats: beats_t;
    way: way_t;
  end;

  bank_t: record
    op: bank_op_t;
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
    zero: boolean;
  end;

  slice_t: record
    queue: array [0..QUEUE_DEPTH-1] of lookup_t;
    replay: array [0..REPLAY_DEPTH-1] of lookup_t;
    retry: boolean;
    c4: compare_t;
    read_queue: array [0..READ_QUEUE_DEPTH-1] of read_t;
    bank: bank_t;
    loaded: read_t;
    waiters: array [0..WAITERS-1] of waiter_t;
    waiter_read: read_t;
    waiter_turn: boolean;
    mshr: array [entry_t] of mshr_t;
    allocated: record valid: boolean; entry: entry_t; end;
    release: record valid: boolean; entry: entry_t; end;
    fill: fill_t;
    tag: array [way_t] of tag_t;
    valid: array [way_t] of boolean;
    counter: array [way_t] of count_t;
    increment: record valid: boolean; way: way_t; end;
    data: array [way_t] of tag_t;
    rr: way_t;
    credits: credit_t;
    beats_out: credit_t;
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

procedure clear_compare(var x: compare_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beats;
  undefine x.tags;
  undefine x.counts;
  undefine x.early_match;
  undefine x.same_as_previous;
end;

procedure clear_read(var x: read_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.beats;
  undefine x.way;
end;

procedure clear_bank(var x: bank_t);
begin
  x.op := IDLE;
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
  undefine x.zero;
end;

-- counts; every queue and the waiter store are kept packed from index 0

function replay_count(var x: slice_t): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := 0;
  for i := 0 to REPLAY_DEPTH-1 do
    if x.replay[i].valid then n := n + 1; end;
  end;
  return n;
end;

function read_queue_count(var x: slice_t): 0..READ_QUEUE_DEPTH;
var n: 0..READ_QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to READ_QUEUE_DEPTH-1 do
    if x.read_queue[i].valid then n := n + 1; end;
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

function live(var x: slice_t): 0..20;
var n: 0..20;
begin
  n := replay_count(x) + read_queue_count(x) + waiter_count(x);
  for i := 0 to QUEUE_DEPTH-1 do
    if x.queue[i].valid then n := n + 1; end;
  end;
  if x.c4.valid then n := n + 1; end;
  if x.waiter_read.valid then n := n + 1; end;
  if x.bank.op = FIRST | x.bank.op = SECOND then n := n + 1; end;
  if x.loaded.valid then n := n + 1; end;
  return n;
end;

-- reads that hold way w, from the accepted hit or the valid set up to the
-- decrement
function holders(var x: slice_t; w: way_t): 0..20;
var n: 0..20;
begin
  n := 0;
  for i := 0 to READ_QUEUE_DEPTH-1 do
    if x.read_queue[i].valid & x.read_queue[i].way = w then n := n + 1; end;
  end;
  if x.waiter_read.valid & x.waiter_read.way = w then n := n + 1; end;
  if (x.bank.op = FIRST | x.bank.op = SECOND) & x.bank.way = w then n := n + 1; end;
  if x.loaded.valid & x.loaded.way = w then n := n + 1; end;
  for i := 0 to WAITERS-1 do
    if x.waiters[i].valid & x.waiters[i].ready then
      if x.waiters[i].way = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function held_increment(var x: slice_t; w: way_t): 0..1;
begin
  if x.increment.valid & x.increment.way = w then return 1; end;
  return 0;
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

function claimed_credits(var x: slice_t): 0..4;
begin
  if x.bank.op = FIRST then return x.bank.beats; end;
  if x.bank.op = SECOND then return 1; end;
  return 0;
end;

function fill_possible(var x: slice_t): boolean;
begin
  return !x.fill.valid & exists e: entry_t do x.mshr[e].valid & !x.mshr[e].filling end;
end;

function idle(var x: slice_t): boolean;
begin
  return x.occupancy = 0 & !x.fill.valid & forall e: entry_t do !x.mshr[e].valid end;
end;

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
  s.retry := false;
  clear_compare(s.c4);
  for i := 0 to READ_QUEUE_DEPTH-1 do clear_read(s.read_queue[i]); end;
  clear_bank(s.bank);
  clear_read(s.loaded);
  for i := 0 to WAITERS-1 do clear_waiter(s.waiters[i]); end;
  clear_read(s.waiter_read);
  s.waiter_turn := false;
  for e: entry_t do clear_mshr(s.mshr[e]); end;
  s.allocated.valid := false;
  undefine s.allocated.entry;
  s.release.valid := false;
  undefine s.release.entry;
  clear_fill(s.fill);
  for w: way_t do
    s.tag[w] := LINES;
    s.valid[w] := false;
    s.counter[w] := 0;
    s.data[w] := LINES;
  end;
  s.increment.valid := false;
  undefine s.increment.way;
  s.rr := 0;
  s.credits := RETURN_CREDITS;
  s.beats_out := 0;
  s.stall := 0;
  s.fill_wait := 0;
  s.occupancy := 0;
end;

-- arrive: 0 none, else a lookup of line (arrive-1)/2 with (arrive-1)%2+1 beats
-- fill: 0 none, else the fill of entry fill-1 enters the fill register
-- credit: the top frees one return buffer entry
ruleset arrive: 0..2*LINES do
ruleset fill: 0..ENTRIES do
ruleset credit: boolean do
rule "cycle"
  (arrive = 0 | (!s.queue[QUEUE_DEPTH-1].valid & s.occupancy < LIVE_MAX)) &
  (fill = 0 | (!s.fill.valid & s.mshr[fill-1].valid & !s.mshr[fill-1].filling)) &
  (!credit | s.beats_out > 0)
==>
var
  o: slice_t;
  increment: array [way_t] of 0..1;
  decrement: array [way_t] of 0..1;
  retry_event: boolean;
  progress: boolean;
  fill_ready: boolean;
  valid_set: boolean;
  load_value: count_t;
  victim: way_t;
  found: boolean;
  hit: boolean;
  hit_way: way_t;
  set_full: boolean;
  accepted: boolean;
  joined_at_fill: boolean;
  match: boolean;
  table_match: boolean;
  match_entry: entry_t;
  to_replay: boolean;
  new_allowed: boolean;
  replay_allowed: boolean;
  replay_pop: boolean;
  head: lookup_t;
  k: 0..WAITERS;
  n: 0..8;
  in_compare: 0..1;
  queue_present: boolean;
  choose_waiter: boolean;
  read: read_t;
  granted: boolean;
  next_count: -2..8;
  w: way_t;
  e: entry_t;
begin
  o := s;
  for v: way_t do
    increment[v] := held_increment(o, v);
    decrement[v] := 0;
  end;
  retry_event := false;
  progress := false;
  fill_ready := false;
  valid_set := false;
  to_replay := false;
  accepted := false;
  joined_at_fill := false;
  s.increment.valid := false;
  undefine s.increment.way;
  s.allocated.valid := false;
  undefine s.allocated.entry;

  -- return credit
  if credit then
    s.credits := s.credits + 1;
    s.beats_out := s.beats_out - 1;
  end;

  -- last beat loaded into the return register
  clear_read(s.loaded);
  if o.loaded.valid then
    decrement[o.loaded.way] := 1;
    retry_event := true;
    progress := true;
  end;

  -- bank access granted in the cycle before
  clear_bank(s.bank);
  switch o.bank.op
  case WRITE:
    assert holders(o, o.bank.way) = 0 "line overwritten while a read holds it";
    s.data[o.bank.way] := o.fill.line;
    progress := true;
  case FIRST, SECOND:
    assert o.data[o.bank.way] = o.bank.line "wrong line returned";
    s.beats_out := s.beats_out + 1;
    progress := true;
    -- a two-beat read keeps its line's counter until the second beat
    if !(o.bank.op = FIRST & o.bank.beats = 2) then
      s.loaded.valid := true;
      s.loaded.line := o.bank.line;
      s.loaded.beats := o.bank.beats;
      s.loaded.way := o.bank.way;
    end;
  else
  end;

  -- fill register
  if o.fill.valid then
    if o.fill.phase != WAITING then progress := true; end;
    switch o.fill.phase
    case ARRIVED:
      -- victim: the lowest invalid way, else the round-robin way, whose valid
      -- bit is cleared
      found := false;
      for v: way_t do
        if !found & !o.valid[v] then
          victim := v;
          found := true;
        end;
      end;
      if !found then
        victim := o.rr;
        s.rr := (o.rr + 1) % WAYS;
        s.valid[victim] := false;
      end;
      s.fill.way := victim;
      s.fill.phase := WAITING;
    case WAITING:
      fill_ready := o.fill.zero;
    case WRITING:
      s.fill.phase := TAGGING;
    case TAGGING:
      s.tag[o.fill.way] := o.fill.line;
      s.fill.phase := SETTING;
    case SETTING:
      valid_set := true;
      load_value := o.mshr[o.fill.entry].waiters;
    end;
  end;

  -- miss entry released the cycle after its valid set
  if o.release.valid then
    clear_mshr(s.mshr[o.release.entry]);
    s.release.valid := false;
    undefine s.release.entry;
    retry_event := true;
  end;

  -- compare, cycle 4
  if o.c4.valid then
    hit := false;
    for v: way_t do
      if o.c4.tags[v] = o.c4.line & o.valid[v] then
        assert !hit "line valid in two ways";
        hit := true;
        hit_way := v;
      end;
    end;
    if hit then
      set_full := o.c4.counts[hit_way] = COUNT_MAX |
                  (o.c4.counts[hit_way] = COUNT_MAX-1 & increment[hit_way] = 1);
      if set_full | o.read_queue[READ_QUEUE_DEPTH-1].valid then
        to_replay := true;
      else
        s.increment.valid := true;
        s.increment.way := hit_way;
        accepted := true;
        progress := true;
      end;
    else
      match := false;
      table_match := false;
      for x: entry_t do
        if o.mshr[x].valid & o.mshr[x].line = o.c4.line then
          table_match := true;
        end;
        if o.mshr[x].valid &
           (o.c4.early_match[x] |
            (o.c4.same_as_previous & o.allocated.valid & o.allocated.entry = x)) then
          assert !match "line in two miss entries";
          assert o.mshr[x].line = o.c4.line "lookup matched another line's entry";
          match := true;
          match_entry := x;
        end;
      end;
      assert match = table_match "miss table match out of date";
      if match then
        if o.waiters[WAITERS-1].valid | o.mshr[match_entry].waiters = COUNT_MAX then
          to_replay := true;
        else
          add_waiter(s, match_entry, o.c4.line, o.c4.beats);
          s.mshr[match_entry].waiters := o.mshr[match_entry].waiters + 1;
          progress := true;
          -- a join in the valid-set cycle is ready at once and is counted
          -- through the held increment, not the loaded value
          if valid_set & match_entry = o.fill.entry then
            joined_at_fill := true;
            k := waiter_count(o);
            s.waiters[k].ready := true;
            s.waiters[k].way := o.fill.way;
            undefine s.waiters[k].entry;
            s.increment.valid := true;
            s.increment.way := o.fill.way;
          end;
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
          s.allocated.valid := true;
          s.allocated.entry := e;
          progress := true;
        else
          to_replay := true;
        end;
      end;
    end;
  end;

  -- bank arbitration for the next cycle: the second beat, then a fill whose
  -- registered zero test is true, then the waiter read register and the read
  -- queue in turn, each read only with a return credit for every beat
  granted := false;
  choose_waiter := false;
  if o.bank.op = FIRST & o.bank.beats = 2 then
    s.bank.op := SECOND;
    s.bank.line := o.bank.line;
    s.bank.beats := 2;
    s.bank.way := o.bank.way;
  elsif fill_ready then
    s.bank.op := WRITE;
    s.bank.way := o.fill.way;
    undefine s.bank.line;
    undefine s.bank.beats;
    s.fill.phase := WRITING;
    undefine s.fill.zero;
  else
    queue_present := o.read_queue[0].valid | o.c4.valid;
    choose_waiter := o.waiter_read.valid & (o.waiter_turn | !queue_present);
    clear_read(read);
    if choose_waiter then
      read := o.waiter_read;
    elsif o.read_queue[0].valid then
      read := o.read_queue[0];
    elsif accepted then
      read.valid := true;
      read.line := o.c4.line;
      read.beats := o.c4.beats;
      read.way := hit_way;
    end;
    if read.valid & o.credits >= read.beats then
      granted := true;
      s.bank.op := FIRST;
      s.bank.line := read.line;
      s.bank.beats := read.beats;
      s.bank.way := read.way;
      s.credits := s.credits - read.beats;
      progress := true;
      if choose_waiter then
        clear_read(s.waiter_read);
      elsif o.read_queue[0].valid then
        for i := 0 to READ_QUEUE_DEPTH-1 do
          if i < READ_QUEUE_DEPTH-1 then s.read_queue[i] := s.read_queue[i+1]; end;
        end;
        clear_read(s.read_queue[READ_QUEUE_DEPTH-1]);
        retry_event := true;
      end;
    end;
  end;

  -- a waiter passed over for any reason goes first next time
  if granted & choose_waiter then
    s.waiter_turn := false;
  elsif o.waiter_read.valid then
    s.waiter_turn := true;
  end;

  -- a hit not granted at once waits in the read queue
  if accepted & !(granted & !choose_waiter & !o.read_queue[0].valid) then
    n := read_queue_count(s);
    assert n < READ_QUEUE_DEPTH "read queue overflow";
    s.read_queue[n].valid := true;
    s.read_queue[n].line := o.c4.line;
    s.read_queue[n].beats := o.c4.beats;
    s.read_queue[n].way := hit_way;
  end;

  -- waiter read register, loaded when empty or granted
  if !o.waiter_read.valid | (granted & choose_waiter) then
    k := WAITERS;
    for i := 0 to WAITERS-1 do
      if k = WAITERS & o.waiters[i].valid & o.waiters[i].ready then k := i; end;
    end;
    if k < WAITERS then
      s.waiter_read.valid := true;
      s.waiter_read.line := o.waiters[k].line;
      s.waiter_read.beats := o.waiters[k].beats;
      s.waiter_read.way := o.waiters[k].way;
      remove_waiter(s, k);
      retry_event := true;
      progress := true;
    end;
  end;

  -- valid set: the counter is loaded with the entry's waiter count at the
  -- start of the cycle, and the waiters that joined before are given the way
  if valid_set then
    e := o.fill.entry;
    w := o.fill.way;
    assert o.counter[w] = 0 & increment[w] = 0 & decrement[w] = 0 "counter busy at valid set";
    s.valid[w] := true;
    for i := 0 to WAITERS-1 do
      if s.waiters[i].valid & !s.waiters[i].ready then
        if s.waiters[i].entry = e then
          s.waiters[i].ready := true;
          s.waiters[i].way := w;
          undefine s.waiters[i].entry;
        end;
      end;
    end;
    s.release.valid := true;
    s.release.entry := e;
    clear_fill(s.fill);
  end;

  -- line counters
  for v: way_t do
    if valid_set & v = o.fill.way then
      s.counter[v] := load_value;
    else
      next_count := o.counter[v] + increment[v] - decrement[v];
      assert next_count >= 0 "line counter underflow";
      assert next_count <= COUNT_MAX "line counter overflow";
      s.counter[v] := next_count;
    end;
  end;

  -- zero test of the victim, registered for the next cycle; it counts a hit
  -- compared in this cycle
  if s.fill.valid & s.fill.phase = WAITING then
    w := s.fill.way;
    s.fill.zero := o.counter[w] + increment[w] - decrement[w] = 0 & !(accepted & hit_way = w);
  end;

  -- issue into cycle 3: the replay queue keeps an entry free for every
  -- lookup in cycles 3 and 4, and a replayed lookup's own entry counts as free
  in_compare := 0;
  if o.c4.valid then in_compare := 1; end;
  new_allowed := o.queue[0].valid & replay_count(o) + in_compare < REPLAY_DEPTH;
  replay_allowed := o.replay[0].valid & replay_count(o) + in_compare <= REPLAY_DEPTH;
  replay_pop := replay_allowed & (o.retry | !new_allowed);
  clear_compare(s.c4);
  if replay_pop | new_allowed then
    if replay_pop then
      head := o.replay[0];
      for i := 0 to REPLAY_DEPTH-1 do
        if i < REPLAY_DEPTH-1 then s.replay[i] := s.replay[i+1]; end;
      end;
      clear_lookup(s.replay[REPLAY_DEPTH-1]);
    else
      head := o.queue[0];
      for i := 0 to QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then s.queue[i] := s.queue[i+1]; end;
      end;
      clear_lookup(s.queue[QUEUE_DEPTH-1]);
      progress := true;
    end;
    s.c4.valid := true;
    s.c4.line := head.line;
    s.c4.beats := head.beats;
    s.c4.tags := o.tag;
    -- counters and match read for cycle 4
    for v: way_t do
      if valid_set & v = o.fill.way then
        s.c4.counts[v] := load_value;
      else
        s.c4.counts[v] := o.counter[v] + increment[v] - decrement[v];
      end;
    end;
    for x: entry_t do
      s.c4.early_match[x] := o.mshr[x].valid & o.mshr[x].line = head.line;
    end;
    s.c4.same_as_previous := o.c4.valid & o.c4.line = head.line;
  end;

  -- replay queue and retry flag
  if to_replay then
    n := replay_count(s);
    assert n < REPLAY_DEPTH "replay queue overflow";
    s.replay[n].valid := true;
    s.replay[n].line := o.c4.line;
    s.replay[n].beats := o.c4.beats;
  end;
  s.retry := retry_event | (o.retry & !replay_pop);

  -- lookup from the top
  if arrive > 0 then
    n := 0;
    while n < QUEUE_DEPTH & s.queue[n].valid do n := n + 1; end;
    s.queue[n].valid := true;
    s.queue[n].line := (arrive - 1) / 2;
    s.queue[n].beats := (arrive - 1) % 2 + 1;
  end;

  -- a ready fill gets the banks at once unless a second beat holds them
  if fill_ready & s.fill.valid & s.fill.phase = WAITING then
    assert o.fill_wait + 1 < FILL_WAIT_MAX "ready fill kept off the banks";
    s.fill_wait := o.fill_wait + 1;
  else
    s.fill_wait := 0;
  end;

  -- bounded progress: count cycles in which the slice holds work, the top
  -- and L2 deliver whatever they can, and nothing moves forward
  if !idle(o) & !progress & (fill > 0 | !fill_possible(o)) & (credit | o.beats_out = 0) then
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
    undefine s.fill.zero;
    s.mshr[fill-1].filling := true;
  end;

  s.occupancy := live(s);
end;
end;
end;
end;

invariant "line counter and held increment equal the reads that hold the line"
  forall w: way_t do s.counter[w] + held_increment(s, w) = holders(s, w) end;

invariant "counters read in cycle 3 equal the counters in cycle 4"
  s.c4.valid -> forall w: way_t do s.c4.counts[w] = s.counter[w] end;

invariant "victim invalid from its choice to its valid set"
  (s.fill.valid & s.fill.phase != ARRIVED) -> !s.valid[s.fill.way];

invariant "return credits conserved"
  s.credits + claimed_credits(s) + s.beats_out = RETURN_CREDITS;

invariant "replay queue covers every lookup in cycle 4"
  replay_count(s) + (s.c4.valid ? 1 : 0) <= REPLAY_DEPTH;

invariant "line valid and pending at once"
  forall w: way_t do
    s.valid[w] ->
      forall e: entry_t do
        !(s.mshr[e].valid & s.mshr[e].line = s.tag[w] & !(s.release.valid & s.release.entry = e))
      end
  end;

invariant "waiter count matches the waiter store"
  forall e: entry_t do
    (s.mshr[e].valid & !(s.release.valid & s.release.entry = e)) ->
      s.mshr[e].waiters = entry_waiters(s, e)
  end;
