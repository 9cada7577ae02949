Jadeite-TC specification
========================

Jadeite-TC is the texel cache of one GPU texture processor. It takes one quad a cycle from
the texture address unit, looks up the quad's lines in four address-interleaved slices, fetches
misses from L2 and returns each wave's texels to the filter unit once the whole wave is present.
Waves leave in the order in which they complete, not in the order in which they arrived. The
block is built in ASAP7 as two levels: the partition ``tc_slice``, hardened once and placed four
times, and the top ``tc_top``, which holds the shared logic, the slot arrays and the four slices.
Everything runs on the core clock ``clk`` (909 ps) except the AHB-Lite register port, which runs
on the fabric clock ``fab_clk``.

The ports, registers and the outcome of every conflict seen at them are given in the interface
specification (Jadeite-TC interface). This document gives the design behind them.

Operation
---------

A quad carries up to four texel addresses (lanes), each a line address and a word select. The
request port registers the quad. The distributor merges lanes that name the same line, so each
distinct line becomes one lookup, and sends each lookup to the slice that owns the line. It also
takes a quad slot from the free list for the quad and, for the first quad of a wave, an entry of
the wave table.

In the slice the lookup reads both tag arrays, compares the four ways against the live valid
bits and, on a hit, reads the words that its lanes need from the data banks. The
words go back to the top in beats of up to two lanes. The return crossbar writes every lane into
the slot arrays at the quad's slot. When the last lane of the last quad of a wave has been
written, the scoreboard queues the wave for return, and the return port sends its quads in order.

A lookup that misses joins a pending miss to the same line, or allocates a new entry in the
slice's miss status table and requests the line from L2. The fill is written into a way chosen
as victim once no read of the old line is outstanding, and the lookups waiting on the line are
then replayed as bank reads. Hitting lookups pass the waiting ones, so a miss holds up only the
waves that need its line.

Addresses and memories
----------------------

A texel's byte address is 46 bits: a 40-bit line address, a 2-bit word select and a 4-bit byte
offset (64-byte lines of four 16-byte words). The line address is split as follows.

============ ===========================================================
bits         use
============ ===========================================================
line[1:0]    slice
line[7:2]    set, 64 sets of four ways in each slice
line[39:8]   tag, exactly one 32-bit tag-array field
============ ===========================================================

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 7 45

   * - level
     - instance
     - kit macro (um)
     - count
     - organization
   * - slice
     - u_bank0 to u_bank3
     - fakeram_256x128 (16.72 x 84.0)
     - 4
     - row = {set, way}; bank b holds word b of every line
   * - slice
     - u_tag0, u_tag1
     - fakeregfile_64x64 (8.36 x 28.0)
     - 2
     - row = set; array t holds way 2t in bits 31:0 and way 2t+1 in bits 63:32, written by mask
   * - top
     - u_slot0 to u_slot7
     - fakeregfile_128x64 (8.36 x 33.6)
     - 8
     - row = quad slot; quad lane k is held in arrays 2k (texel bits 63:0) and 2k+1 (bits 127:64)

Each macro sits behind its wrapper (``tc_data_ram``, ``tc_tag_ram``, ``tc_slot_ram``) with the
kit macro inside as ``u_macro``. Logic drives the macro pins directly. An access presents address
and enables in cycle N, the macro captures them at the end of N, and the read data is valid
during N+1 only. A read and a write of one 1R1W row in the same cycle return the old data. Every
macro clock pin is gated by its own port's enable through ``tc_clock_gate``, because the kit's
Liberty charges 2.69 pJ for every cycle of every clock pin that toggles.

Valid bits and line counters are flip-flops, so reset and invalidate clear the cache in one
cycle. The BIST multiplexers sit on the macro input pins, and the BIST compare reads
functional registers only, so BIST adds no stage to a functional path.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - level
     - function
   * - tc_req_port
     - top
     - request port register and two-entry skid buffer, so ``req_ready`` is a flop
   * - tc_distributor
     - top
     - line merge and slice steering into a merge register, then slot and wave allocation, a
       four-entry issue FIFO per slice and a launch register per slice that sends one lookup a cycle
       against the slice's lookup credits
   * - tc_return_xbar
     - top
     - six return buffer entries per slice; the two oldest entries of each slice compete for the
       slot-array lanes that they need, round-robin between slices on each lane, partial grants
       allowed, and the other four wait in order behind them
   * - tc_scoreboard
     - top
     - slot free list (128), wave table (32) with a count of each wave's lanes still to be written,
       wave completion, return queue and the in-order read of a complete wave's quads
   * - tc_ret_port
     - top
     - return port register and a one-entry skid buffer, so the port's room is a flop; a slot read
       that arrives while the skid entry is full is dropped and read again at once, and the slot is
       freed only when the port takes its quad
   * - tc_l2_port
     - top
     - round-robin of the four slices' miss buffers, L2 request credits, four-entry fill buffer,
       fill dispatch against slice fill credits chosen a cycle ahead, fill credits to L2
   * - tc_ahb_regs
     - top, fab_clk
     - AHB-Lite slave, registers, fab side of the command crossing and of the core-in-reset flag
   * - tc_bist_ctrl
     - top
     - quiesce before a command, invalidate and BIST sequencing, gathering of the 32 fail bits
   * - tc_lookup_queue
     - slice
     - lookup queue (``LOOKUP_CREDITS`` entries), replay queue (4 entries) and the issue rule
   * - tc_tag_pipe
     - slice
     - tag read, valid bits, 4-way compare
   * - tc_miss_table
     - slice
     - ``MSHR_ENTRIES`` entries, compare, merge and allocate in one cycle, waiter store (32
       entries), miss requests
   * - tc_line_counters
     - slice
     - one 4-bit outstanding-read counter for each of the 256 lines, the held increment, the
       counters read for the queue heads and the victim's zero test
   * - tc_fill_arbiter
     - slice
     - one-entry fill register, victim choice, read queue (4 entries), fill-versus-read
       arbitration, tag write and valid set
   * - tc_data_path
     - slice
     - bank reads and writes, lane multiplexer, return register of up to two lanes a beat
   * - tc_bist_engine
     - both
     - March C- sequencer for one group of macros
   * - tc_clock_gate, tc_sync, tc_reset_sync
     - both
     - clock gate, two-flop synchronizer and reset synchronizer wrappers

