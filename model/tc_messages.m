-- messages between the slices, the top and L2, with every credit. each rule
-- is one message passed from one unit's buffer to the next, in any
-- interleaving, and a credit returns with the event that frees it. a slice
-- holds one set of one way, so its two lines replace each other.

const
  SLICES: 2;
  LINES: 2;
  ENTRIES: 2;
  WAITERS: 2;
  COUNT_MAX: 2;
  SLOTS: 3;
  LOOKUP_CREDITS: 2;
  RETURN_CREDITS: 2;
  MISS_CREDITS: 2;
  FILL_CREDITS: 1;
  L2_REQUEST_CREDITS: 2;
  L2_FILL_CREDITS: 4;
  DRAIN_STEPS: 60;

type
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  -- data and tags: a line, or NONE
  data_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  -- fill ids: an entry, or UNKNOWN for an id that names no entry
  id_t: 0..ENTRIES;
  count_t: 0..COUNT_MAX;
  entry_state_t: enum { UNSENT, REQUESTED, FILLING };

  request_t: record
    valid: boolean;
    slice: slice_t;
    entry: entry_t;
    line: line_t;
  end;

  fill_t: record
    valid: boolean;
    slice: slice_t;
    id: id_t;
    data: data_t;
  end;

  return_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  mshr_t: record
    valid: boolean;
    state: entry_state_t;
    line: line_t;
    waiters: count_t;
  end;

  slice_state_t: record
    queue: array [0..LOOKUP_CREDITS-1] of record valid: boolean; line: line_t; end;
    replay: record valid: boolean; line: line_t; end;
    mshr: array [entry_t] of mshr_t;
    fill: record valid: boolean; entry: entry_t; data: data_t; end;
    tag: data_t;
    valid: boolean;
    reserved: boolean;
    counter: count_t;
    bank: data_t;
    reads: array [line_t] of 0..SLOTS;
    return_credits: 0..RETURN_CREDITS;
    miss_credits: 0..MISS_CREDITS;
    fill_error: boolean;
  end;

  -- the top's state for one slice
  link_t: record
    lookup_credits: 0..LOOKUP_CREDITS;
    return_buffer: array [0..RETURN_CREDITS-1] of return_t;
    miss_buffer: array [0..MISS_CREDITS-1] of request_t;
    fill_credits: 0..FILL_CREDITS;
  end;

  system_t: record
    slice: array [slice_t] of slice_state_t;
    link: array [slice_t] of link_t;
    slots: 0..SLOTS;
    arbiter: slice_t;
    request_credits: 0..L2_REQUEST_CREDITS;
    fill_buffer: array [0..L2_FILL_CREDITS-1] of fill_t;
    -- L2
    l2_queue: array [0..L2_REQUEST_CREDITS-1] of request_t;
    l2_taken: array [slice_t] of array [entry_t] of record valid: boolean; line: line_t; end;
    l2_fill_credits: 0..L2_FILL_CREDITS;
    faults_left: 0..1;
  end;

var
  m: system_t;

-- clearing

procedure clear_request(var x: request_t);
begin
  x.valid := false;
  undefine x.slice;
  undefine x.entry;
  undefine x.line;
end;

procedure clear_fill(var x: fill_t);
begin
  x.valid := false;
  undefine x.slice;
  undefine x.id;
  undefine x.data;
end;

procedure clear_return(var x: return_t);
begin
  x.valid := false;
  undefine x.line;
  undefine x.data;
end;

procedure clear_mshr(var x: mshr_t);
begin
  x.valid := false;
  undefine x.state;
  undefine x.line;
  undefine x.waiters;
end;

