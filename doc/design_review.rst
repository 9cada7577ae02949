Jadeite-TC design review
========================

The plan was reviewed against the requirements before design work began, and the changes made
since were reviewed the same way before the RTL. Each row gives a fault shown with a concrete
case, its severity, the fix now in the specification and what covers it. Bench runs are named
by their ``+test`` argument. The Murphi models are the message model (slice, top and L2 with
credits) and the slice model (one slice cycle by cycle), run by ``make model``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With no flow control into a slice, a second fill arrives while the first waits on its
       victim's counter and overwrites the fill register. The first line's waiters never
       replay, their waves never complete and the slots leak.
     - high
     - Fill credit per slice (one fill register). The top's four-entry fill buffer sends the
       oldest fill whose slice holds its credit, and ``l2_fill_credit`` returns when a fill
       leaves the buffer.
     - ``+test=fills``, message model
   * - 2
     - Clearing the victim's valid bit does not stop a hit already compared against it, whose
       increment shows a cycle late, so the fill writes under a live read. A lookup that read
       the old tag in the tag-write cycle and saw the valid bit set in the same cycle hits
       falsely.
     - high
     - Compare against the live valid bits (a reserved way is invalid), counter test no
       earlier than the cycle after the clear and counting a hit compared in the cycle of the
       clear, valid set one cycle after the tag write with the waiter count loaded at that edge.
     - ``+test=races``, slice model
   * - 3
     - One lookup per slice per cycle with no queue holds the distributor for two cycles when
       two lines of a quad share a slice, so 2.0 lines a quad cap the port at 0.80 quads a
       cycle with no miss.
     - high
     - Four-entry issue FIFO per slice; a quad is taken when all its target FIFOs have room.
     - ``+test=workload`` (hit-only phase, at least 850 quads a kcycle)
   * - 4
     - If a request credit returned only with its fill, 8 credits would carry 8/120 requests a
       cycle against the 0.085 needed, capping throughput at 0.67.
     - medium
     - A request credit is one entry of L2's request queue and returns when L2 takes the
       request.
     - ``+test=workload`` (counts cycles in which a miss waits on a credit)
   * - 5
     - Hit latency was undefined, and input registers in the macro wrappers made a hit 15
       cycles, not 12. Two benches could read 12 and 19 for the same 8-quad wave.
     - high
     - Logic drives the macro pins, the BIST compare reads functional registers, and
       ``hit_latency_cycles`` counts from the acceptance of a wave's last quad to its first
       ``ret_valid`` on an idle block (12, or 13 for a two-beat line, at the plan; 14 and 15
       since the top's timing changes, see row g).
     - ``+test=latency``
   * - 6
     - A BIST started with ``ret_ready`` low overwrote the slot rows of complete waves, or, if
       it waited for free slots after stopping mid-wave, never started.
     - high
     - BIST stops taking quads after the next ``req_last``, then waits for every slot to be free
       and the return port to be empty.
     - ``+test=backpressure``
   * - 7
     - A fill requested before a core reset arrives after it and is installed under the tag of
       a new miss that reused the same MSHR entry.
     - high
     - ``rst_n`` also resets L2's client port, which drops requests accepted before the reset.
       A fill for an entry that is not waiting is dropped, credited and sets the sticky fill
       error.
     - ``+test=resets`` (entry 0 reused after ``rst_n``), ``+test=fills`` (unknown id)
   * - 8
     - With the MSHR, waiter store and replay queue full, a lookup parks in the compare stage,
       and the entry it waits for can only be freed through that stage.
     - high
     - A lookup is issued only while the replay queue has room for it and for every lookup in
       cycles 3 and 4, so no lookup waits in cycle 4.
     - ``+test=replay``, slice model
   * - 9
     - A core reset just after BIST done lets the fab side record a cleared result as a pass.
       After a fabric reset alone, the old command's acknowledge answers a new request.
     - high
     - Core-in-reset flag set at once on the fab side, result captured only while it is clear,
       interrupted BIST reported as aborted, fab-side synchronizers reset to busy, core
       acknowledges only a request that is still high.
     - ``+test=reset_sweep``, ``+test=resets``
   * - 10
     - The kit's Liberty charges 2.69 pJ for every clock-pin cycle, so an ungated 1R1W array
       takes 6.05 mW, not 1.0 mW, and the block's power rises from 134 to 216 mW, which takes
       the IR margin.
     - high
     - Every macro clock pin gated by its port's enable; power and grid planned on the Liberty
       figures; the slot arrays' density over the center region named.
     - sign-off power and static IR at both levels (activity of ``+test=workload``), adding to
       at most 3.0%; a second IR run on the activity of ``+test=bist``
   * - 11
     - The plan put about 8,800 flops in a 60 um center region (62% of its free area before any
       gate) and gave the top 10 scan chains for about 12,000 flops.
     - high
     - Two-lane return beats, center region sized from its flop count, scan widths set from
       the first synthesis at about 250 flops a chain.
     - floorplan check of the center region's utilization after global placement; scan shift
       simulation of every chain at the declared width
   * - 12
     - Counting macros as the tools do, 54% of a slice leaves 1,414 um2 for 26,000 cells;
       without them it is 3,300 to 4,200 um2. The two readings are incompatible.
     - medium
     - Utilization is standard-cell area over the core less macros and halos; the scripts also
       print the tools' figure.
     - floorplan check, which prints both figures for the placed slice

Review of the changes before the RTL
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - a
     - Seventeen lookups wait on one pending line, so the 4-bit line counter loaded at the valid
       set wraps to 1, and the victim is overwritten while 16 reads are still outstanding.
     - high
     - A lookup that would take a waiter count or a line counter past 15 goes to the replay
       queue instead.
     - ``+test=replay``
   * - b
     - A lookup that joins the MSHR entry in the valid-set cycle is replayed like the other
       waiters but is left out of the count loaded at that edge. The counter stays one too low,
       and the last read takes it from 0 to 15, so the next fill to that way waits for ever.
     - high
     - The join in the valid-set cycle is counted. Its increment is applied at the end of the
       next cycle, before the first waiter read can decrement the counter.
     - ``+test=races``, slice model
   * - c
     - A two-beat read decrements its line counter after the first beat. A fill waiting on that
       line sees zero, takes the banks ahead of the second beat and overwrites the words it
       reads.
     - high
     - The banks are held for both beats, and the counter is decremented only when the second
       beat is in the return register.
     - ``+test=races``
   * - d
     - The return register has two lanes, so a BIST of four banks at once could compare only
       two of them, and the other two would never fail.
     - high
     - Banks tested in two pairs (0 and 1, then 2 and 3), each steered to the two return
       register lanes; 2 x 5,120 = 10,240 cycles plus the quiesce, under 20,000.
     - ``+test=bist_fault`` (a fault in each bank of one slice), ``+test=bist``
   * - e
     - A return credit comes back 6 cycles after it is taken, so two entries per slice carry at
       most 0.33 beats a cycle against the 0.51 needed, which caps the block at 0.56 quads a
       cycle.
     - high
     - Six return buffer entries per slice, the two oldest of each slice competing for free
       slot-array lanes with partial grants (letting all six compete cost about 12,000 cells of
       write multiplexers). The center region grows from 80 to 110 um and the outline to 614 um.
     - ``+test=workload``, ``+test=workload4``
   * - f
     - The fab-side core-in-reset flag is set asynchronously while the AHB logic samples it, so
       one decision can see it set and another clear in the same cycle, and a result may be
       published after a reset has started.
     - high
     - The flag passes through two ``fab_clk`` flops before use, and a captured result is
       published only if the synchronized flag is still clear three fab cycles later.
     - ``+test=reset_sweep``

Review of the top's timing changes
----------------------------------

The merge register, the registered wave lookup, the return port's skid entry, the carried
last-quad bit and the fill send choice (see Top RTL changes from the placement reports in the
run records) were reviewed against the requirements, the interface and the specification, case
by case and in simulation, before they were carried through the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - g
     - One all-hit quad on an idle block whose four lines fall in one slice returns 17 cycles
       after its acceptance (15 before the change), because the slice's lookup link launches one
       lookup a cycle and the fourth line's slot write then passes the added wave lookup.
     - high
     - Open. The specification counts lines that share a slice as contention for its lookup
       link and gives the rule (one cycle for each further line in the slice). Carrying the
       wave number with the slot through the slice would remove the wave lookup and bring the
       case back to 16, but it changes the slice's ports.
     - ``+test=latency`` (four, three and two lines in one slice, checked against the rule and
       kept out of ``hit_latency_cycles``)
   * - h
     - The specification's fill timing loaded the slice port register at the end of the send
       cycle, which gives F three cycles after ``l2_fill_valid`` where the RTL takes four.
     - low
     - The text names the fill bus register and the slice's fill register separately.
     - ``+test=latency`` (19 cycles from ``l2_fill_valid`` to ``ret_valid``)
   * - i
     - The reset-length table counted the chain of the L2 client port's last pulse without the
       new send choice, so its sum no longer matched the 16 cycles.
     - low
     - The row states that the top's fill path is held in reset from the first edge.
     - ``+test=resets`` at 16 cycles