``MSHR_ENTRIES`` is 8, the value between 8 and 24 whose slice cell count at the first synthesis
came nearest 26,000 (28,965 mapped cells at 8, 31,465 at 16, 33,476 at 24). Throughput under
misses scales with it, but the stated workload holds about three entries a slice at once.

Hit pipeline
------------

A quad is accepted in cycle -1 (``req_valid`` and ``req_ready`` both high), and the distributor
merges its lines in cycle 0. The slice's cycles keep the numbers that the miss handling below
uses. The work of each row is registered at the end of its cycle, and a macro access is captured
at the end of the row that drives its pins.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - place
     - work
   * - -1
     - top, north
     - quad taken into the request port register
   * - 0
     - top, center
     - line merge (six 40-bit compares) and slice steering, registered in the merge register
   * - 1
     - top, center
     - slot and wave allocation, issue FIFO write or bypass into the launch register
   * - 2
     - wire
     - lookup crosses to the slice and is registered at its port
   * - 3
     - slice
     - issue from the replay or lookup queue, tag read captured by both tag arrays, line counters
       of the set and MSHR compare read for both queue heads and registered
   * - 4
     - slice
     - 4-way compare against the live valid bits, MSHR match, merge or allocate, bank arbitration
       for cycle 5, counter increment registered
   * - 5
     - slice
     - bank read captured by the banks, held counter increment applied at the end of the cycle
   * - 6
     - slice
     - lane multiplexer, return register loaded with the first beat, line counter decremented at
       the end of the cycle
   * - 7
     - wire
     - beat crosses to the top and is written into a return buffer entry
   * - 8
     - top
     - lane arbitration, slot write captured by the slot arrays
   * - 9
     - top
     - wave of each written lane looked up and registered
   * - 10
     - top
     - wave's open-lane count decremented, wave completion detected
   * - 11
     - top
     - return scheduler, slot read captured by the slot arrays
   * - 12
     - top, south
     - slot data loaded into the return port register
   * - 13
     - port
     - ``ret_valid`` high

A line that serves three or four lanes of a quad takes two beats. The first beat carries the two
lowest-numbered of those lanes. The second reads the banks again in cycle 6, enters the return
register at the end of cycle 7 and reaches the slot arrays in cycle 9.

Cycles 0 and 9 each take half of a step that did not fit one cycle at placement. The merge
register separates the six line compares and the steering from the issue FIFO write and the wires
to the launch registers. The wave lookup of cycle 9, a 128-way multiplexer for each lane, would
otherwise stand in front of the open-lane counts and the completion sources.

The figure ``hit_latency_cycles`` counts the cycles from the acceptance of a wave's last quad
(cycle -1) to the wave's first ``ret_valid``, on an idle block with every lane hitting and the
lines of the last quad in different slices. It is 14 when every line of the last quad serves at
most two lanes and 15 when one line serves three or four. The limit is 16. The earlier quads of a
wave wait for the last one because a wave is returned whole, so they are not counted. The
crossings of cycles 2 and 7 have no extra register. One more on either would take the two-beat
case to 16, and one on each to 17.

Lines of one quad that fall in one slice contend for that slice's lookup link, which launches one
lookup a cycle, so each further line in the slice that holds most of the quad's lines adds a
cycle. Four lines of one lane each in one slice take 17 cycles, three take 16, and two lines in
one slice, one of them serving three lanes, take 16. Before the merge register and the registered
wave lookup were added, the worst of these was 15. Carrying the wave number with the slot through
the slice would remove the wave lookup of cycle 9 and bring every case back within 16, but it
changes the slice's ports and is not done.

Miss handling
-------------

Outcomes in cycle 4
~~~~~~~~~~~~~~~~~~~

Every lookup leaves cycle 4 in the cycle in which it arrives, so cycle 4 never stalls. The compare
uses the valid bits as they stand in cycle 4, not as they stood at the tag read. The line counter
and the MSHR match that decide the outcome are read in cycle 3 and registered, so in cycle 4 only
the tag compare meets them in the last gates. A tag hit takes precedence over an MSHR match. The
outcomes are checked in this order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition in cycle 4
     - outcome
   * - tag hit, line counter below 15, read queue not full
     - counter increment held and applied at the end of cycle 5, lookup enters the read queue
       (or reads the banks in cycle 5)
   * - tag hit, counter at 15 or read queue full
     - replay queue, counter unchanged
   * - miss, matching MSHR entry, its waiter count below 15, waiter store not full
     - joins the entry as a waiter, no L2 request
   * - miss, matching entry, count at 15 or waiter store full
     - replay queue
   * - miss, no matching entry, free entry and free waiter
     - allocates the entry with the lookup as its first waiter, raises a miss request
   * - miss, no matching entry, table or waiter store full
     - replay queue

The line counter tested here is the line's value at the start of cycle 4 plus the increment held
from the lookup compared in the cycle before (see Line counters). A decrement in cycle 4 is not
counted, so a hit can go to the replay queue one cycle before it needs to. The read queue is full
when it holds 4 entries at the start of the cycle, even if one of them is granted in that cycle.

The MSHR compare covers every allocated entry, including one allocated in cycle 4 of the lookup
just before, so two back-to-back misses to one line make one L2 request. Both queue heads are
compared with every valid entry in cycle 3. In cycle 4 the registered match is extended by the
entry that the lookup ahead allocated while this one was in cycle 3, when the two lines are equal,
and is masked by the entries still valid, so an entry released at the end of cycle 3 does not
match. Two lanes of one quad on one line never meet here, because the distributor has already
merged them into one lookup.

Replay queue and issue rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replay queue holds 4 lookups in order. A lookup is issued into cycle 3, from the replay queue
or the lookup queue, only while the replay queue has a free entry for it and for every lookup
already in cycles 3 and 4. A replayed lookup leaves the replay queue when it is issued, so its
own entry counts as free. Every lookup in cycles 3 and 4 therefore has a place to go, so nothing
waits in cycle 4, and the events that free table entries (fills, valid sets, bank reads) never
wait behind a stalled lookup.

A retry flag is set whenever an MSHR entry, a waiter entry or a read-queue entry is freed or a
line counter is decremented, and cleared when the replay head is issued. The flag is a flop, so
an event sets it for the next cycle. While the flag is set, the replay head is issued ahead of the
lookup queue. Otherwise the lookup queue goes first, so hitting lookups pass the stalled ones, and
the replay head is issued only in a cycle in which no new lookup may issue. The order of two
lookups to one line can change through the replay queue. This is harmless because each lookup
writes its own slot and lanes.