procedure reset_block(var x: system_t);
begin
  for i: slice_t do
    for k := 0 to LOOKUP_CREDITS-1 do
      x.slice[i].queue[k].valid := false;
      undefine x.slice[i].queue[k].line;
    end;
    x.slice[i].replay.valid := false;
    undefine x.slice[i].replay.line;
    for e: entry_t do clear_mshr(x.slice[i].mshr[e]); end;
    x.slice[i].fill.valid := false;
    undefine x.slice[i].fill.entry;
    undefine x.slice[i].fill.data;
    x.slice[i].tag := LINES;
    x.slice[i].valid := false;
    x.slice[i].reserved := false;
    x.slice[i].counter := 0;
    x.slice[i].bank := LINES;
    for l: line_t do x.slice[i].reads[l] := 0; end;
    x.slice[i].return_credits := RETURN_CREDITS;
    x.slice[i].miss_credits := MISS_CREDITS;
    x.slice[i].fill_error := false;

    x.link[i].lookup_credits := LOOKUP_CREDITS;
    for k := 0 to RETURN_CREDITS-1 do clear_return(x.link[i].return_buffer[k]); end;
    for k := 0 to MISS_CREDITS-1 do clear_request(x.link[i].miss_buffer[k]); end;
    x.link[i].fill_credits := FILL_CREDITS;
  end;
  x.slots := 0;
  x.arbiter := 0;
  x.request_credits := L2_REQUEST_CREDITS;
  for k := 0 to L2_FILL_CREDITS-1 do clear_fill(x.fill_buffer[k]); end;
  for k := 0 to L2_REQUEST_CREDITS-1 do clear_request(x.l2_queue[k]); end;

  -- L2's client port shares the core reset: every accepted request is
  -- dropped and its fill credits restart
  for i: slice_t do
    for e: entry_t do
      x.l2_taken[i][e].valid := false;
      undefine x.l2_taken[i][e].line;
    end;
  end;
  x.l2_fill_credits := L2_FILL_CREDITS;
  x.faults_left := 1;
end;

-- queues are kept packed at index 0

function waiter_total(var x: slice_state_t): 0..ENTRIES*COUNT_MAX;
var n: 0..ENTRIES*COUNT_MAX;
begin
  n := 0;
  for e: entry_t do
    if x.mshr[e].valid then n := n + x.mshr[e].waiters; end;
  end;
  return n;
end;

function read_total(var x: slice_state_t): 0..LINES*SLOTS;
var n: 0..LINES*SLOTS;
begin
  n := 0;
  for l: line_t do n := n + x.reads[l]; end;
  return n;
end;

function slice_lookups(var x: system_t; i: slice_t): 0..SLOTS*4;
var n: 0..SLOTS*4;
begin
  n := read_total(x.slice[i]) + waiter_total(x.slice[i]);
  for k := 0 to LOOKUP_CREDITS-1 do
    if x.slice[i].queue[k].valid then n := n + 1; end;
  end;
  if x.slice[i].replay.valid then n := n + 1; end;
  for k := 0 to RETURN_CREDITS-1 do
    if x.link[i].return_buffer[k].valid then n := n + 1; end;
  end;
  return n;
end;

-- actions: can_* is the guard, do_* the effect; the drain check below
-- reuses them

-- top: the distributor takes a slot and sends a lookup of line l to
-- slice i, holding a lookup credit
function can_distribute(var x: system_t; i: slice_t): boolean;
begin
  return x.slots < SLOTS & x.link[i].lookup_credits > 0;
end;

procedure do_distribute(var x: system_t; i: slice_t; l: line_t);
var k: 0..LOOKUP_CREDITS;
begin
  x.link[i].lookup_credits := x.link[i].lookup_credits - 1;
  x.slots := x.slots + 1;
  k := 0;
  while k < LOOKUP_CREDITS & x.slice[i].queue[k].valid do k := k + 1; end;
  if k = LOOKUP_CREDITS then error "lookup while the lookup queue is full"; end;
  x.slice[i].queue[k].valid := true;
  x.slice[i].queue[k].line := l;
end;

-- slice: how a lookup of line l would be handled now
function hits(var x: slice_state_t; l: line_t): boolean;
begin
  return x.valid & !x.reserved & x.tag = l;
