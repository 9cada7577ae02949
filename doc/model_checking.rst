Model checking
==============

The miss handling of the slice and the credited links between the slices,
the top and L2 are checked with two Murphi models in ``model/``. They were
written from this specification before the slice RTL, and every rule that
they had to add is listed under `Rules fixed by the models`_, which the RTL
must follow. ``make model`` runs both (it calls ``make -C model``) outside
CI. Each model is translated by rumur into a C verifier, compiled with
``-O2 -mcx16`` and run on two threads. A model fails the run when it finds
an error, when it ends without rumur's verdict, or when it runs past five
minutes.

=================== ============ ============== ============ ====== ======
model               state bits   states         rules fired  time   result
=================== ============ ============== ============ ====== ======
``tc_messages``     252          400,493        1,776,941    38 s   pass
``tc_slice_pipe``   173          4,297,522      12,186,280   59 s   pass
=================== ============ ============== ============ ====== ======

The figures come from ``make -C model`` with rumur 2025.02.02 and GCC 12.4
on two threads. The whole command, with generation and compilation, took
2 minutes 5 seconds.

Both models check that a line is never overwritten while a read holds it,
that every lookup returns the line it asked for, that no unit receives a
message that its state does not expect, and that the slice never
deadlocks. Undefined payload fields of every idle register, queue entry and
buffer entry are cleared with ``undefine``, so that states differ only in
what the hardware would use.

Message model
-------------

``tc_messages.m`` contains two slices, the top and L2. Each rule passes one
message from one unit's buffer to the next, in any interleaving, and the
credit that the message held returns with the event that frees it. The
units and their buffers are the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents in the model
   * - top
     - distributor with 3 slots, lookup credits (2 per slice), return
       buffer (2 entries per slice, written to the slot arrays oldest
       first), miss buffer (2 per slice), round-robin miss arbiter, 2 L2
       request credits, 4-entry fill buffer that sends the oldest fill
       whose slice holds its fill credit, one fill credit per slice
   * - slice
     - lookup queue (2), replay queue (1), 2 miss entries with waiter
       counts, waiter store (2), one set of one way holding one of two
       lines, line counter, one-entry fill register, return credits (2),
       miss credits (2), sticky fill-error bit
   * - L2
     - request queue (2), which returns a request credit when L2 takes a
       request, requests answered in any order while L2 holds one of its 4
       fill credits, and at most one fill whose id names no entry between
       resets
   * - reset
     - one step that returns the block and L2's client port to their start
       state, so L2 drops every request that it accepted before the reset

A message that finds its buffer or register full is an error, and so is a
credit that would take its count past the reset value. A fill whose entry
is not waiting (allocated, its miss request sent, and no fill yet) is
dropped, flagged and credited. The model also checks that every credit is
either held or stands for one occupied buffer entry, that the line counter
equals the number of reads that hold the line, that every slot holds
exactly one lookup, that a line is never valid while a miss entry for it is
open, and that the fill-error bit is set only after an unknown id.

Deadlock is checked from every reachable state by draining the model. The
top stops sending lookups, L2 makes no fault, and each unit takes the first
action open to it. The state must reach idle (no slot in use, no miss
entry, nothing in any buffer and nothing at L2) within 60 steps.

The model leaves out the wire delay of each crossing and credits in flight
as pulses, because these only delay a credit. The slice pipeline is a
single step for each lookup, and a replay that would fail again is not
taken. Waves, lanes and two-beat reads are left out, and so is the order in
which waves return, which the reference model checks. The slice has one
way, so two lines replace each other, and the reset is a single step
because every unit and L2's client port restart together.

Slice pipeline model
--------------------

``tc_slice_pipe.m`` is cycle accurate. One rule firing is one clock cycle,
and the ruleset parameters are that cycle's inputs: a new lookup (a line
and one or two beats) and a fill for one of the requested miss entries.
Every register is computed from the values that it held at the start of
the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - structure
     - size in the model
   * - cache
     - one set of two ways, three lines
   * - lookup queue
     - 2 entries, fed by the top in any cycle in which it has room
   * - replay queue
     - 1 entry
   * - miss entries
     - 2
   * - waiter store
     - 3 entries, each holding its entry, line, beats and, once ready,
       its way
   * - line counters and waiter counts
     - saturate at 2, so that both limits can be reached with a
       three-entry waiter store
   * - fill register
     - 1 entry. A fill may arrive in any cycle after its miss entry is
       allocated, while the register is empty.
   * - lookups in the slice
     - at most 5 at a time

The tag read is captured in cycle 3 (a write in the same cycle returns the
old tag), the compare in cycle 4 uses the live valid and reserved bits, and
a read uses the banks in cycle 5 and, for its second beat, in cycle 6. The
model checks at every bank read that the way holds the line asked for, and
at every fill write that no read holds the way. It also checks that two
reads never use the banks in one cycle, that a line is never valid in two
ways or in a way and a miss entry at once, that the line counter equals
the reads that hold its line, that the replay queue never overflows and
that the replay queue's occupancy plus the lookups in cycles 3 and 4 never
exceeds its depth.