Fills
~~~~~

The slice port loads a fill straight into the slice's one-entry fill register, and F is the first
cycle in which the fill is held there. The top writes a fill into its fill buffer at the end of
the ``l2_fill_valid`` cycle. The buffer chooses the fill to send in the next cycle, one cycle
ahead of the send, so that the fill bus multiplexer and ``fl_valid`` start from a register.
``fl_valid`` and the fill bus register are loaded at the end of the send cycle, and the slice's
fill register at the end of the next cycle. F is therefore 4 cycles after
``l2_fill_valid`` when the slice holds its fill credit and no older fill waits in the buffer. The
cycles below are counted from F.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - action
   * - F
     - The entry is checked as waiting. Victim chosen in the fill's set: the lowest-numbered
       invalid way, else the way named by the set's 2-bit round-robin pointer, which then
       advances. In a full set the victim's valid bit is cleared at the end of F. The zero test
       of the set's counters is taken and registered (see Line counters).
   * - G >= F+1
     - The fill is granted the banks for the next cycle, ahead of any waiting read, in a cycle in
       which its registered zero test is true and no second beat holds the banks. The test is
       first used in F+1, and it counts a hit compared in F against the still-valid way.
   * - W = G+1 >= F+2
     - The fill writes all four banks in one cycle.
   * - T = W+1
     - Tag write of the new line into the victim's field.
   * - V = T+1
     - Valid bit set at the end of V. At the same edge the line counter is loaded with the
       entry's waiter count as it stands at the start of V, and every waiter of the entry is
       marked ready and given the victim's row, including a lookup that joins the entry in V.
   * - V+1
     - The increment of a join in V is applied at the end of V+1. The MSHR entry is released at
       the end of V+1 (T+2) and may be allocated again from V+2. The fill register is empty, and
       ``fl_credit`` is high.
   * - V+2 on
     - The ready waiters are issued as bank reads on the victim way, one a cycle at most, the
       first granted in V+2. Each decrements the counter with its last beat, the first in V+4.

The earliest sequence is therefore W = F+2, T = F+3 and V = F+4. The top counts the returned fill
credit a cycle after it registers it, so the slice's next fill is held in its fill register from
V+5 at the earliest, and a slice takes at most one fill every 9 cycles.

The victim needs no reserved bit of its own. The fill register names it from F to V, and it is
invalid from the end of F at the latest until the end of V, so no lookup can hit it and no other
fill can choose it. Because only one fill register exists, at most one way of a slice is reserved
at a time.

A lookup whose tag read is in T gets the old tag (the write and the read of one row meet), and
its compare in V sees the way invalid, so it joins the entry. That join is not in the count loaded
at V. Its increment is applied at the end of V+1, before the first waiter read can decrement the
counter. A lookup whose tag read is in T+1 gets the new tag, and its compare in T+2 sees the way
valid and hits. No lookup can join the entry after V, because from T+2 the line hits. A lookup to
the victim's old line hits if it is compared in F or earlier, and is counted by the zero test
taken in that cycle. Compared in F+1 or later it misses and requests the old line again.

In every cycle the bank arbiter chooses the operation that drives the banks in the next cycle, so
a hit compared in cycle 4 is granted in cycle 4 and reads the banks in cycle 5. The order is: the
second beat of a two-beat read, a fill whose registered zero test is true, then waiter reads and
the read queue in turn. A hit in cycle 4 goes straight to the banks only while the read queue is
empty and no waiter is chosen. The arbiter never holds reads while a fill waits on its counter. A
read is granted only while the slice holds a return credit for each of its beats.

Line counters
~~~~~~~~~~~~~

A hit's increment is decided in cycle 4, held in a register and applied at the end of cycle 5, so
the decode of the 256 counters starts from a flop. A join in V is held and applied the same way,
at the end of V+1. The read's last beat decrements the counter when it is loaded into the return
register (end of cycle 6, or end of cycle 7 for a two-beat read). A held increment and a decrement
of one line in the same cycle cancel. No increment or decrement falls on a line in the cycle in
which V loads it, and the RTL asserts this.

A counter is read in two places, and each read adds the changes that the counter has not yet
taken, so a lookup never waits for a recent hit on its line.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - reader
     - when
     - what is added to the stored counters
   * - outcome of cycle 4
     - read in cycle 3 for the sets of both queue heads, the issued one registered
     - that cycle's held increment, decrement and load of the set's lines in cycle 3, and the
       increment held from the lookup compared in the cycle before in cycle 4
   * - zero test of a fill
     - taken every cycle for the fill's set and registered, used by the arbiter in the next cycle
     - the held increment, the decrement, and a hit on the set compared in the same cycle

For a hit on line X compared in cycle C, a lookup of X compared in C+1 sees the hit through the
held increment in its cycle 4, one compared in C+2 through the cycle-3 addition, and later ones in
the stored counter. A fill on X's way sees the hit in the test taken in C and in C+1, and in the
stored counter from C+2.

A lookup that would take a line's counter or an entry's waiter count past 15 goes to the replay
queue, so neither wraps, and the count loaded at V plus a join in V never exceeds 15.

Two-beat reads
~~~~~~~~~~~~~~

A two-beat read holds the banks for cycles 5 and 6. No fill and no other read is given the banks
in cycle 6, and the line's counter is decremented only when the second beat is loaded into the
return register at the end of cycle 7. A fill waiting on that line finds its registered zero test
true in cycle 8 at the earliest and writes in cycle 9. A fill or a read of another line may take
the banks in cycle 7, because the banks capture it on the same edge that loads the second beat.

Fills with an unknown id
~~~~~~~~~~~~~~~~~~~~~~~~

An MSHR entry is waiting from the cycle in which its miss request leaves on ``ms_valid`` until its
fill enters the fill register. A fill whose entry number is not waiting, or is not below
``MSHR_ENTRIES``, is dropped in the fill register without touching the banks, tags or counters. Its
slice fill credit is returned, the top has already returned its L2 fill credit, and the slice's
sticky ``ctl_fill_error`` is set. ``rst_n`` alone clears it.

Completion and throughput
-------------------------