end;

function match_entry(var x: slice_state_t; l: line_t): id_t;
var r: id_t;
begin
  r := ENTRIES;
  for e: entry_t do
    if x.mshr[e].valid then
      if x.mshr[e].line = l then
        assert r = ENTRIES "line in two miss entries";
        r := e;
      end;
    end;
  end;
  return r;
end;

function free_entry(var x: slice_state_t): id_t;
var r: id_t;
begin
  r := ENTRIES;
  for e: entry_t do
    if r = ENTRIES & !x.mshr[e].valid then r := e; end;
  end;
  return r;
end;

function goes_to_replay(var x: slice_state_t; l: line_t): boolean;
var e: id_t;
begin
  if hits(x, l) then
    return x.counter = COUNT_MAX;
  end;
  e := match_entry(x, l);
  if e < ENTRIES then
    return waiter_total(x) = WAITERS | x.mshr[e].waiters = COUNT_MAX;
  end;
  return free_entry(x) = ENTRIES | waiter_total(x) = WAITERS;
end;

procedure lookup(var x: slice_state_t; l: line_t);
var e: id_t;
begin
  if goes_to_replay(x, l) then
    if x.replay.valid then error "replay queue overflow"; end;
    x.replay.valid := true;
    x.replay.line := l;
  elsif hits(x, l) then
    x.counter := x.counter + 1;
    x.reads[l] := x.reads[l] + 1;
  else
    e := match_entry(x, l);
    if e < ENTRIES then
      x.mshr[e].waiters := x.mshr[e].waiters + 1;
    else
      e := free_entry(x);
      x.mshr[e].valid := true;
      x.mshr[e].state := UNSENT;
      x.mshr[e].line := l;
      x.mshr[e].waiters := 1;
    end;
  end;
end;

-- slice: the replay queue head issues ahead of the lookup queue; a retry
-- that would replay again changes nothing and is left out
function can_replay(var x: system_t; i: slice_t): boolean;
begin
  return x.slice[i].replay.valid & !goes_to_replay(x.slice[i], x.slice[i].replay.line);
end;

procedure do_replay(var x: system_t; i: slice_t);
var l: line_t;
begin
  l := x.slice[i].replay.line;
  x.slice[i].replay.valid := false;
  undefine x.slice[i].replay.line;
  lookup(x.slice[i], l);
end;

-- slice: the lookup queue head issues only while the replay queue has room
function can_issue(var x: system_t; i: slice_t): boolean;
begin
  return x.slice[i].queue[0].valid & !x.slice[i].replay.valid;
end;

procedure do_issue(var x: system_t; i: slice_t);
var l: line_t;
begin
  l := x.slice[i].queue[0].line;
  for j := 0 to LOOKUP_CREDITS-1 do
    if j < LOOKUP_CREDITS-1 then x.slice[i].queue[j] := x.slice[i].queue[j+1]; end;
  end;
  x.slice[i].queue[LOOKUP_CREDITS-1].valid := false;
  undefine x.slice[i].queue[LOOKUP_CREDITS-1].line;
  if x.link[i].lookup_credits = LOOKUP_CREDITS then error "lookup credit overflow"; end;
  x.link[i].lookup_credits := x.link[i].lookup_credits + 1;
  lookup(x.slice[i], l);
end;

-- slice: a read of line l returns a beat, holding a return credit
function can_read(var x: system_t; i: slice_t; l: line_t): boolean;
begin
  return x.slice[i].reads[l] > 0 & x.slice[i].return_credits > 0;
end;

