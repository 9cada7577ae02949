Models and runs
~~~~~~~~~~~~~~~

The miss handling of the slice and the credited links between the slices,
the top and L2 are checked with two Murphi models in ``model/``. One model
covers the messages and credits, the other the slice pipeline cycle by
cycle, both following the rules of Miss handling and Return credit loop.
``make model`` runs both and then the self-test of the reference model (it
calls ``make -C model``) outside CI. Each model is translated by rumur
into a C verifier, compiled with ``-O2 -mcx16`` and run on two threads. A
model fails the run when it finds an error, when it ends without rumur's
verdict, or when it runs past five minutes.

=================== ========== ============ ============ ====== ======
model               state bits states       rules fired  time   result
=================== ========== ============ ============ ====== ======
``tc_messages``     252        400,493      1,776,941    40 s   pass
``tc_slice_pipe``   183        6,954,706    25,564,099   179 s  pass
=================== ========== ============ ============ ====== ======

The figures come from ``make -C model`` after ``make -C model clean``, with
rumur 2025.02.02 and GCC 12.4 on two threads of a machine shared with
layout runs, and the times are those that each verifier reports. The whole
command, with generation, compilation and the reference model's self-test
(19 checks passed), took 4 minutes 22 seconds. Two earlier runs of the same
model took 166 and 167 seconds for ``tc_slice_pipe``.

Both models check that a line is never overwritten while a read holds it,
that every lookup returns the line it asked for, that no unit receives a
message that its state does not expect, and that the slice never
deadlocks. The payload of every idle register, queue entry and buffer
entry is cleared with ``undefine``, so that states differ only in what the
hardware would use.

Message model
~~~~~~~~~~~~~

``tc_messages.m`` contains two slices, the top and L2. Each rule passes one
message from one unit's buffer to the next, in any interleaving, and the
credit that the message held returns with the event that frees it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - contents in the model
   * - top
     - distributor with 3 slots, 2 lookup credits per slice, return buffer
       of 2 entries per slice (written to the slot arrays oldest first),
       miss buffer of 2 per slice, round-robin miss arbiter, 2 L2 request
       credits, the 4-entry fill buffer, which sends the oldest fill whose
       slice holds its fill credit, and one fill credit per slice
   * - slice
     - lookup queue (2), replay queue (1), 2 miss entries with waiter
       counts, waiter store (2), one set of one way shared by two lines,
       line counter, one-entry fill register, 2 return credits, 2 miss
       credits, sticky fill-error bit
   * - L2
     - request queue (2), which returns a request credit when L2 takes a
       request, requests answered in any order while L2 holds one of its 4
       fill credits, and at most one fill with an unknown id between resets
   * - reset
     - one step that returns the block and L2's client port to their start
       state, so L2 drops every request that it accepted before the reset

A message that finds its buffer or register full is an error, and so is a
credit that would take its count past the reset value. A fill whose entry
is not waiting is dropped, flagged and credited. The model also checks that
every credit is either held or stands for one occupied buffer entry, that
the line counter equals the number of reads that hold the line, that every
slot holds exactly one lookup, that a line is never valid while a miss
entry for it is open, and that the fill-error bit is set only after an
unknown id.

Deadlock is checked from every reachable state by draining the model. The
top stops sending lookups, L2 makes no fault, and each unit takes the first
action open to it. The state must reach idle (no slot in use, no miss
entry, nothing in any buffer and nothing at L2) within 60 steps.

The model leaves out the wire delay of each crossing and credits in flight
as pulses, because these only delay a credit. The slice pipeline is a
single step for each lookup, and a replay that would fail again is not
taken. Lanes, two-beat reads and waves are left out, and so is the order
in which waves return, which the reference model
checks. The reset is a single step because every unit and L2's client port
restart together.

Slice pipeline model
~~~~~~~~~~~~~~~~~~~~

``tc_slice_pipe.m`` is cycle accurate. One rule firing is one clock cycle,
and the ruleset parameters are that cycle's inputs: a new lookup (a line
and one or two beats), a fill for one of the requested miss entries, and a
return credit from the top. Every register is computed from the value that
it held at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - structure
     - size in the model (design)
   * - cache
     - one set of two ways (four), three lines
   * - lookup queue
     - 2 entries, filled by the top in any cycle in which it has room
   * - replay queue
     - 2 (4)
   * - read queue
     - 1 (4)
   * - miss entries
     - 2 (``MSHR_ENTRIES``)
   * - waiter store
     - 2 (32)
   * - line counters and waiter counts
     - saturate at 2 (15)
   * - held counter increment
     - 1 (1)
   * - waiter read register
     - 1 (1)
   * - return credits
     - 2 (6), returned by the top in any later cycle
   * - fill register
     - 1; a fill may arrive in any cycle after its entry is allocated,
       while the register is empty
   * - lookups held by the slice
     - at most 4