A wave is 1 to 8 quads, sent in order with ``req_quad`` counting from 0 and ``req_last`` on
the last. The distributor takes a slot for every quad, including one with no valid lane. A quad is
complete when all its valid lanes are written, and a wave is complete when its last quad has
been accepted and its count of lanes still to be written is zero. Complete waves enter the return queue in the order of
completion, and the scheduler reads a wave's quads in ``req_quad`` order, one slot read a cycle.
A queue entry holds the wave's first slot and that quad's last bit beside the wave, and the staged
quad's last bit is held beside its slot (each slot's link to the next quad keeps the next quad's
last bit), so the decision to take the next wave starts from flops.

The return port holds a register and one skid entry. Its room for the data of the read in flight
is a flop (the skid entry is empty), so ``ret_ready`` reaches only the port's own registers. Reads
are issued without waiting for room. A read whose data finds the skid entry full is dropped, and
its slot is read again in the same cycle ahead of the staged quad, so the quads still leave in
order. When ``ret_ready`` rises after a stall the port register and the skid entry leave in two
consecutive cycles and the re-read quad follows in the next, without a gap. A slot is freed when
the port takes its quad into either entry, and a wave entry when its last quad is taken.

The stated workload offers one quad a cycle with four valid lanes, 1 to 4 distinct lines a quad
(2.0 on average), lines spread evenly over the slices, 10% of line lookups missing (half of those
to lines already pending) and 120 cycles from ``l2_req_valid`` to the matching fill. At the
required 0.85 quads a cycle the block carries these rates.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - quantity
     - derivation
     - rate a cycle
   * - lookups per slice
     - 0.85 x 2.0 / 4
     - 0.43
   * - L2 requests (block)
     - 0.85 x 2.0 x 0.10 x 0.5
     - 0.085
   * - fills per slice
     - 0.085 / 4
     - 0.021
   * - return beats per slice (2.4 beats a quad)
     - 0.85 x 2.4 / 4
     - 0.51
   * - writes per slot-array lane, and slot reads
     - 0.85 x 1
     - 0.85

The issue FIFOs absorb quads whose lines share a slice, so the distributor takes a quad every
cycle while no target FIFO is full. An L2 request credit returns when L2 takes the request, so
the 8 credits are held only for L2's queueing delay and never limit the 0.085 requests a cycle.

A hit wave of 8 quads holds each slot for about 19 cycles (allocation in cycle 1 to the read of
its quad, averaged over the wave). On an otherwise idle block, a one-quad wave whose line misses
returns 148 cycles after its quad's acceptance. The miss request leaves the slice in cycle 6,
``l2_req_valid`` is high in cycle 8 and ``l2_fill_valid`` 120 cycles later, F follows 4 cycles
after that and V = F+4 (cycle 136). The waiter is granted the banks in V+2 and reaches
``ret_valid`` 9 cycles after its grant, as a hit does. That is 134 cycles more than a hit. A
lookup that joins a pending line waits on average half that. An 8-quad wave makes 16 lookups, so:

.. list-table::
   :header-rows: 1
   :widths: 46 16 18 20

   * - wave
     - share
     - slot hold
     - contribution
   * - no miss (0.9^16)
     - 0.185
     - 19
     - 3.5
   * - at least one allocating miss (1 - 0.95^16)
     - 0.560
     - 153
     - 85.7
   * - only misses that join pending lines
     - 0.255
     - 86
     - 21.9
   * - mean
     -
     -
     - 111

By Little's law 0.85 x 111 = 94 of the 128 slots are in use. An MSHR entry is held from the end
of cycle 4 to the end of V+1, about 133 cycles, so each slice holds about 0.021 x 133 = 3 of its
8 entries and about 4 of its 32 waiters. The slots therefore bind first under misses. With four
lines a quad the same count gives 0.85 x 138 = 117 slots, and the workload4 run
reports the rate reached there (no limit applies).

Return credit loop
~~~~~~~~~~~~~~~~~~

A slice spends one return credit for each beat when the arbiter grants a read, and gets it back
when the top has written every lane of the beat. For a hit that reads the banks at once:

=========== ========================================================================
cycle       event
=========== ========================================================================
4           read granted for cycle 5, credit taken
5           bank read
6           beat loaded into the return register (slice port register)
7           beat crosses to the top and is loaded into a return buffer entry
8           lanes granted, slot write, entry freed, ``rt_credit`` flop set
9           pulse crosses and is registered at the slice port
10          registered pulse counted, and a read granted in this cycle may spend it
=========== ========================================================================

The slice counts a returned credit in the cycle after the pulse reaches its port. Its arbiter
checks a grant against the stored count plus the registered pulse, and the stored count takes the
pulse at the end of the same cycle, so the credit is usable two cycles after its entry is freed.
The loop from grant to reuse is 6 cycles without lane contention. When two entries of one slice
are freed in the same cycle, the top sends the second pulse a cycle later.

Each slot-array lane is written 0.85 times a cycle by four slices, so a beat waits about 3 cycles
for its lanes (an estimate from the lane load, not a measurement). ``RETURN_CREDITS`` = 6 then
compares with the loop as follows, at the 0.51 beats a cycle of the stated workload.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - case
     - loop (cycles)
     - entries in use
     - beats a cycle on 6 credits
   * - no lane contention
     - 6
     - 3.1
     - 1.0
   * - mean lane wait of 3 cycles
     - 9
     - 4.6
     - 0.67
   * - one more register on each slice crossing, with the lane wait
     - 11
     - 5.6
     - 0.55

Six entries cover the mean use with room for a two-beat read. Two entries would limit a slice to
2 beats every 6 cycles (0.33 a cycle) without any contention, which caps the block at
0.85 x 0.33 / 0.51 = 0.56 quads a cycle. An extra register on each crossing leaves no room for
bursts.

The lookup link is counted in the same way and its loop is shorter. The top takes a lookup credit
when it launches a lookup in cycle 1. The slice sends ``lk_credit`` when the lookup leaves its
port register or lookup queue for cycle 3, so the pulse crosses in cycle 4 and is registered in the
top, and a launch in cycle 5 may spend it. The loop is 4 cycles, so ``LOOKUP_CREDITS`` = 6 carry
one lookup a cycle and leave two for lookups held in the slice's queue.

Control
-------

The registers are given in the interface specification (section AHB-Lite). They hold an ID, a
control register (invalidate, BIST start), a status register (busy, BIST done, BIST aborted, core
in reset, fill error) and the BIST result, one fail bit per macro.

Command crossing
~~~~~~~~~~~~~~~~