Deadlock is checked as bounded progress. A cycle counts as stalled when the
slice holds work, a fill is delivered whenever one could be, and nothing
moves forward (no fill phase, bank read, issue from the lookup queue or
waiter store, or merge or allocation). Eight stalled cycles in a row are an
error. A fill that is ready must reach the banks within four cycles.

The model leaves out return credits and the return link (the top takes
every beat at once), lookup and miss credits, L2 and its latency, lane
numbers and the lane multiplexer, invalidate and BIST. It has one set, two
ways instead of four, counters that saturate at 2 instead of 15, a
one-entry replay queue and at most five lookups in the slice. A starvation
that needs an unbounded stream of new lookups is not caught by the
progress check, because new work resets it. Rules 1, 5 and 6 below give
every ready fill, ready waiter and replayed lookup precedence over new
lookups, so new work cannot starve them.

Rules fixed by the models
-------------------------

The miss handling rules of this specification left the following open.
The models were run with the rules below, and the slice RTL must follow
them. Cycle numbers refer to the hit pipeline table. W is the cycle in
which a fill writes the banks and T the cycle of its tag write.

1. A ready fill stops issue into cycle 3. The fill becomes ready when its
   victim's counter reads zero, no earlier than the cycle after the victim's
   valid bit is cleared. It writes the banks in the first cycle in which no
   read is in cycle 5 and no second beat is being read, which is at most
   four cycles later. Lookups and waiter replays already in cycles 3 to 5
   are never held.
2. A lookup or waiter replay with three or four lanes (two beats) holds
   issue into cycle 3 for the following cycle, whether or not it will hit.
   Its beats read the banks in cycles 5 and 6, the return register captures
   them at the ends of cycles 6 and 7, and the line counter is decremented
   at the end of cycle 7. A one-beat read decrements the counter at the end
   of its bank read in cycle 5.
3. The tag write is in cycle T = W+1 and the valid bit is set in T+1. In
   T+1 the counter is loaded with the entry's waiter count, including a
   lookup that joins in T+1, and every waiter of the entry, including that
   one, is marked ready and given the fill's way.
4. The miss entry can be matched by a compare up to cycle T+1 and is free
   for allocation from T+2. Holding it one cycle longer was also checked
   and is safe.
5. Ready waiters replay through cycle 3 ahead of the replay queue and the
   lookup queue, in the order in which they joined. They skip the compare,
   read the way that they carry in cycle 5 and decrement the counter as a
   hit does. They take no replay queue room.
6. The replay queue head issues ahead of the lookup queue head without a
   room check, since its own entry covers it. The lookup queue head issues
   only while the free replay entries are at least one more than the
   lookups (not waiter replays) in cycles 3 and 4.
7. A hit whose counter is at its maximum, a join whose entry's waiter count
   is at its maximum or whose waiter store is full, and a new miss with no
   free entry or no free waiter store entry go to the replay queue.
8. The round-robin victim pointer moves past a way only when round-robin
   chose it. A fill that finds an invalid way leaves the pointer alone.
9. A lookup or waiter replay enters cycle 3 only while the slice holds a
   return credit for each of its beats, counting those claimed by reads
   already issued. A lookup that does not read returns its claim in
   cycle 4. Only the message model covers return credits.
10. A fill that the slice drops returns its fill credit (``fl_credit``) as
    an installed fill does. L2's fill credit returns when the fill leaves
    the fill buffer, as for any fill.
11. An entry is waiting from the cycle its miss request is sent on
    ``ms_valid`` until its fill enters the fill register.
12. This specification does not size the replay queue. The model uses one
    entry. With depth D the lookup queue can issue every cycle only while
    D is at least three more than the entries held by stalled lookups.

Counterexamples
---------------

