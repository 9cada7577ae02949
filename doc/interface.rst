Jadeite-TC interface
====================

The block has four interfaces on the core clock ``clk`` (requests, returns, L2 and the
slices' internal links) and one on the fabric clock ``fab_clk`` (AHB-Lite). Every port is
registered next to its edge of the block. Widths that depend on a parameter are given with
the parameter from ``tc_pkg``.

Clock, reset and test ports
---------------------------

=============== ===== ========================================================================
port            dir   description
=============== ===== ========================================================================
clk             in    core clock, 909 ps
rst_n           in    core reset, active low, asserted asynchronously, released through a
                      reset synchronizer
fab_clk         in    fabric clock, 2.5 ns, asynchronous to ``clk``
fab_rst_n       in    fabric reset, active low, same scheme on ``fab_clk``
scan_en         in    scan shift enable
test_mode       in    bypasses reset synchronizers and enables every clock gate
scan_in         in    ``[SCAN_PORTS-1:0]``: top chains first, then ``SLICE_SCAN_CHAINS`` for
                      each slice 0 to 3
scan_out        out   same order as ``scan_in``, tied low in the RTL
=============== ===== ========================================================================

Requests
--------

A transfer happens in a cycle in which ``req_valid`` and ``req_ready`` are both high.
``req_ready`` is a flop output and does not depend on ``req_valid`` in the same cycle.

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

A wave is 1 to 8 quads, sent back to back with ``req_quad`` counting from 0; no quad of
another wave is sent before ``req_last``. A quad with no valid lane is legal and completes
at once. The bits of an invalid lane are ignored. The wave tag is not interpreted: two
waves in flight may carry the same tag.

Returns
-------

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
``ret_valid`` is high the outputs hold until the transfer.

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
with exactly one fill, in any order. ``rst_n`` also resets L2's client port: L2 sends no
fill for a request that it accepted before ``rst_n`` fell, and both credit counts restart
from 8 and 4 when ``rst_n`` is released. A fill whose id names an entry that is not
waiting is dropped, its credit is returned, and the sticky fill-error bit is set.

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

Registers (``ahb_addr[11:2]``; other addresses read 0 and ignore writes):

======= =========== ==== ===================================================================
offset  name        type fields
======= =========== ==== ===================================================================
0x000   ID          RO   0x5443_0100
0x004   CONTROL     WO   bit 0 invalidate, bit 1 BIST start; reads 0
0x008   STATUS      RO   bit 0 busy, bit 1 BIST done, bit 2 BIST aborted, bit 3 core in
                         reset, bit 4 fill error
0x00C   BIST_RESULT RO   bit m set when macro m failed (see the BIST map)
======= =========== ==== ===================================================================

A write to CONTROL while busy or core in reset is set ends with an ERROR response and
starts nothing. A write with both bits set is an ERROR too. BIST done and aborted clear
when a BIST starts. BIST macro numbering: slice s data bank b is bit ``6s+b``, slice s tag
array t is bit ``6s+4+t``, top slot array m is bit ``24+m``.

Slice links
-----------

Each slice port is registered inside the slice and again in the top, so every crossing has
a whole cycle of wire. A credit is a one-cycle pulse worth one credit. Counts after reset:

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
================== ===== ============================================================

A slice is reset by ``rst_n``, which is the top's synchronized core reset registered once
in the top. The slice's credit counters restart with it.