A command crosses from ``fab_clk`` to ``clk`` by a four-phase handshake. ``tc_ahb_regs`` raises
``cmd_req`` with ``cmd_code`` held stable. ``tc_bist_ctrl`` synchronizes the request in two
``clk`` flops, runs the command and, when it ends, raises ``cmd_ack`` only if the synchronized
request is still high. The fab side sees the acknowledge through two ``fab_clk`` flops and lowers
the request, and the core lowers the acknowledge once it sees the request low. The command is
complete on the fab side when the synchronized acknowledge reads low again. ``core_busy``,
``bist_done`` and ``fill_error`` cross through two ``fab_clk`` flops each. ``bist_result`` is
stable while ``bist_done`` is high and is sampled without a synchronizer one fab cycle after the
synchronized ``bist_done`` rises.

The fab-side synchronizers of ``cmd_ack`` and ``core_busy`` reset to 1, so after ``fab_rst_n`` no
command is accepted until the core's real state has crossed.

Core-in-reset flag
~~~~~~~~~~~~~~~~~~

``rst_n`` also drives a reset synchronizer on ``fab_clk`` whose output asserts the fab-side
core-in-reset flag at once, asynchronously. The flag then passes through two ``fab_clk`` flops
before any AHB logic uses it, so the logic never samples a signal that changes asynchronously.
These two flops reset to 1 on ``fab_rst_n``. A captured BIST result is held in a private register
and published in ``BIST_RESULT`` (with STATUS BIST done) only if the synchronized flag is still
clear three fab cycles after the capture. If the flag is set by then, or while a command is
outstanding, the command is abandoned, ``cmd_req`` falls and, for a BIST, STATUS BIST aborted is
set.

Invalidate
~~~~~~~~~~

``tc_bist_ctrl`` asserts ``hold_requests``, so ``req_ready`` falls at once, even inside a wave.
It waits for ``requests_held``, ``lookups_empty``, ``fills_empty`` and every ``slice_idle``, then
pulses ``slice_invalidate``, which clears every valid bit of every slice in one cycle. The hold
is released in the next cycle and the command is acknowledged. Returns continue throughout,
because invalidate does not wait for the slots. A quad already in the merge register is held
there, as the request port holds its own, and ``lookups_empty`` does not wait for it. A lookup
issued after the invalidate misses.

BIST
~~~~

A BIST first asserts ``hold_after_last``: the request port takes quads until it has taken one
with ``req_last`` (at once if no wave is open) and then holds ``req_ready`` low. The controller
waits until requests are held, the merge register and every lookup and fill have drained, every
slot is free and the return port is empty, however long ``ret_ready`` stays low. The skid entry is
full only behind a full port register, so ``ret_valid`` low means both are empty. It then
raises ``bist_active``, which holds ``ret_valid`` low and switches the top's BIST multiplexers,
and pulses ``slice_bist_start`` and ``top_bist_start`` in the same cycle.

Every engine runs March C- with a solid and a checkerboard background, 20N operations, one per
macro a cycle, with ``LATENCY`` = 2 (address in cycle N, compare register loaded at the end of
N+1).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - macros
     - engine per
     - compared in
     - rows (N)
     - cycles (20N)
   * - banks 0 and 1, then banks 2 and 3
     - slice, MACROS = 2
     - the two return-register lanes
     - 256
     - 2 x 5,120
   * - tag arrays 0 and 1
     - slice, MACROS = 2
     - capture registers on the tag outputs
     - 64
     - 1,280
   * - slot arrays 0 to 7
     - top, MACROS = 8
     - return port data register
     - 128
     - 2,560

During the first pass the lane multiplexer steers bank 0 to return-register lane 0 and bank 1 to
lane 1, and during the second pass banks 2 and 3. Every bank under test is compared in every read
cycle. The tag and slot arrays run in parallel with the first pass. When both passes end the slice
clears every valid bit and raises ``ctl_bist_done`` with its six fail bits. ``tc_bist_ctrl``
gathers the 32 fail bits once every slice and the top engine are done, raises ``bist_done`` and
acknowledges the command.

The figure ``bist_cycles`` counts core cycles from the cycle in which ``tc_bist_ctrl`` sees the
synchronized BIST request to the cycle in which ``bist_done`` rises. On an idle block it is
2 x (5,120 + 2) = 10,244 plus the quiesce, start, pass change and gathering, which take fewer
than 20 cycles. The limit is 20,000. Under traffic the quiesce adds the time to finish the open
wave and return every complete one. At the ports, a BIST on an idle block with no quad offered
holds ``req_ready`` low for one cycle fewer than ``bist_cycles`` (10,259 cycles), from the second
cycle after the synchronized request is seen to the cycle in which ``bist_done`` rises, and so
within the same limit.

Macro numbering in ``BIST_RESULT``: slice s data bank b is bit 6s+b, slice s tag array t is bit
6s+4+t, top slot array m is bit 24+m.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - clock
     - period
     - domain
   * - clk
     - 909 ps (func, bist), 10 ns (shift)
     - everything except the AHB registers
   * - fab_clk
     - 2.5 ns (func, bist), 10 ns (shift)
     - ``tc_ahb_regs`` and the fab side of the crossings

The two clocks are asynchronous. In shift mode the tester drives both clock ports at 100 MHz, so
no clock multiplexer sits in either tree.

``rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously at the port and released
through ``tc_reset_sync`` (two flops). Every other flop resets synchronously from the synchronized
reset of its domain, so every flop can be a scan flop. The slice's ``rst_n`` is the top's
synchronized core reset registered once more in the top, so a slice enters and leaves reset one
cycle after the top. ``test_mode`` bypasses the reset synchronizers and enables every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - case analysis
     - paths timed
   * - func
     - scan_en = 0, test_mode = 0, bist_active = 0
     - functional paths
   * - bist
     - scan_en = 0, test_mode = 0, bist_active free
     - BIST and functional paths into and out of every macro, and the paths that
       ``bist_active`` launches when a BIST starts or ends
   * - shift
     - scan_en = 1, test_mode = 1
     - scan chains at 10 ns

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone drops every quad, lookup, miss, fill, slot and wave, and clears every valid bit,
line counter, credit count and the fill error. ``req_ready``, ``ret_valid``, ``l2_req_valid`` and
``l2_fill_credit`` are low from the first ``clk`` edge at which the synchronized reset is seen. A
quad offered at that edge is not taken. ``rst_n`` is shared with this cache's L2 client port: L2
sends no fill for a request that it accepted before ``rst_n`` fell, and both sides restart their
credit counts (8 request credits in the block, 4 fill credits in L2) when it is released.