procedure do_read(var x: system_t; i: slice_t; l: line_t);
var k: 0..RETURN_CREDITS;
begin
  assert x.slice[i].bank = l "wrong line read";
  x.slice[i].reads[l] := x.slice[i].reads[l] - 1;
  assert x.slice[i].counter > 0 "line counter underflow";
  x.slice[i].counter := x.slice[i].counter - 1;
  x.slice[i].return_credits := x.slice[i].return_credits - 1;
  k := 0;
  while k < RETURN_CREDITS & x.link[i].return_buffer[k].valid do k := k + 1; end;
  if k = RETURN_CREDITS then error "return while the return buffer is full"; end;
  x.link[i].return_buffer[k].valid := true;
  x.link[i].return_buffer[k].line := l;
  x.link[i].return_buffer[k].data := x.slice[i].bank;
end;

-- top: a return buffer entry is written to the slot arrays; the quad's
-- slot is freed once it has left the return port
function can_return_write(var x: system_t; i: slice_t): boolean;
begin
  return x.link[i].return_buffer[0].valid;
end;

procedure do_return_write(var x: system_t; i: slice_t);
begin
  assert x.link[i].return_buffer[0].data = x.link[i].return_buffer[0].line "wrong line returned";
  for j := 0 to RETURN_CREDITS-1 do
    if j < RETURN_CREDITS-1 then x.link[i].return_buffer[j] := x.link[i].return_buffer[j+1]; end;
  end;
  clear_return(x.link[i].return_buffer[RETURN_CREDITS-1]);
  x.slots := x.slots - 1;
  if x.slice[i].return_credits = RETURN_CREDITS then error "return credit overflow"; end;
  x.slice[i].return_credits := x.slice[i].return_credits + 1;
end;

-- slice: an entry sends its miss request, holding a miss credit
function can_miss(var x: system_t; i: slice_t; e: entry_t): boolean;
begin
  return x.slice[i].mshr[e].valid & x.slice[i].miss_credits > 0 &
         x.slice[i].mshr[e].state = UNSENT;
end;

procedure do_miss(var x: system_t; i: slice_t; e: entry_t);
var k: 0..MISS_CREDITS;
begin
  x.slice[i].mshr[e].state := REQUESTED;
  x.slice[i].miss_credits := x.slice[i].miss_credits - 1;
  k := 0;
  while k < MISS_CREDITS & x.link[i].miss_buffer[k].valid do k := k + 1; end;
  if k = MISS_CREDITS then error "miss while the miss buffer is full"; end;
  x.link[i].miss_buffer[k].valid := true;
  x.link[i].miss_buffer[k].slice := i;
  x.link[i].miss_buffer[k].entry := e;
  x.link[i].miss_buffer[k].line := x.slice[i].mshr[e].line;
end;

-- top: round-robin between the miss buffers, holding a request credit
function arbiter_choice(var x: system_t): 0..SLICES;
var r: 0..SLICES;
begin
  r := SLICES;
  for k := 0 to SLICES-1 do
    if r = SLICES & x.link[(x.arbiter + k) % SLICES].miss_buffer[0].valid then
      r := (x.arbiter + k) % SLICES;
    end;
  end;
  return r;
end;

function can_l2_request(var x: system_t): boolean;
begin
  return x.request_credits > 0 & arbiter_choice(x) < SLICES;
end;

procedure do_l2_request(var x: system_t);
var i: slice_t;
    k: 0..L2_REQUEST_CREDITS;
begin
  i := arbiter_choice(x);
  x.arbiter := (i + 1) % SLICES;
  x.request_credits := x.request_credits - 1;
  k := 0;
  while k < L2_REQUEST_CREDITS & x.l2_queue[k].valid do k := k + 1; end;
  if k = L2_REQUEST_CREDITS then error "request while the L2 request queue is full"; end;
  x.l2_queue[k] := x.link[i].miss_buffer[0];
  for j := 0 to MISS_CREDITS-1 do
    if j < MISS_CREDITS-1 then x.link[i].miss_buffer[j] := x.link[i].miss_buffer[j+1]; end;
  end;
  clear_request(x.link[i].miss_buffer[MISS_CREDITS-1]);
  if x.slice[i].miss_credits = MISS_CREDITS then error "miss credit overflow"; end;
  x.slice[i].miss_credits := x.slice[i].miss_credits + 1;