Issue, tag read, compare, the bank arbiter, the fill sequence from F to
V+1, the counters and the retry flag follow Miss handling cycle by cycle,
with the registers that the slice RTL has. The counters of the set and the
miss-table match are read in cycle 3 for the issued lookup and registered
with that cycle's held increment, decrement and load. In cycle 4 the
registered counters take the increment held from the lookup before. The
registered match takes the entry that the lookup before allocated, when
the two lines are equal, and is masked by the entries still valid. A hit's
increment is held and applied at the end of cycle 5, and the last beat's
decrement falls at the end of cycle 6 (7 for a two-beat read). The fill's
zero test is taken in every cycle from F, counting a hit compared in the
same cycle, and the arbiter uses it in the next cycle. Ready waiters pass
one a cycle through the waiter read register, so the first is granted in
V+2. At V the counter is loaded with the entry's waiter count as it stands
at the start of V. A lookup that joins in V is made ready at once and
counted through the held increment, which is applied at the end of V+1.

The model checks at every bank read that the way holds the line asked for,
and at every fill write that no read holds the way. It also checks these
conditions in every state or cycle:

- each line counter plus its held increment equals the reads that hold
  the line;
- the counters registered in cycle 3 equal the stored counters in cycle 4,
  and the match of cycle 4 equals a compare against the table itself (the
  RTL asserts both, as ``compare_counts_current`` and
  ``miss_joins_at_once``);
- no increment or decrement falls on the line that V loads;
- the victim is invalid from the end of F to the end of V;
- a line is never valid in two ways, or in a way and an open miss entry at
  once, and never has two miss entries;
- the return credits are conserved;
- neither the replay queue nor the read queue overflows, and the replay
  queue's occupancy plus the lookup in cycle 4 never exceeds its depth.

Order on one line follows from these checks. A lookup whose tag read comes
before the tag write finds the miss entry, and one whose tag read comes
after finds the line. The order of lookups to one line is free (see Replay
queue and issue rule), and the order of waves is left to the reference
model.

Deadlock is checked as bounded progress. A cycle counts as stalled when the
slice holds work, the top and L2 deliver a fill and a credit whenever they
could, and nothing moves forward (no fill step, bank access, counter
decrement, issue from the lookup queue, accepted hit, merge, allocation or
load of the waiter read register). Eight stalled cycles in a row are an
error, and so is a ready fill that waits more than one cycle for the banks.

These corner states were confirmed reachable, each by an assertion that
fails when the state is reached:

- a join in V, and a join in V that takes the entry's count to its limit;
- a hit compared in V+1 and refused, because the loaded count and the held
  increment of the join in V reach the limit;
- a hit refused only because of the increment held from the lookup before;
- a lookup whose cycle 3 is V, which reads the loaded count;
- a miss that finds the entry allocated by the lookup just before;
- a held increment and a decrement of one line in the same cycle;
- a hit on the victim compared in F, which makes the zero test false;
- a hit refused by a full read queue, and a fill waiting behind a second
  beat;
- a waiter in the read register granted by its turn ahead of the read
  queue, and the replay head issued ahead of the lookup queue by the retry
  flag;
- an entry allocated again while ready waiters of its earlier fill remain;
- full miss entries, waiter store and replay queue with a lookup in cycle 4.

A waiter count at its limit while the waiter store has room is not
reachable, because the model's store is as large as the limit. A miss in
cycle 4 whose registered match names an entry released at the end of its
cycle 3 is not reachable either. Such an entry was released at V+1 of its
fill, so its line is valid and the lookup hits. The mask of the match by
the valid entries therefore decides no outcome, and a run without it found
no error. The RTL keeps the mask, so that the match never names a free
entry.

The model leaves out L2 and its latency, the lookup and miss links, lane
numbers and the lane multiplexer, invalidate and BIST, and it has one set,
two ways and the smaller sizes of the table. With one set, the set
compares that the RTL makes for the held increment and the cycle-3 reads
always match, so they are checked only by the RTL's assertion
``set_matches_current``. The lookup queue has no port register or bypass,
the waiter store gives the oldest ready waiter to the read register where
the RTL gives the lowest-numbered one, and a fill may arrive from the
cycle after its entry is allocated and from V+1 of the fill before. The
RTL's earliest cycles are later (the request must be sent first, and the
next fill is held from V+5), so the model covers more interleavings than
the slice can produce. A starvation that needs an unbounded stream of new
lookups is not caught by the progress check, because new work resets it.