The AHB side keeps running. STATUS core in reset reads 1 from the second fab edge after ``rst_n``
falls until the fourth fab edge after it rises. A CONTROL write in that time ends with ERROR. A
command that was outstanding, including one written in the two fab cycles before the flag is
seen, is abandoned, and a BIST in progress ends as aborted. BIST done and ``BIST_RESULT`` keep
their values.

Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, the top leaves reset at edge 3,
the slices at edge 4, and ``req_ready`` rises at edge 4 (edge 5 if ``rst_n`` rose inside the
synchronizer's setup window).

Reset of the fabric side alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fab_rst_n`` alone clears the AHB registers, the published result, BIST done and aborted and the
fab side of the crossings. ``cmd_req`` falls. A command already running in the core completes
there but is not acknowledged, because its request is low when it ends. A BIST result produced
after the reset is not published, because no command is outstanding on the fab side. Requests,
returns and L2 traffic are not affected.

Counting the first ``fab_clk`` edge after ``fab_rst_n`` rises as edge 1, the slave leaves reset
at edge 3. An access whose address phase ends before that completes with OKAY, reads 0 and
changes nothing. STATUS busy and core in reset read 1 until edge 4, when the core's state has
crossed, and a CONTROL write until then ends with ERROR.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles and at least 8 ``fab_clk`` cycles.
``fab_rst_n`` must be low for at least 8 ``fab_clk`` cycles. Both may be applied together or
alone, in any phase. The lengths come from the longest chain that each reset must clear while it
is low.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - what must be clear
     - how long it takes after the reset falls
     - edges
   * - top flops, core synchronizers
     - reset synchronizer asserts at once, synchronous reset on the next edge
     - 1 clk
   * - slice flops
     - registered slice reset, then the slice's synchronous reset
     - 2 clk
   * - L2 client port, credit restart
     - L2's client port, reset by the same ``rst_n``, must be silent (no fill, no request
       credit) from the 12th clk cycle after the fall. The top's fill path (L2 input register,
       fill buffer, send choice) is held in its synchronous reset from the first edge, so an
       earlier pulse goes no further, and a fill already dispatched clears in a slice two edges
       behind the registered slice reset. Four cycles beyond L2's 12 cover the longest of these
       chains ahead of the release. Both credit counts then restart with nothing in flight on
       either side.
     - 12 + 4 = 16 clk
   * - core-in-reset flag seen by AHB logic
     - asynchronous set, then the two extra flops
     - 2 fab
   * - outstanding command abandoned, ``cmd_req`` low
     - one edge after the flag is seen
     - 3 fab
   * - stale BIST done cleared from the fab side
     - core clears ``bist_done`` within 1 clk, the fab synchronizer can still present a rise at
       edge 2, the private capture follows at edge 3 and its publication check at edge 6
     - 6 fab
   * - margin
     - one edge for the arbitrary phase of the fall, one for a metastable first synchronizer stage
     - 8 fab

For ``fab_rst_n``, the fab flops clear at the first edge after the synchronizer asserts, and
``cmd_req`` is low from then. The core sees the request low within 3 ``clk`` cycles and lowers a
raised acknowledge in the next, which is under 2 fab cycles. The synchronizers that reset to busy
hide the rest. Everything is clear within 3 fab edges, and the 8-cycle figure is kept equal to the
core reset's fab figure, so a tester applies one length to both.

Scan
----

Scan flops are inserted by the project's own script, because the kit's ``scan_replace`` fails on
ASAP7. A chain holds at most 300 flops, stays inside one slice or inside the top, and never mixes
``clk`` and ``fab_clk`` flops. The top's ``fab_clk`` flops (about 150) form their own chain. The
widths come from ``tc_pkg``: ``SLICE_SCAN_CHAINS`` = 28 chains per slice, ``TOP_SCAN_CHAINS`` = 76
in the top, ``SCAN_PORTS`` = 76 + 4 x 28 = 188 for ``scan_in`` and ``scan_out``, with the top's
chains first. They are set from the first synthesis at about 250 flops a chain and fixed at RTL
freeze. A slice has about 7,000 flops, 250 a chain. The top's first synthesis counted 18,157
flops, which need at least 61 chains at 300 flops. Seventy-six chains, one of them the
``fab_clk`` chain, give about 240 flops a chain and leave room for chains that are cut by
region.
The RTL declares the ports at that width with the outputs tied low, and placement stitches the
chains.

Floorplan
---------

Outline and regions
~~~~~~~~~~~~~~~~~~~

The die is 643.2 x 150.7 um (4.3 to 1), between the texture address unit on the north and the
filter unit on the south. The slices fill the core's height, which stands one row in from the
north and south edges. From west to east the die holds:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - region
     - width (um)
     - contents
   * - west end
     - 19.8
     - AHB registers, crossings, reset synchronizers, BIST control
   * - slice 0 (R0)
     - 111.5
     -
   * - channel
     - 10.0
     -
   * - slice 1 (R0)
     - 111.5
     -
   * - center region
     - 141.3
     - request port, distributor and issue FIFOs, return crossbar, scoreboard, return port,
       slot-array BIST engine, fill register stage, and the eight slot arrays in two rows of four
       along the south edge with their pins facing the logic
   * - slice 2 (MY)
     - 111.5
     -
   * - channel
     - 10.0
     -
   * - slice 3 (MY)
     - 111.5
     -
   * - east end
     - 16.3
     - L2 port registers, miss arbiter and fill buffer

Slices 2 and 3 are mirrored, so every slice's lookup, return, miss and control pins face the
center. The request pins sit on the north edge above the center region and the return pins on the
south edge below it. L2 pins are on the east edge, the fill data at its south end, then the fill
valid, id and credit, and the requests at its north end, level with the fill order logic that
placement puts in the center region's north half. AHB-Lite, clocks, resets and test pins are on
the west edge. The channels are plain and within the 12 um limit. Soft placement blockages keep
logic out of them, so that only repeaters of the wires over the slices are legalized there.

Slice
~~~~~