end;

-- L2: takes the queue head, which returns its request credit
function can_l2_take(var x: system_t): boolean;
begin
  return x.l2_queue[0].valid;
end;

procedure do_l2_take(var x: system_t);
var i: slice_t;
    e: entry_t;
begin
  i := x.l2_queue[0].slice;
  e := x.l2_queue[0].entry;
  if x.l2_taken[i][e].valid then error "two requests with one id at L2"; end;
  x.l2_taken[i][e].valid := true;
  x.l2_taken[i][e].line := x.l2_queue[0].line;
  for j := 0 to L2_REQUEST_CREDITS-1 do
    if j < L2_REQUEST_CREDITS-1 then x.l2_queue[j] := x.l2_queue[j+1]; end;
  end;
  clear_request(x.l2_queue[L2_REQUEST_CREDITS-1]);
  if x.request_credits = L2_REQUEST_CREDITS then error "request credit overflow"; end;
  x.request_credits := x.request_credits + 1;
end;

-- L2: answers a taken request, in any order, holding a fill credit
procedure send_l2_fill(var x: system_t; i: slice_t; id: id_t; d: data_t);
var k: 0..L2_FILL_CREDITS;
begin
  x.l2_fill_credits := x.l2_fill_credits - 1;
  k := 0;
  while k < L2_FILL_CREDITS & x.fill_buffer[k].valid do k := k + 1; end;
  if k = L2_FILL_CREDITS then error "fill while the fill buffer is full"; end;
  x.fill_buffer[k].valid := true;
  x.fill_buffer[k].slice := i;
  x.fill_buffer[k].id := id;
  x.fill_buffer[k].data := d;
end;

function can_l2_fill(var x: system_t; i: slice_t; e: entry_t): boolean;
begin
  return x.l2_taken[i][e].valid & x.l2_fill_credits > 0;
end;

procedure do_l2_fill(var x: system_t; i: slice_t; e: entry_t);
begin
  send_l2_fill(x, i, e, x.l2_taken[i][e].line);
  x.l2_taken[i][e].valid := false;
  undefine x.l2_taken[i][e].line;
end;

-- L2 fault: a fill whose id names no entry of slice i
function can_l2_fault(var x: system_t): boolean;
begin
  return x.faults_left > 0 & x.l2_fill_credits > 0;
end;

procedure do_l2_fault(var x: system_t; i: slice_t);
begin
  x.faults_left := 0;
  send_l2_fill(x, i, ENTRIES, LINES);
end;

-- top: the oldest fill whose slice holds its fill credit leaves the buffer,
-- which returns its credit to L2
function dispatch_choice(var x: system_t): 0..L2_FILL_CREDITS;
var r: 0..L2_FILL_CREDITS;
begin
  r := L2_FILL_CREDITS;
  for k := 0 to L2_FILL_CREDITS-1 do
    if r = L2_FILL_CREDITS & x.fill_buffer[k].valid then
      if x.link[x.fill_buffer[k].slice].fill_credits > 0 then r := k; end;
    end;
  end;
  return r;
end;

function can_fill_dispatch(var x: system_t): boolean;
begin
  return dispatch_choice(x) < L2_FILL_CREDITS;
end;

-- the slice takes the fill into its fill register, but drops, credits and
-- flags one whose entry is not waiting
procedure do_fill_dispatch(var x: system_t);
var k: 0..L2_FILL_CREDITS;
    i: slice_t;
    f: fill_t;
    waiting: boolean;