Points the rules leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models follow Miss handling. Where it is silent they take the choices
below, which the slice RTL must keep.

1. In V every waiter of the entry, including one that joins in V, is marked
   ready and given the fill's row. The counter is loaded with the waiters
   that joined before V, and a join in V is added by its held increment at
   the end of V+1 (counterexample 1). The entry is released at the end of
   V+1 while waiters may remain, so a waiter is never found through its
   entry number after V (counterexample 2).
2. The retry flag is a flop. An event in one cycle sets it for the next,
   and issuing the replay head clears it. The replay head also issues
   whenever no new lookup may issue.
3. Waiter reads and the read queue take turns. Ready waiters enter the
   waiter read register one a cycle, and the register is loaded again in
   the cycle in which its waiter is granted. A waiter in the register that
   is passed over for any reason goes first at the next grant, and it also
   goes when neither a read queue entry nor a lookup in cycle 4 is present.
   A hit goes straight to cycle 5 only while the read queue is empty and no
   waiter is chosen.
4. The read queue is full for the outcome of cycle 4 when it holds 4
   entries at the start of the cycle. An entry granted in the same cycle
   does not make room.
5. The bank arbiter decides one cycle ahead from the registered zero test,
   so a fill whose test taken in F is true is granted in F+1 and writes in
   W = F+2, the earliest W in the fill table.
6. A read takes one return credit for each beat at its grant, and its
   second beat is granted in the next cycle.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample was found with the rule in question removed or
weakened. Every case is a bench case in the run named. For cases 15 to 17
the RTL assertion named also checks the condition in every bench run.
Lines A to E are lines of slice 0 set 0 (line addresses
``0x00_0000_0000``, ``0x00_0000_0100``, ``0x00_0000_0200``,
``0x00_0000_0300`` and ``0x00_0000_0400``) unless stated. The latency from
``l2_fill_valid`` to F is set by the RTL, so a case that aligns a quad
with a fill is run once for each offset d from -4 to +16 cycles between
the quad's acceptance and the fill's ``l2_fill_valid``. Every case checks
every texel, that all 128 slots are free at its end, and that each line is
requested from L2 once per miss.