A slice is 111.456 x 150.12 um. Its height follows from the block's 4.5 to 1 outline, and its
width from the 54% starting utilization on the synthesized netlist. The four banks stand in one
row along the south edge in the order 0, 2, 1, 3 from west to east, so that each pair that shares
a return lane faces one logic column: banks 0 and 2 face the west column and banks 1 and 3
the east column (banks 0 and 1 are placed R180, banks 2 and 3 MX). The east column is 23.4 um
wide and the west one 16.9 um, since the read data of banks 1 and 3 and the line counters' nets
climb through the east column's top into the north strip. The tag arrays stand at the
west end of the north strip, which runs from 86.4 um to the north edge. The banks block M1 to M4,
so east-west traffic inside the slice runs in the north strip. The bank read data and the lane
multiplexer are fenced into a band of 20 rows along the bottom of the north strip, east of the tag
arrays, where the four banks' words meet. The fill pins lie on the south edge on M5 under the
top's fill bus, each bank's 128 bits beside its column. Lookup, return, miss and control pins
lie on the center-facing edge on M4.

Starting utilization is the standard-cell area after synthesis (with taps and scan flops) over
the core area left free by macros and their 1.08 um halos. The floorplan scripts also print the
tools' figure, which counts the macros. The figures below come from the floorplan stage of the
slice's synthesized netlist (38,926 cells, 5,034 flops).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - core, 111.02 x 149.58
     - 16,607
   * - four banks and two tag arrays with halos
     - 7,135
   * - row area left free
     - 9,509
   * - cells after synthesis, with scan flops
     - 5,043
   * - taps
     - 65
   * - starting utilization, (5,043 + 65) / 9,509
     - 53.7%
   * - tools' figure, (5,108 + 6,086 of macros) / 16,607
     - 67.4%

Center region
~~~~~~~~~~~~~

The center region's width follows from the cell area of the units that it holds, counted on the
scan netlist at the floorplan. It holds the eight slot arrays with their 1.08 um halos and the
12.96 um logic channel inside each pair (4 x 31.84 x 35.76 um), and its cells at 55% of the
remaining area.

============================================================ ============
item                                                         value
============================================================ ============
cells of the center units, 13,783 scan flops among them      9,156 um2
area for them at 55%                                         16,647 um2
slot arrays with halos and pair channels                     4,554 um2
width, 21,201 um2 / 150.1 um                                 141.3 um
============================================================ ============

The east end holds the L2 port's 1,258 um2 of cells, which need 15.2 um at 55%, so it keeps the
least width of 16 um. The west end's units take 99 um2, and its 20 um are set by the AHB-Lite,
clock and test pins along the west edge. The floorplan script prints these figures, and the
region's utilization after placement confirms them.

The end regions are the free rows nearest to the pins of slices 0 and 3, which face the plain
channels. Global placement therefore draws the outer slices' return entries into them, and they
stay there. Moved into the center region after global placement, they brought its rows to a
density at which the first detailed-route pass left more than twice the violations, so that move
is only an option of the placement stage. The return port's, the slot BIST's, the scoreboard's and
the request port's cells are always moved back into the center region, since their pins, the slot
arrays and the logic that they serve stand there.

Layers and buses
~~~~~~~~~~~~~~~~

Slices route on M1 to M5 and own no higher layer. The top routes on M1 to M7 and owns M6 and M7
over the slices. M6 (horizontal, 64 nm pitch) has 2,350 tracks across the 150.7 um height. Over an
inner slice it carries the fill bus (521), the outer slice's return (271), lookup (60) and miss
(46) buses and the outer slice's control and scan wires, about 1,000 tracks. The fill bus runs
from the east end along the whole length with a register stage in the center region. If global
routing shows overflow on M6 over the inner slices, the fill bus is sent to the slices in two
256-bit beats.

The slices' fill pins stand along their south edges. Driven as one net for all four slices, each
fill bit ran along the south edge from one slice's pin to the same pin of its neighbour, and the
lowest M6 rows over the channels overflowed. The floorplan therefore gives every bit two buffers
on each side of the center region: one at the center region's edge, which drives the inner
slice's pin and the second buffer, and one in the channel, which drives the outer slice's pin.
Both stand at a height of the bit's own, in the band below 84 um, under the outer slices' link
pins, ordered like the fill registers. Each bit then runs on M6 at that height and drops on M7 to
its pins. The 2,048 buffers are fixed, and the nets that they drive are kept from repair.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The core clock enters at ``clk`` on the west edge. Its trunk is placed by the clock tree stage's
own script, and the tree builder grows only the trees below the trunk's taps. The trunk runs
eight rows below the north edge, along the line of the slices' clock pins, which sit on M5 at the
middle of each slice's north edge. Three feed buffers carry the clock from the pin through the
channel between slices 0 and 1 to the middle of the center region. There one buffer drives the
trunk's west and east halves, which end in buffers at the center region's edges and in the two
channels. All trunk buffers are BUFx16f (LVT).

Each slice pin has a tap buffer of its own, about 56 um from the pin: slices 1 and 2 at the
center region's edges and slices 0 and 3 in the channels. The top's own sinks are grouped by
region (west end, center region, east end) and by kind, and each group has a tap buffer at the
middle of its sinks, fed from the nearest trunk node.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kind
     - tree below the tap
   * - ungated registers
     - built by the tree builder
   * - clock gates with more than 16 registers
     - built by the tree builder to the gates, and from each gate to its registers
   * - clock gates with 16 registers or fewer
     - built to the gates, which are sized to x4 and drive their registers directly

A gate whose registers lie in more than one region first moves to the region of its largest share.
A share of at most 64 registers in another region moves into the gate's region, and a larger one
gets a copy of the gate with the same enables. A gate with more than 64 registers is then split
into gates of at most 64 along its registers' longer extent, each beside its share. A gate's
enable is checked at its clock pin, which stands ahead of its whole tree, so a shallower tree
leaves the enable path more time, and a copy far from the enable logic leaves it less. The memories' clock gates hang one level above the leaf net of their nearest
register. ``fab_clk`` has a tree of its own from its pin.

A slice's registers sit 264 ps (150 ps at the fast corner) behind its clock pin. Delay buffers
ahead of each tap line up the mean clock arrival of each group's registers, and of each slice's
registers behind its pin, with the latest group at the slow corner. A tap of gates with trees is
lined up by its latest gate rather than by its mean, since delay can make a gate later but never
earlier. A gate with a tree whose registers come at least 15 ps earlier than the target then gets
delay buffers ahead of its own clock pin.

Power and IR drop
-----------------