begin
  k := dispatch_choice(x);
  f := x.fill_buffer[k];
  i := f.slice;
  x.link[i].fill_credits := x.link[i].fill_credits - 1;
  for j := k to L2_FILL_CREDITS-1 do
    if j < L2_FILL_CREDITS-1 then x.fill_buffer[j] := x.fill_buffer[j+1]; end;
  end;
  clear_fill(x.fill_buffer[L2_FILL_CREDITS-1]);
  if x.l2_fill_credits = L2_FILL_CREDITS then error "fill credit overflow at L2"; end;
  x.l2_fill_credits := x.l2_fill_credits + 1;

  if x.slice[i].fill.valid then error "fill while the fill register is full"; end;
  waiting := false;
  if f.id < ENTRIES then
    if x.slice[i].mshr[f.id].valid then
      waiting := x.slice[i].mshr[f.id].state = REQUESTED;
    end;
  end;
  if waiting then
    x.slice[i].mshr[f.id].state := FILLING;
    x.slice[i].fill.valid := true;
    x.slice[i].fill.entry := f.id;
    x.slice[i].fill.data := f.data;
    x.slice[i].valid := false;
    x.slice[i].reserved := true;
  else
    x.slice[i].fill_error := true;
    x.link[i].fill_credits := x.link[i].fill_credits + 1;
  end;
end;

-- slice: the fill is written once its victim's counter is zero; the
-- counter is loaded with the waiters, which become reads
function can_install(var x: system_t; i: slice_t): boolean;
begin
  return x.slice[i].fill.valid & x.slice[i].counter = 0;
end;

procedure do_install(var x: system_t; i: slice_t);
var e: entry_t;
    l: line_t;
begin
  e := x.slice[i].fill.entry;
  l := x.slice[i].mshr[e].line;
  assert read_total(x.slice[i]) = 0 "line overwritten while a read holds it";
  x.slice[i].bank := x.slice[i].fill.data;
  x.slice[i].tag := l;
  x.slice[i].valid := true;
  x.slice[i].reserved := false;
  x.slice[i].counter := x.slice[i].mshr[e].waiters;
  x.slice[i].reads[l] := x.slice[i].reads[l] + x.slice[i].mshr[e].waiters;
  clear_mshr(x.slice[i].mshr[e]);
  x.slice[i].fill.valid := false;
  undefine x.slice[i].fill.entry;
  undefine x.slice[i].fill.data;
  if x.link[i].fill_credits = FILL_CREDITS then error "slice fill credit overflow"; end;
  x.link[i].fill_credits := x.link[i].fill_credits + 1;
end;

-- every credit is held or stands for one occupied buffer entry
function credits_conserved(var x: system_t): boolean;
var n: 0..16;
begin
  n := x.request_credits;
  for k := 0 to L2_REQUEST_CREDITS-1 do
    if x.l2_queue[k].valid then n := n + 1; end;
  end;
  if n != L2_REQUEST_CREDITS then return false; end;

  n := x.l2_fill_credits;
  for k := 0 to L2_FILL_CREDITS-1 do
    if x.fill_buffer[k].valid then n := n + 1; end;
  end;
  if n != L2_FILL_CREDITS then return false; end;

  for i: slice_t do
    n := x.link[i].fill_credits;
    if x.slice[i].fill.valid then n := n + 1; end;
    if n != FILL_CREDITS then return false; end;

    n := x.slice[i].miss_credits;
    for k := 0 to MISS_CREDITS-1 do
      if x.link[i].miss_buffer[k].valid then n := n + 1; end;
    end;
    if n != MISS_CREDITS then return false; end;

    n := x.slice[i].return_credits;
    for k := 0 to RETURN_CREDITS-1 do
      if x.link[i].return_buffer[k].valid then n := n + 1; end;
    end;
    if n != RETURN_CREDITS then return false; end;

    n := x.link[i].lookup_credits;
    for k := 0 to LOOKUP_CREDITS-1 do
      if x.slice[i].queue[k].valid then n := n + 1; end;
    end;
    if n != LOOKUP_CREDITS then return false; end;
  end;
  return true;
end;