.. list-table::
   :header-rows: 1
   :widths: 4 34 18 44

   * - #
     - failure
     - rule
     - bench case
   * - 1
     - A lookup of A whose tag read is in T joins A's entry in V. The
       counter is loaded without it and no increment is held for it, so
       both waiters read and the counter underflows.
     - Line counters, a join in V is held and applied
     - races: a 1-lane quad on A misses, and a second 1-lane quad on A is
       offered at each offset d. Then misses on B to E evict A's way while
       a 4-lane quad on A is in flight, which shows a wrong count.
   * - 2
     - The join in V is counted but not given the fill's row. The entry
       is released in V+1, a miss on B reuses it, and B's fill makes the
       A waiter read B.
     - point 1
     - races: case 1, with a 1-lane quad on B offered 1 to 4 cycles after
       the second A quad.
   * - 3
     - The zero test taken in F leaves out a hit on the victim compared in
       F. The fill is granted in F+1 while the hit waits in the read queue,
       and the hit reads the new line.
     - Line counters, zero test of a fill
     - races: A, B, C and D fill the four ways, so E's fill evicts A's way,
       and a 1-lane quad on A is offered at each offset d from E's fill.
   * - 4
     - The valid bit is set with the tag write. A lookup of the evicted
       line reads the old tag in T, compares in V and hits the new line.
     - Fills, valid set in V
     - races: the stimulus of case 3.
   * - 5
     - The entry no longer matches in V. A lookup of A whose tag read is
       in T allocates a second entry, and A is installed in two ways.
     - Fills, release at the end of T+2
     - races: the stimulus of case 1, checking that A is requested once.
   * - 6
     - A lookup is issued while one is in cycle 4 and the replay queue has
       a single free entry. Both are refused (the read queue is full) and
       the second has no replay entry.
     - Replay queue and issue rule
     - replay: 4-lane quads on A and 1-lane quads on C, both cached,
       alternate every cycle in slice 0 for 64 cycles, so the read queue
       fills and lookups replay.
   * - 7
     - The replay head needs a free entry besides its own. Once the replay
       queue is full nothing issues again.
     - Replay queue and issue rule, own entry free
     - replay: case 6 followed by no offer at all until every quad has
       returned.
   * - 8
     - Waiters loaded in V and later hits take the counter past its
       maximum.
     - Line counters, limit 15
     - replay: twenty quads on one missing line, of one to four lanes,
       queued behind a full waiter store and replay queue with the line's
       fill held 300 cycles; and the waiter-limit sweep of case 15, with
       the fifteenth and sixteenth quads offered at each offset d.
   * - 9
     - A hit enters a full read queue.
     - Outcomes in cycle 4
     - replay: the stimulus of case 6.
   * - 10
     - Joins take an entry's waiter count past its maximum.
     - Outcomes in cycle 4, limit 15
     - replay: the twenty quads of case 8 on one missing line.
   * - 11
     - Reads go ahead of a ready fill, which then waits as long as reads
       keep coming.
     - Fills, fill ahead of reads
     - races: B misses, and from before B's fill until 300 cycles after
       it, 4-lane quads on A and 1-lane quads on C alternate every cycle.
       B's quad must return before the stream ends.
   * - 12
     - Without a fill credit per slice a second fill reaches a slice whose
       fill register still waits on its counter, and overwrites it.
     - a fill credit per slice
     - fills: four back-to-back fills to slice 2, each victim with reads in
       flight.
   * - 13
     - A slice drops a fill with an unknown id but keeps its fill credit,
       so every later fill to that slice waits forever.
     - Fills with an unknown id
     - fills: L2 sends a fill with id {2, 63}, then a 1-lane quad on a new
       line of slice 2 misses and must return, and the fill-error bit
       must be set.
   * - 14
     - L2 keeps a request accepted before a reset. Its fill arrives after
       the reset, when a miss on B has reused the entry, and is installed
       under B.
     - L2 drops requests at ``rst_n``
     - resets: A misses (entry {0, 0}), ``rst_n`` is held low for its
       minimum length while L2 holds the request, and a miss on B reuses
       entry {0, 0}. B's quad must return B.
   * - 15
     - The outcome of cycle 4 leaves out the increment held from the lookup
       before. The count loaded at V is one below the limit, a lookup of A
       joins in V, the next lookup of A is compared in V+1 and accepted,
       and A's counter passes its maximum.
     - Outcomes in cycle 4, held increment
     - replay: fourteen 1-lane quads on a cold A back to back with A's
       fill held, a fifteenth at each offset d from A's fill, and a
       sixteenth in the next cycle; assertion ``no_wrap_up``.
   * - 16
     - The counters registered in cycle 3 leave out that cycle's changes. A
       lookup of A issued in V+1 misses the join's increment applied in
       that cycle, is accepted in V+2, and A's counter passes its maximum.
     - Line counters, read in cycle 3
     - replay: case 15 with the sixteenth quad one and two cycles later;
       assertion ``compare_counts_current``.
   * - 17
     - The match of cycle 4 leaves out the entry allocated by the lookup
       just before. Two back-to-back misses on A allocate two entries, A is
       requested twice, and a third lookup of A matches both entries.
     - Outcomes in cycle 4, entry allocated in the cycle before
     - replay: the fourteen quads of case 15, whose first two lookups of A
       are compared in consecutive cycles, checking that A is requested
       once; assertion ``miss_joins_at_once``.

Cases 1 to 11 and 15 to 17 come from the slice pipeline model and cases 12
to 14 from the message model. Cases 15 to 17 were found with the model of
the pipeline that reads the counters and the match in cycle 3, in which
cases 1 and 3 take the forms given above. With every rule in place that
model finds no error.

In the message model's L2 fault, the unknown id names no entry. A fill
with an unknown id that names an entry which becomes waiting before the
fill reaches the slice is taken as that entry's fill, because the id is
all that the slice can compare. The fill-error bit therefore detects only
ids whose entry is not waiting while the fill is in flight, and the bench
uses entry numbers from ``MSHR_ENTRIES`` to 63 for its unknown-id cases.

Three further runs found no failure. Without the mask of the cycle-4
match by the valid entries no error was found (see Slice pipeline model).
With the line counter of a two-beat read decremented after the first beat,
no line was overwritten, because the second beat always takes the banks
before a fill can. The decrement
after the second beat is therefore a margin rather than a condition of
correctness. With the fill buffer sending strictly in arrival order no
deadlock was found, so the rule that the oldest fill whose slice holds its
credit leaves first serves throughput.