Macro power follows the kit's Liberty: 2.69 pJ (1.345 pJ rise plus 1.345 pJ fall) for each cycle
of each clock pin that toggles, or 2.96 mW for a pin that toggles every cycle at 1.1 GHz, plus
0.13 mW of leakage per macro. With per-port gating the macros take the following. All macro
figures are estimates, because they rest on the kit's abstract SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - macro
     - clock activity
     - power (mW)
   * - data bank
     - 0.5 accesses a cycle
     - 1.6
   * - data bank
     - one access a cycle (BIST)
     - 3.1
   * - tag array
     - read 0.43, written 0.02 a cycle
     - 1.5
   * - slot array
     - written and read 0.85 a cycle each
     - 5.2
   * - 1R1W array, ungated
     - both pins every cycle
     - 6.1

The requirements' 1.0 mW for a 1R1W macro is therefore low for the slot arrays and tag arrays,
which are planned at their Liberty figures. The requirements' 3.0 mW for a 256x128 macro is above
a data bank's Liberty figure at the workload, so static IR drop is judged with every data bank at
no less than 3.0 mW, at both levels and whatever the activity: sign-off adds 3.0 mW to each bank's
Liberty power at the workload, the BIST check raises each bank to 3.0 mW, and the top takes each
slice at its own power so counted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - level
     - estimate
     - static IR-drop share
   * - slice
     - 19 mW of macros (each data bank at its Liberty power plus 3.0 mW) and about 17 mW of
       logic, 35 mW
     - 1.0% of VDD
   * - top
     - 42 mW of macros and about 40 mW of logic and clock, plus four slices, about 220 mW
     - 2.0% of VDD

The two shares add to the 3% limit, because a slice's drop adds to the top's at the slice's supply
pins. The slice grid uses M1 and M2 followpins and M5 straps, which land on the memories' M4 supply
pins, and its supply pins are the M5 straps. The top grid owns M6 and M7 over the whole block, with its own M1, M2 and M5
in its rows, and its supply pins are the M7 straps. The layers above M7 belong to the chip, so
the top's signal, clock and supply nets all stop at M7. M6 straps are narrow over the slices,
where M6 carries the buses, and M7 straps carry the current across the block. The slot arrays put
42 mW on 2,950 um2 with their halos (about 14 W/mm2) in the center region. Via stacks reach every
slice's M5 straps. During BIST a slice runs two banks and both tag arrays at one operation a cycle (about 13 mW of macros) and the top runs its
eight slot arrays (about 25 mW), close to the workload's macro power, so BIST needs no separate
grid.

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - value
   * - levels
     - ``tc_slice``, ``tc_top``
   * - modes
     - ``func``, ``bist``, ``shift``
   * - clocks
     - ``clk``, ``fab_clk``
   * - routing layers
     - ``tc_slice`` M1 to M5, ``tc_top`` M1 to M7
   * - port budgets (func, bist)
     - ``req_*`` and ``ret_*`` 364 ps, ``l2_*`` 500 ps, ``ahb_*`` 1.25 ns, counted from the mean
       clock arrival, hold side 0 ps
   * - port budgets (shift)
     - 3.0 ns on every port
   * - macro paths
     - 40 ps of setup slack beyond the common target into and out of every macro
   * - static IR drop
     - ``tc_slice`` 1.0%, ``tc_top`` 2.0%
   * - bench figures
     - ``FIGURE quads_per_kcycle`` (at least 850), ``FIGURE hit_latency_cycles`` (at most 16),
       ``FIGURE bist_cycles`` (at most 20,000)

The testbench has these runs, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - workload
     - the stated workload, a hit-only phase of two-line quads first; prints
       ``quads_per_kcycle`` and the cycles in which a miss waits on an L2 credit; gives the
       activity for power
   * - workload4
     - the same with four lines a quad; prints its rate
   * - latency
     - idle block, one-quad and 8-quad all-hit waves, one-beat and two-beat lines; prints
       ``hit_latency_cycles``. A one-line miss on an idle block must return 19 cycles after
       ``l2_fill_valid`` in every slice (F four cycles after it, then the fill and waiter rows of
       the Fills table and the hit pipeline)
   * - bist
     - BIST on an idle block, every macro passing; prints ``bist_cycles`` and ends with the
       ``bist_fill`` run
   * - bist_fault
     - one forced fault in each data bank of a slice, a tag array and a slot array in turn,
       checking the fail bit of that macro alone
   * - bist_fill
     - both resets at their minimum length, then a BIST on the idle block with a fill of id
       0x08 (slice 0, entry ``MSHR_ENTRIES``) about 3,000 cycles after the start write. The
       fill's credit returns, fill error is set, and the BIST ends done with ``BIST_RESULT`` 0
       in the idle block's time. Every row of slice 0 then takes a new line and hits, and
       takes another line that evicts it
   * - resets
     - each reset alone and both together in mid-traffic, at the minimum length, with fills in
       flight, a miss reusing entry 0 after ``rst_n``, a request and an AHB access in the
       first cycle after each reset, and ``rst_n`` in the middle of a BIST March (STATUS reads
       aborted, ``BIST_RESULT`` 0, every line fetched again afterwards)
   * - reset_sweep
     - ``rst_n`` and ``fab_rst_n`` at minimum length from a random state and in every fab cycle of
       a command crossing and of the result capture and publication, with one macro failing
   * - invalidate
     - invalidate under traffic, CONTROL writes while busy and while the core is in reset, and in
       each slice an invalidate while misses are held in L2: STATUS stays busy until they are
       filled, and every line is fetched again afterwards
   * - fills
     - four back-to-back fills to one slice with reads in flight on every victim, fills with
       unknown ids, and every way of every set filled and hit, then four new lines a set that
       must all stay cached, so the replacement pointer visits every way
   * - races
     - lookups to the victim and to the filled line in every cycle around F, T and V, two-beat
       reads against a waiting fill, a fill whose victim is a line with fourteen waiters
       and a stream of hits behind its valid set, and, after a core reset, a fill that waits
       while its victim in way 1 of a set drains fourteen waiters at one read in five or six
       cycles
   * - replay
     - full MSHR, waiter store and replay queue, more than 15 lookups on one line, fills returned
       in order, and the waiter-limit sweep of model-checking cases 15 to 17 (fourteen one-lane
       quads on a cold line, a fifteenth at every offset from 4 cycles before to 16 after
       ``l2_fill_valid``, a sixteenth 1 to 3 cycles later)
   * - backpressure
     - ``ret_ready`` held low and released at random, a BIST started over three complete waves
       and half a wave

Every run also fails if ``scan_en`` rises, which the scan ports' multicycle paths in the
functional and BIST constraints rely on.

Model checking
--------------

.. include:: model_checking.rst
