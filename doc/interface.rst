Jadeite-TC interface
====================

The block has four interfaces on the core clock ``clk`` (requests, returns, L2 and the
slices' internal links) and one on the fabric clock ``fab_clk`` (AHB-Lite). Every port is
registered next to its edge of the block. Widths that depend on a parameter are given with
the parameter from ``tc_pkg``. A cycle is a ``clk`` cycle unless it is called a fab cycle.

Clock, reset and test ports
---------------------------

=============== ===== ========================================================================
port            dir   description
=============== ===== ========================================================================
clk             in    core clock, 909 ps
rst_n           in    core reset, active low, asserted asynchronously, released through a
                      reset synchronizer; also resets L2's client port for this block
fab_clk         in    fabric clock, 2.5 ns, asynchronous to ``clk``
fab_rst_n       in    fabric reset and the bus's HRESETn, active low, same scheme on
                      ``fab_clk``
scan_en         in    scan shift enable
test_mode       in    bypasses reset synchronizers and enables every clock gate
scan_in         in    ``[SCAN_PORTS-1:0]``: top chains first, then ``SLICE_SCAN_CHAINS`` for
                      each slice 0 to 3
scan_out        out   same order as ``scan_in``, tied low in the RTL
=============== ===== ========================================================================

``rst_n`` must be low for at least 16 ``clk`` cycles and at least 8 ``fab_clk`` cycles, and
``fab_rst_n`` for at least 8 ``fab_clk`` cycles. Either may be applied alone or with the other,
in any phase of either clock. Below, edge n after a reset means the n-th rising edge of the
reset's clock after the reset port rises. An AHB-Lite transfer that ``fab_rst_n`` cuts has no
defined outcome. ``scan_en`` and ``test_mode`` are low in functional operation and BIST.

Requests
--------

A transfer happens at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both
high and ``rst_n`` is high. ``req_ready`` is a flop output and does not depend on ``req_valid``
in the same cycle. ``req_valid`` may fall without a transfer.

================ ===== =====================================================================
port             dir   description
================ ===== =====================================================================
req_valid        in    a quad is offered
req_ready        out   the block takes the quad offered in this cycle
req_lane_valid   in    ``[3:0]``, lane i carries a texel
req_line         in    ``[159:0]``, lane i's 40-bit line address at bits ``40i+39:40i``
req_word         in    ``[7:0]``, lane i's 16-byte word select at bits ``2i+1:2i``
req_wave         in    ``[7:0]``, wave tag, returned unchanged
req_quad         in    ``[2:0]``, quad number in its wave, 0 for the first
req_last         in    last quad of the wave
req_info         in    ``[23:0]``, sampled with quad 0 and returned with every quad
================ ===== =====================================================================

A wave is 1 to 8 quads, sent in order with ``req_quad`` counting from 0, and no quad of
another wave is sent before ``req_last``. Cycles without a transfer (``req_valid`` or
``req_ready`` low) may separate the quads of a wave. A quad with no valid lane is legal and
completes at once. The bits of an invalid lane are ignored. The wave tag is not interpreted: two
waves in flight may carry the same tag.

``req_ready`` is low while ``rst_n`` is low, from the first ``clk`` edge at which the
synchronized reset is seen. It rises at edge 4 after ``rst_n`` (edge 5 if ``rst_n`` rose inside
the synchronizer's setup window). It also falls when the block runs out of slots, wave entries
or issue FIFO space, during an invalidate, and during a BIST (see Commands and requests).

Returns
-------

A transfer happens at a rising edge of ``clk`` at which ``ret_valid`` and ``ret_ready`` are both
high.

================ ===== =====================================================================
port             dir   description
================ ===== =====================================================================
ret_valid        out   a quad is offered
ret_ready        in    the filter unit takes it
ret_data         out   ``[511:0]``, lane i's 16-byte texel at bits ``128i+127:128i``
ret_lane_valid   out   ``[3:0]``, copy of the quad's ``req_lane_valid``
ret_wave         out   ``[7:0]``, copy of ``req_wave``
ret_quad         out   ``[2:0]``, copy of ``req_quad``
ret_last         out   copy of ``req_last``
ret_info         out   ``[23:0]``, the wave's ``req_info``
================ ===== =====================================================================

Lane i of ``ret_data`` holds bytes ``16w`` to ``16w+15`` of line ``L``, where ``L`` and
``w`` are lane i's line and word select in the request. Data of an invalid lane is not
specified. A wave is returned whole, its quads in ``req_quad`` order without a gap of
another wave, once every one of its quads has all its texels. Waves leave in the order in
which they complete, which need not be the order in which they arrived. Once
``ret_valid`` is high the outputs hold until the transfer. From the first quad of a wave to
its last, ``ret_valid`` stays high, so the quads of one wave are offered in consecutive cycles
whenever ``ret_ready`` is high.

The data returned for a line is the line as L2 delivered it in the fill that installed it. The
cache has no write path, so L2 must return the same data for a line on every fill. When texture
memory changes, the cache is invalidated first.

``ret_ready`` may stay low for any time. The block then holds the offered quad, keeps every
other complete wave in its slots and goes on taking requests while slots remain. Nothing is
dropped. ``ret_valid`` is low while ``rst_n`` is low (a quad offered when the reset falls is
withdrawn) and while a BIST runs. While ``ret_valid`` is low the other return outputs have no
defined value, including after a reset.

The hit latency on an idle block, measured from the transfer of a wave's last quad to the wave's
first ``ret_valid``, is given in the specification (section Hit pipeline).

L2
--

=============== ===== ======================================================================
port            dir   description
=============== ===== ======================================================================
l2_req_valid    out   a miss request, one cycle, sent only while a request credit is held
l2_req_data     out   ``[47:0]`` = {id[7:0], line[39:0]}; id = {slice[1:0], entry[5:0]}
l2_req_credit   in    one-cycle pulse, returns one request credit; the block starts with 8
l2_fill_valid   in    a fill, one cycle, sent only while L2 holds a fill credit
l2_fill_id      in    ``[7:0]``, the id of the request that it answers
l2_fill_data    in    ``[511:0]``, the 64-byte line, byte 0 at bits 7:0
l2_fill_credit  out   one-cycle pulse, returns one fill credit; L2 starts with 4
=============== ===== ======================================================================

A request credit stands for one entry of L2's request queue and returns when L2 takes the
request, independent of the fill. A fill credit stands for one entry of the block's fill
buffer and returns when the fill leaves the buffer for its slice. L2 answers every request
with exactly one fill, in any order. The block sends at most one request a cycle and never two
outstanding requests for one line. The slice bits of a request's line address equal the id's
slice field.

``rst_n`` also resets L2's client port. L2 sends no fill for a request that it accepted before
``rst_n`` fell, and sends no fill and no request credit from the 12th cycle after ``rst_n``
falls until it rises. Both credit counts restart from 8 and 4 when ``rst_n`` is released.
``l2_req_valid`` and ``l2_fill_credit`` are low while the block is in reset, and
``l2_fill_valid`` and ``l2_req_credit`` are ignored then.

A fill whose id names an entry that is not waiting (never allocated, already filled, or at or
above ``MSHR_ENTRIES``) is dropped, its fill credit is returned as usual, and the sticky fill
error bit (STATUS bit 4) is set. The dropped fill changes no data, tag or counter. The entry's
state is judged when the fill enters the slice's fill register, so a fill whose entry has
become waiting by then is taken as that entry's fill.

AHB-Lite
--------

=============== ===== ======================================================================
port            dir   description
=============== ===== ======================================================================
ahb_sel         in    HSEL
ahb_addr        in    ``[11:0]``, HADDR
ahb_trans       in    ``[1:0]``, HTRANS; NONSEQ and SEQ start a transfer
ahb_write       in    HWRITE
ahb_size        in    ``[2:0]``, HSIZE; registers are read and written as 32-bit words
ahb_wdata       in    ``[31:0]``, HWDATA, in the data phase
ahb_ready       in    HREADY of the bus
ahb_readyout    out   HREADYOUT
ahb_rdata       out   ``[31:0]``, HRDATA
ahb_resp        out   HRESP, 0 OKAY, 1 ERROR (two-cycle response)
=============== ===== ======================================================================

A transfer is addressed to the block when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are
high at the end of its address phase. The register is selected by ``ahb_addr[11:2]``. Reads
return the whole word whatever ``ahb_size`` is, as the register stood in the last cycle of the
read's address phase (``ahb_rdata`` is registered at the edge that ends it). A write to CONTROL
carries command bits only if its size and address cover byte 0, and any other CONTROL write
counts as one with neither bit set. An ERROR response takes two fab cycles: ``ahb_readyout`` low
with ``ahb_resp`` high, then both high. IDLE and BUSY transfers get OKAY with no wait state and
have no effect. ``ahb_readyout`` is high and ``ahb_resp`` low in reset.

Every transfer except a CONTROL write ends with OKAY and no wait state. A CONTROL write that is
refused at its address phase (busy or core in reset set) gets the ERROR response at once. Any
other CONTROL write takes one wait state (``ahb_readyout`` low, ``ahb_resp`` low), because
``ahb_wdata`` arrives with the same budget as ``ahb_readyout`` leaves, and then ends with OKAY,
or with the ERROR response if both command bits are set or core in reset was set meanwhile.

Registers (``ahb_addr[11:2]``; other addresses read 0 and ignore writes with OKAY):

======= =========== ==== ===================================================================
offset  name        type fields
======= =========== ==== ===================================================================
0x000   ID          RO   0x5443_0100
0x004   CONTROL     WO   bit 0 invalidate, bit 1 BIST start; reads 0
0x008   STATUS      RO   bit 0 busy, bit 1 BIST done, bit 2 BIST aborted, bit 3 core in
                         reset, bit 4 fill error
0x00C   BIST_RESULT RO   bit m set when macro m failed (see the BIST map)
======= =========== ==== ===================================================================

Writes to ID, STATUS and BIST_RESULT are ignored with OKAY. Unused bits read 0.

A write to CONTROL while busy or core in reset is set ends with an ERROR response and
starts nothing, whatever its data and size, because this check comes first. Otherwise a write
with both bits set is an ERROR too, and a write with neither bit set gets OKAY and does nothing.
A write with one bit set, while busy and core in reset are clear, gets OKAY and starts the
command, and STATUS busy reads 1 in every access whose address phase ends at or after the end of
that write's data phase.

======================= ===================================================================
STATUS bit              meaning
======================= ===================================================================
0 busy                  a command is outstanding on the fab side or the core reports a
                        command running; clears when the command's handshake is complete and,
                        for a BIST, once its result is published or it is aborted
1 BIST done             set when a BIST result is published in BIST_RESULT; cleared by
                        ``fab_rst_n`` and by the CONTROL write that starts a BIST, so it reads
                        0 from the same access on which busy first reads 1
2 BIST aborted          set when a BIST ends without a published result because ``rst_n``
                        fell; cleared like BIST done
3 core in reset         ``rst_n`` low, seen from the second fab edge after it falls until the
                        fourth fab edge after it rises
4 fill error            a fill named an entry that was not waiting; cleared only by ``rst_n``
======================= ===================================================================

BIST_RESULT reads 0 while BIST done is clear. The result is written once, when it is published,
at the same edge that sets BIST done, and it keeps that value through a later ``rst_n``. BIST macro
numbering: slice s data bank b is bit ``6s+b``, slice s tag array t is bit ``6s+4+t``, top slot
array m is bit ``24+m``.

STATUS bits 0 and 4 follow core events through two-flop synchronizers, so they change 2 to 3
fab cycles after the event in the core. A BIST result is captured one fab cycle after the
synchronized done rises and published three fab cycles after the capture if core in reset is
still clear then, 6 to 7 fab cycles after the core raises its done.

Slice links
-----------

These ports are internal to ``tc_top``. They are the partition ports of ``tc_slice``, which the
slice's own sign-off and the bench check. Every slice port is driven by a flop, and every input
reaches its first flop directly or through one small multiplexer or gate, so each crossing has
nearly a whole cycle of wire. The return beat passes the return buffer's entry multiplexer in the
top, and a fill's entry number selects the entry's set in the slice before the fill register. A
credit is a one-cycle pulse worth one credit, and a transfer is a one-cycle pulse of its valid.
The receiving end registers every credit pulse. A return credit in the slice and a lookup credit
in the top can be spent in the cycle after the pulse, and a miss credit in the slice and a fill
credit in the top one cycle later. Counts after reset:

======== ================ =========================================================
link     credits          holder
======== ================ =========================================================
lookup   LOOKUP_CREDITS   top, one per entry of the slice's lookup queue
return   RETURN_CREDITS   slice, one per return buffer entry of this slice in the top
miss     MISS_CREDITS     slice, one per entry of this slice's miss buffer in the top
fill     FILL_CREDITS     top, the slice's one-entry fill register
======== ================ =========================================================

================== ===== ============================================================
port               dir   description
================== ===== ============================================================
lk_valid           in    a lookup
lk_line            in    ``[37:0]``, line address bits 39:2
lk_lanes           in    ``[3:0]``, the quad's lanes served by this line
lk_words           in    ``[7:0]``, word select of each lane, as ``req_word``
lk_slot            in    ``[6:0]``, the quad's slot
lk_credit          out   a lookup left the slice's lookup queue
rt_valid           out   a return beat
rt_slot            out   ``[6:0]``
rt_lane_valid      out   ``[1:0]``, beat lane j carries data
rt_lane_num        out   ``[3:0]``, quad lane of beat lane j at bits ``2j+1:2j``
rt_data            out   ``[255:0]``, beat lane j at bits ``128j+127:128j``
rt_credit          in    one return buffer entry was freed
ms_valid           out   a miss request
ms_entry           out   ``[5:0]``, MSHR entry
ms_line            out   ``[37:0]``, line address bits 39:2
ms_credit          in    one miss buffer entry was freed
fl_valid           in    a fill
fl_entry           in    ``[5:0]``, MSHR entry from the fill's id
fl_data            in    ``[511:0]``, word b (bits ``128b+127:128b``) goes to bank b
fl_credit          out   the fill register was freed
ctl_invalidate     in    one-cycle pulse, clears every valid bit; sent only while idle
ctl_idle           out   no lookup, replay, miss, fill or return is held in the slice
ctl_bist_start     in    one-cycle pulse, sent only while idle
ctl_bist_done      out   level, set when the slice's BIST ends, cleared by the next start
ctl_bist_fail      out   ``[5:0]``, banks 0 to 3, tag arrays 0 and 1; valid with done
ctl_fill_error     out   sticky, a fill named an entry that was not waiting
clk                in    core clock
rst_n              in    the top's synchronized core reset, registered once in the top
scan_en            in    scan shift enable
test_mode          in    enables every clock gate in the slice
scan_in            in    ``[SLICE_SCAN_CHAINS-1:0]``
scan_out           out   ``[SLICE_SCAN_CHAINS-1:0]``, tied low in the RTL
================== ===== ============================================================

A lookup is sent only while the top holds a lookup credit, a beat only while the slice holds a
return credit, a miss only while the slice holds a miss credit, and a fill only while the top
holds the fill credit. A line serving three or four lanes returns as two beats, the first with
the two lowest-numbered lanes. A beat's lane 1 is valid only if its lane 0 is. ``lk_lanes`` has at
least one bit set, and the lanes of one slot arrive in at most four lookups.

``ctl_idle`` is high when the lookup, replay and read queues, the MSHR, the waiter store, the
fill register and the return register are empty. ``ctl_bist_done`` and ``ctl_bist_fail`` hold
until the next ``ctl_bist_start`` or reset.
After a BIST every valid bit is clear.

A slice is reset by ``rst_n``, which is the top's synchronized core reset registered once
in the top, so it leaves reset one cycle after the top. The credit counters of both ends restart
from the counts above with it. No credit or transfer is sent on a link in reset or in the first
cycle after the slice leaves reset.

Commands and requests
---------------------

An invalidate lowers ``req_ready`` at once, even inside a wave, waits until every lookup, miss
and fill has drained, clears every valid bit, and raises ``req_ready`` again. Returns go on
during it. Every lookup issued after the invalidate misses.

A BIST lets the request port take quads until it has taken one with ``req_last`` (or stops at
once if no wave is open), then holds ``req_ready`` low. It waits until every taken wave has been
returned, however long ``ret_ready`` stays low, runs the memory test with ``ret_valid`` low,
clears every valid bit, and releases ``req_ready``. Every texel returned across a BIST is the
one requested. The test's duration and its limit are given in the specification (section
BIST).

Where requests meet
-------------------

Each row gives what the block does, or states that the order is free, when two requests meet
on one address or resource. Cycle numbers in the lookup rows are those of the hit pipeline in
the specification, in which the quad is accepted in cycle -1: tag read in cycle 3, compare in
cycle 4. For a fill, F is the first cycle in which the fill is held in the slice's fill register
and the victim is chosen, T the cycle of the tag write and V = T+1 the cycle at whose end the
valid bit is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two or more lanes of one quad on one line (same or different words)
     - Merged into one lookup, which makes one tag compare, one counter increment and at most
       one L2 request, and returns one beat (two lanes) or two beats (three or four lanes).
   * - lanes of one quad on different lines of one slice
     - One lookup per line, issued to the slice in the order of each line's lowest lane.
       The order in which their data arrives in the slot is free.
   * - a miss to a line with a pending miss (MSHR entry allocated, fill not yet installed),
       including one allocated by the lookup compared in the cycle before
     - Joins the entry; no second L2 request. The lookup's texels return after the fill.
   * - a miss to a pending line when the entry already has 15 waiters or the waiter store is
       full
     - The lookup goes to the replay queue and is looked up again later; still no second L2
       request.
   * - a hit on a line whose counter is 15, or when the read queue is full
     - The lookup goes to the replay queue, the counter is unchanged.
   * - more than 15 lookups waiting on or reading one line
     - Served in several rounds through the replay queue; every lookup returns its data, no
       counter wraps.
   * - lookup to the fill's line, compared in V or earlier
     - Misses in the tags (old tag or invalid way) and joins the fill's MSHR entry. A join in V
       is marked ready with the other waiters, and its increment reaches the line counter at the
       end of V+1, before any waiter read.
   * - lookup to the fill's line, compared in T+2 or later
     - Hits on the new line.
   * - lookup to the victim's old line, compared in F or earlier
     - Hits. The fill's bank write waits until this read has loaded its last beat, so the old
       data is returned.
   * - lookup to the victim's old line, compared in F+1 or later
     - Misses and requests the old line from L2 again (or joins a pending request for it).
   * - fill whose victim counter reads zero against bank reads of other lines
     - The fill takes all four banks in the first cycle in which they are free, ahead of waiting
       reads. Reads of other lines are never held while a fill waits on its counter.
   * - fill against a two-beat read
     - The fill waits: the banks are held in both read cycles and the line counter falls only
       when the second beat is registered, so the fill writes no earlier than two cycles after
       that.
   * - two fills for one slice
     - The second waits in the top's fill buffer until the slice returns its fill credit. The
       buffer sends the oldest fill whose slice holds its credit, so fills to other slices pass.
   * - misses from several slices in one cycle
     - Sent to L2 one a cycle, round-robin between slices; the order is free. L2 may return the
       fills in any order.
   * - a miss while no L2 request credit is held
     - Waits in its slice's miss buffer in the top; lookups and hits go on.
   * - fill with an id whose entry is not waiting
     - Dropped; its fill credit is returned when it leaves the fill buffer, fill error is set,
       and no data, tag or counter changes.
   * - two slices writing one slot-array lane
     - One write per lane a cycle, round-robin between slices. A beat's two lanes may be granted
       in different cycles (partial grant), and its buffer entry is freed when both are written.
       The order of lane writes within a quad is free.
   * - two waves completing in one cycle
     - Both are returned whole; their order is free.
   * - ``ret_ready`` low
     - ``ret_valid`` and every return output hold. The block keeps one more quad behind the
       offered one, and complete waves stay in their slots; ``req_ready`` falls when slots, wave
       entries or issue FIFO space run out. Nothing is lost, and transfers resume in order when
       ``ret_ready`` rises, with no gap inside a wave.
   * - CONTROL write while busy, while core in reset, or with both bits set
     - ERROR, nothing starts, no register changes.
   * - CONTROL write in the two fab cycles after ``rst_n`` falls
     - May get OKAY because the core-in-reset flag is not yet seen. The command is then
       abandoned: an invalidate has no further effect (the reset cleared the cache), a BIST
       ends with BIST aborted set and BIST done clear.
   * - ``rst_n`` falling during a BIST
     - BIST aborted is set, BIST done stays clear and BIST_RESULT reads 0. A result that the core
       raised just before the reset is not published.
   * - ``fab_rst_n`` during a command
     - The command completes in the core but is not acknowledged and its BIST result is not
       published. After the reset, busy reads 1 until the core is idle and its state has
       crossed.
   * - a quad offered at the edge at which ``rst_n`` is seen low
     - Not taken. Every quad, lookup, miss and wave in flight is dropped; no return for them
       follows the reset.
   * - a quad offered in the first cycle after ``rst_n`` rises
     - Not taken: ``req_ready`` is low until edge 4. The first quad taken after that is
       processed normally, on an empty cache. The first quad sent after the reset starts a wave
       (``req_quad`` 0), and the rest of a wave cut by the reset is not sent.
   * - fills and credits across ``rst_n``
     - The block ignores ``l2_fill_valid`` and ``l2_req_credit`` in reset and sends no
       ``l2_req_valid`` or ``l2_fill_credit``. After the release it holds 8 request credits,
       L2 holds 4 fill credits, every slice link is at its reset count, and a new miss may reuse
       any MSHR entry.
   * - an AHB transfer in the first fab cycle after ``fab_rst_n`` rises
     - The slave is still in reset until edge 3: the transfer gets OKAY with no wait state,
       reads 0 and writes nothing. From edge 3, ID reads 0x5443_0100 and STATUS reads busy and
       core in reset set until edge 4; a CONTROL write before edge 4 gets ERROR.
   * - an AHB transfer while ``rst_n`` alone is low
     - Served normally. STATUS shows core in reset, CONTROL writes get ERROR, BIST_RESULT and
       BIST done keep their values.
   * - two waves in flight with the same ``req_wave``
     - Both are returned, each whole and in its own completion order; the tag is not used to
       match them.