-- every lookup sent has returned and no message is in flight
function idle(var x: system_t): boolean;
begin
  return x.slots = 0 &
         forall i: slice_t do
           !x.slice[i].fill.valid & !x.link[i].miss_buffer[0].valid &
           forall e: entry_t do !x.slice[i].mshr[e].valid & !x.l2_taken[i][e].valid end
         end &
         !x.fill_buffer[0].valid & !x.l2_queue[0].valid;
end;

-- one step of the drain: the top sends no new lookup, L2 makes no fault,
-- and every other unit takes the first action open to it
function drain_step(var x: system_t): boolean;
begin
  for i: slice_t do
    for l: line_t do
      if can_read(x, i, l) then do_read(x, i, l); return true; end;
    end;
    if can_install(x, i) then do_install(x, i); return true; end;
    if can_return_write(x, i) then do_return_write(x, i); return true; end;
    for e: entry_t do
      if can_miss(x, i, e) then do_miss(x, i, e); return true; end;
    end;
    if can_replay(x, i) then do_replay(x, i); return true; end;
    if can_issue(x, i) then do_issue(x, i); return true; end;
  end;
  if can_fill_dispatch(x) then do_fill_dispatch(x); return true; end;
  for i: slice_t do
    for e: entry_t do
      if can_l2_fill(x, i, e) then do_l2_fill(x, i, e); return true; end;
    end;
  end;
  if can_l2_request(x) then do_l2_request(x); return true; end;
  if can_l2_take(x) then do_l2_take(x); return true; end;
  return false;
end;

function drains(var x: system_t): boolean;
var d: system_t;
    n: 0..DRAIN_STEPS;
begin
  d := x;
  n := 0;
  while !idle(d) do
    if n = DRAIN_STEPS then return false; end;
    if !drain_step(d) then return false; end;
    n := n + 1;
  end;
  return true;
end;

startstate
begin
  reset_block(m);
end;

ruleset i: slice_t do
  ruleset l: line_t do
    rule "distribute" can_distribute(m, i) ==> begin do_distribute(m, i, l); end;
    rule "read" can_read(m, i, l) ==> begin do_read(m, i, l); end;
  end;
  rule "replay issues" can_replay(m, i) ==> begin do_replay(m, i); end;
  rule "lookup issues" can_issue(m, i) ==> begin do_issue(m, i); end;
  rule "return written" can_return_write(m, i) ==> begin do_return_write(m, i); end;
  ruleset e: entry_t do
    rule "miss sent" can_miss(m, i, e) ==> begin do_miss(m, i, e); end;
    rule "L2 fill sent" can_l2_fill(m, i, e) ==> begin do_l2_fill(m, i, e); end;
  end;
  rule "fill installed" can_install(m, i) ==> begin do_install(m, i); end;
  rule "L2 unknown-id fill" can_l2_fault(m) ==> begin do_l2_fault(m, i); end;
end;

rule "L2 request sent" can_l2_request(m) ==> begin do_l2_request(m); end;
rule "L2 takes request" can_l2_take(m) ==> begin do_l2_take(m); end;
rule "fill dispatched" can_fill_dispatch(m) ==> begin do_fill_dispatch(m); end;

-- L2 drops every request that it accepted before the reset, and both
-- credit counts restart
rule "core reset" true ==> begin reset_block(m); end;

invariant "line counter equals the reads that hold the line"
  forall i: slice_t do m.slice[i].counter = read_total(m.slice[i]) end;

invariant "every slot holds one lookup"
  m.slots = slice_lookups(m, 0) + slice_lookups(m, 1);

invariant "credits conserved" credits_conserved(m);

invariant "fill error only after an unknown id"
  forall i: slice_t do m.slice[i].fill_error -> m.faults_left = 0 end;

invariant "line valid and pending at once"
  forall i: slice_t do
    m.slice[i].valid ->
      forall e: entry_t do !(m.slice[i].mshr[e].valid & m.slice[i].mshr[e].line = m.slice[i].tag) end
  end;

invariant "every state drains" drains(m);