Each counterexample below was found with the rule in question removed or
in an earlier form, and each is a bench case. Lines A to E are lines of
slice 0 set 0 (line addresses ``0x00_0000_0000``, ``0x00_0000_0100``,
``0x00_0000_0200``, ``0x00_0000_0300`` and ``0x00_0000_0400``) unless
stated. Because the latency from ``l2_fill_valid`` to the fill register is
set by the RTL, a bench case that depends on the alignment of a quad with a
fill is run once for every offset d from -4 to +16 cycles between the
quad's acceptance and that fill's ``l2_fill_valid``. Every case checks
every texel, that all 128 slots are free at its end, and that each line is
requested from L2 once per miss.

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 44

   * - #
     - failure
     - fix
     - bench case
   * - 1
     - A lookup of A reads the tag in A's tag-write cycle and joins A's
       entry in the valid-set cycle. Without the join in the count, the
       counter is loaded with 1, both waiters replay and it underflows. If
       the joiner is not marked ready, the entry is freed under it and it
       never returns.
     - rule 3 (the join counts and is marked ready)
     - A quad with one lane on A misses. A second quad with one lane on A
       is offered at each offset d. Then misses on B, C, D and E evict A's
       way while a 4-lane quad on A is in flight, which exposes a leaked
       or underflowed counter.
   * - 2
     - A fill to another way writes the banks in the cycle of the second
       beat of a 4-lane read of A, because only cycle 5 was arbitrated.
     - rule 2 (fills kept off both beats)
     - A is cached and B (any line of slice 0) misses. A quad with four
       lanes on A (words 0 to 3) is offered at each offset d from B's
       fill.
   * - 3
     - A 4-lane hit on A is followed in the next cycle by a waiter replay,
       and both read the banks in one cycle.
     - rule 2 (issue hold after two beats)
     - A quad with one lane on A misses. A 4-lane quad on A is offered at
       each offset d from A's fill, so that it hits just as the waiter
       replays. A second case offers a 4-lane quad on A and a 1-lane quad
       on A back to back on a cached A.
   * - 4
     - Joins to one pending line take its waiter count past the maximum,
       and the waiters loaded at the valid set plus later hits take the
       counter past it.
     - rule 7 (lookups at a limit replay)
     - Twenty 1-lane quads on a cold A back to back, with A's fill held
       for 200 cycles, then twenty more at each offset d from A's fill.
   * - 5
     - A fill tests the counter in the cycle in which it clears the
       victim's valid bit. A hit on the victim in cycle 4 of that cycle
       has not yet counted, the fill writes, and the hit reads the new
       line.
     - the counter is tested no earlier than the next cycle
     - A, B, C and D are cached, so E's fill evicts A's way. A 1-lane quad
       on A is offered at each offset d from E's fill.
   * - 6
     - The valid bit is set in the tag-write cycle. A lookup of the
       evicted line reads the old tag in that cycle and hits the new line.
     - valid set one cycle after the tag write
     - The same stimulus as case 5.
   * - 7
     - The miss entry is freed at the tag write. A lookup of the filled
       line that read the old tag finds no entry, allocates a second one,
       and a second fill installs the line in a second way.
     - rule 4 (entry matched until T+1)
     - The stimulus of case 1, checking that A is requested from L2 once.
   * - 8
     - The lookup queue head issues while another lookup is in cycle 3 or
       4 and the replay queue has only one free entry. With the miss
       entries and waiter store full, both lookups miss and one has no
       replay entry.
     - rule 6 (room for every lookup in cycles 3 and 4)
     - Sixteen 1-lane quads on distinct new lines of slice 0, with their
       fills held, fill the miss entries. Further quads on those lines fill
       the waiter store, and quads on other new lines fill the replay
       queue. 1-lane hit quads to slices 0 and 1 follow back to back, and
       the fills are then returned in order.
   * - 9
     - Without the issue stop, a stream of hits keeps the banks busy and a
       ready fill waits for as long as the stream lasts.
     - rule 1
     - B misses. From before B's fill until 300 cycles after it, a quad
       with four lanes on A and one with one lane on C alternate every
       cycle. B's quad must return before the stream ends.
   * - 10
     - Without a fill credit per slice, a second fill reaches a slice
       whose fill register still waits on its counter, and overwrites it.
     - a fill credit per slice
     - Four back-to-back fills to slice 2, each victim with reads in
       flight.
   * - 11
     - A slice drops a fill with an unknown id but keeps its fill credit,
       so every later fill to that slice waits forever.
     - rule 10
     - L2 sends a fill with id {2, 63}, then a 1-lane quad on a new line
       of slice 2 misses and must return. The fill-error bit must be set.
   * - 12
     - L2 keeps a request that it accepted before a reset. Its fill
       arrives after the reset, when a miss on another line has reused the
       entry, and is installed under that line.
     - L2 drops requests accepted before the reset
     - A misses (entry {0, 0}), ``rst_n`` is held low for its minimum
       length while L2 holds the request, and a miss on B then reuses
       entry {0, 0}. B's quad must return B, and L2 must send no fill for
       A.

One further case is a limit of the design rather than a fault. A fill with
an unknown id that names an entry which becomes waiting before the fill
reaches the slice is taken as that entry's fill, because the id is all the
slice can compare. The fill-error bit therefore detects only an id whose
entry is not waiting for the whole time the fill is in flight, and the
bench uses entry numbers from ``MSHR_ENTRIES`` to 63 for its unknown-id
cases. The message model injects only such ids.

The models were also run with the fill buffer sending strictly in arrival
order. No deadlock was found at the model's size, so the rule that the
oldest fill whose slice holds its credit leaves first serves throughput,
not deadlock freedom.
