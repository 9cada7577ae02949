Top sign-off, first whole run
=============================

``signoff run -j 6 signoff/tc_top.toml --out build/checks/signoff-top`` ran from 23:23 to 00:50 on
the top's final database of 23:20, with the slice of 16:25 as its hardened block. That database
is the route of 22:18 (two detailed-route passes, 22,950 router markers) through the final stage
once more, which now renames each net that carries an instance's name (262 trunk, tap and delay
nets of the own clock trunk), so that Yosys, Icarus and the SPEF reader take the final netlist.
The run's inputs were those of commit 38b06fb, with that final stage. SIGNOFF FAIL: 12 checks
pass.

======================= ======== ===================================================================
check                   result   figure or cause
======================= ======== ===================================================================
lock, design, bench     pass     bench 16 of 16 items
coverage, mutants       pass     two survivors listed in the notes (slice BIST engine resets)
placement, grid         pass
macros, corners         pass
parasitics, sdc         pass
goals                   pass
size                    open     58,875 cells against 48,000 (buffers and ties aside)
gatesim                 open     every run on the synthesized netlist stops at the slice's
                                 ``one_head`` assertion at the first clock edge (power-up state
                                 judged before reset); the final netlist was not reached
equiv                   fail     14 registers and 14 macro inputs differ from the synthesized
                                 netlist: the slot arrays' clock gates
rtl                     fail     the same 14 gates and 3 registers differ; 6,217 registers are
                                 unmatched, and ``l2_req_data[0]`` and ``[47]`` unmatched
power, ir               error    the workload fails on the final netlist at cycle 275 (returned
                                 texels read zero)
structure               fail     31 unread inputs not listed (``ahb_trans[0]``, ``ahb_wdata[31:2]``)
crossings               fail     ``ms_entry[5:3]`` of each slice (tied low, no timing arc) and the
                                 fab_clk chain's ``scan_out[75]`` timed from clk
constrained             fail     24 unconstrained registers behind ``ms_entry[5:3]``
exceptions              fail     2 exceptions without a reason found in the shift SDC; 24 of 64 match
                                 no path in any mode (the scan-port multicycles and the reset bounds
                                 of the func and bist SDCs among them)
electrical              fail     slew over 0.32 ns on 1,055 pins at SS, worst 0.870 ns on the
                                 write-mask pins that one TIEHI cell drives (513 loads)
slack                   open     setup -544.8 ps at SS (fill bus register in the east end to
                                 slice 0), hold -86.1 ps at SS on scan inputs
clocks                  open     port skew 176.7 ps at SS, clock-pin slew 95.3 ps at TT
routing, drc, lvs       open     the route's markers: 776 shorts in LVS; the deck drew 212 of 1,056
                                 windows
levels                  fail     the slice's report predates the RTL checks' change
record                  error    no row for tc_top in ``runs/signoff.csv``
======================= ======== ===================================================================

Causes
------

The slot arrays' clock gates are cut from the clock before the tree is built and hung afterwards
on the nearest register's leaf net. For 14 of the 16 gates that register sat behind a gated clock
(a return entry, a scoreboard wave), so each slot array was clocked only when that other gate
opened. The equivalence check found it, the workload on the final netlist returned zeros, and the
project's own four-state run (``XCHECK FAIL returned texels differ from the fill``) and the BIST
run on the final netlist (result ``XX000000``, the slot arrays' bits unknown) failed with it. The
clock tree stage now takes only a leaf that the gate's old clock net reaches through buffers.

The fill bus registers stood in the east end, next to the fill buffer that feeds their
multiplexer, 600 um from slice 0's fill pins; nothing held them in the center region that the
floorplan sized for them. The gate-level assertion failure comes from the slices' reset copy,
which is a plain flop in the top and powers up at random, so the slice's checks judged
power-up state at the first clock edge; the checks now start once reset has been seen.

The east end held 4,558 of the route's 7,730 hold buffers, on the ``l2_fill_data`` inputs, whose
hold at the input budget's 0 ps needs 60 ps or more through the derated clock to the fill
buffer's gated trees. Another 1,987 buffers stood on scan inputs between flops of different
gated trees.

Own checks on the same netlists
-------------------------------

``make -k netlist-sims`` (23:24 to 00:35): the scan shift passes through all 188 chains of the
top with its four slices (``SCAN PASS``) and the broken-chain case fails as it must; the slice's
four-state run passes; the top's four-state run and its BIST run fail, as above, and so the
four-state check's bad-input case could not be told from the good one on this netlist.
``make targets-flat`` read the readable SPEF: func setup -757.7 ps and hold -86.1 ps at SS, with
across-slice hold -1.5 ps (the earlier -72.9 ps came from the trunk nets' lost parasitics).

Constraint checks after the fixes
---------------------------------

``signoff run -j 4 signoff/tc_top.toml --only structure,crossings,constrained,exceptions`` on the
same final database, with the SDCs that time the fabric chain's scan ports from fab_clk and hold
the slices' tied ``ms_entry[5:3]`` at 0, and the unread AHB inputs listed, ran from 01:27 to
02:17: structure 7 of 7, crossings 10 of 10, constrained 26 of 26 and exceptions 3 of 3 pass
(the fourth item only asked for the pending row to go). The whole run's exceptions check had
read the SDCs of commit 38b06fb.

Memory clock ECO
----------------

``flow/pnr/memory_clock_eco.tcl`` on the final database of 23:20 moves the 14 slot-array clock
gates from their gated leaf nets to the nearest leaf of ``clk_tap_center_registers`` (9 nets to
route again). Its netlist, written before the route (``ECO_NETLIST``), was simulated with the
slice's final netlist by ``make bist-top-netlist xcheck-top xcheck-unknown-top`` at 03:05:

======================================== ================================================
run                                      result
======================================== ================================================
BIST from the AHB port                   ``BIST PASS``: done 10,300 core cycles after the
                                         CONTROL write, result 00000000, no unknown control
                                         output
four-state run                           ``XCHECK PASS``: 2 L2 requests answered, the wave
                                         returned, no unknown control output
four-state run, bad input                fails as it must (1 unknown control output sample)
======================================== ================================================

The same runs on the netlist before the ECO failed (result ``XX000000``, returned texels that
differ from the fill).

Second whole run
----------------

``signoff run -j 6 signoff/tc_top.toml --record --out build/checks/signoff-top`` ran from 04:21 to
05:50 on the final of 04:20 (the memory clock ECO on the route of 22:18, 23,737 router markers),
with the slice's eco of 02:16 as its hardened block and the constraints and configuration of
commit 6be56c7. SIGNOFF FAIL: 16 checks pass, and gatesim, equiv, rtl, power, ir and record fail
only because their pending rows found nothing to cover, so the rows are removed.

======================= ======== ===================================================================
check                   result   figure or cause
======================= ======== ===================================================================
gatesim                 pass     24 of 24 runs, synthesized and final netlists
equiv, rtl              pass     apart from the pending rows
power                   pass     165.0 mW with the workload (127.8 mW of it in the macros, each
                                 slice counted with its own 23.3 mW)
ir                      pass     1.785% static drop against the top's 2.0%
structure, crossings    pass
constrained, exceptions pass
slack                   open     setup -546.6 ps at SS (fill bus to slice 0), hold -90.3 ps at SS
clocks                  open     port skew 176.7 ps at SS, clock-pin slew 95.3 ps at TT
electrical              open     1,052 slew pins at SS (the single TIEHI of the old placement)
routing, drc, lvs       open     the route's markers, 769 LVS shorts
size                    open     58,875 cells against 48,000
levels                  open     the slice's report predates the RTL checks' change
======================= ======== ===================================================================

The run wrote the top's rows of ``runs/signoff.csv`` (``--record``). The BIST fault runs on the
final netlist (``make -k netlist-sims`` of 04:22) catch a stuck bit in slice 1's bank 2 on result
bit 8 and pass; the remaining fault runs had not ended at this commit.

Own checks with the slice of 00:54
----------------------------------

With the slice's final of 00:54 and the top's final of 04:20 (which was built against an older
slice's views), ``make targets-flat CORNER=slow`` and ``CORNER=fast`` (3 threads, 01:31 to
01:45) read both netlists with their SPEF:

============ ============================= ============================= =====================
corner       setup (func and bist)         hold (every mode)             across slice edges
============ ============================= ============================= =====================
SS           -753.3 ps                     -90.3 ps                      setup -753.3 ps,
                                                                         hold -15.0 ps
FF           -274.1 ps                     -96.2 ps                      setup -274.1 ps,
                                                                         hold -16.9 ps
============ ============================= ============================= =====================

No endpoint is unconstrained. The worst setup paths run from the fill bus registers, which that
top placed in the east end, into slice 0's fill arbiter, so they now count as crossing paths.
The worst crossing hold paths are ``u_slice2/ctl_idle`` into the top's ``slice_idle[2]``
(-15.0 ps) and slice 0's return slot into the return crossbar's back entries (-14.4 ps), both
timed by a top that was repaired against the older slice's views. The worst hold miss
(-90.3 ps at SS) is a scan link into a register's scan input between a gated and an ungated
branch of the top (``u_scoreboard/g_wave[30].wave_tag[4]`` into ``in_flight_slot[2]``), timed
in every mode, as before.

``make -k -j3 netlist-sims`` (01:30 to 02:20) on the same two netlists: the scan shift passes
through all 28 chains of the slice and all 188 of the top with its four slices, and the
broken-chain case fails as it must; the four-state runs pass at both levels and their bad inputs
fail; the top's BIST from the AHB port passes (result 00000000, no unknown control output), the
fault runs on bits 8, 17 and 29 each show their bit, and the run held to a wrong expectation
fails. The chain and BIST map (``doc/scan_bist_map.rst``) changed only in the slice netlist's
hash.

Third whole run, on the route of 06:44
--------------------------------------

``signoff run -j 9 signoff/tc_top.toml --record --out build/checks/signoff-top`` ran from 08:20 to
09:22 on the final of 08:15 (the route of 06:44 with the slices on the current abstract,
``route_top_7.rst``), with the slice's final of 00:54 as its block and the scripts, constraints
and configuration of commit c634dbb. SIGNOFF FAIL: 20 checks pass; ir fails, and size, routing,
drc, lvs, slack, clocks, electrical and levels stay open. A first start on the final of 07:52 was
stopped after its macro check had failed on the slice abstract of 19:37 in the database.

======================= ======== ===================================================================
check                   result   figure or cause
======================= ======== ===================================================================
macros                  pass     11 of 11, with the slices on the abstract of 00:54
gatesim, equiv, rtl     pass     24 of 24 simulation runs
crossings, structure    pass
constrained, exceptions pass
power                   pass     174.5 mW with the workload (127.2 mW of it in the macros, each
                                 slice counted with its own 23.15 mW)
ir                      fail     3.72% (VDD) and 3.51% (VSS) static drop against the top's 2.0%,
                                 26.1 mV at a repair buffer in the channel between slices 2 and 3
                                 at y 85 um; the worst bins lie from x 500 to 540 um and y 50 to
                                 100 um (25.8 mV), the west channel reads 10.8 mV and the center
                                 region up to 12.7 mV (1.785% in the final of 04:20, before the
                                 fill drops put 1,024 BUFx12f into the two channels); see below
slack                   open     setup -172.4 ps at SS (slice 3's return data into the return
                                 crossbar's front entries), 1,389 of 38,816 endpoints, 43.2 ns in
                                 all; hold -43.0 ps at SS and -78.6 ps at FF on the
                                 ``l2_fill_data`` inputs into the fill entries (227 endpoints at
                                 SS); one output, ``l2_req_data[40]``, 2.8 ps short
clocks                  open     port skew 127.6 ps at SS (``u_l2_port/fl_entry[4]`` at 634.7 ps
                                 against the mean of 762.3 ps, 12 of 3,458 port registers over),
                                 133.4 ps at FF; clock-pin slew 276 ps at TT on the scoreboard's
                                 slot registers (1,269 of 17,615 pins over 60 ps)
electrical              open     slew over 0.32 ns on 1,254 pins at SS, worst 0.774 ns on the L2
                                 port's miss entries; 16 outputs over their capacitance limit,
                                 worst 220 fF against 184.3 fF
routing                 open     3,654 router markers in the routing check, 848 shorts, no open
                                 net; the most in the scoreboard's rows at the center region's
                                 west edge and on the fill drops' M6 rows below 25 um
drc                     open     177 judged markers in the 212 of 1,056 windows drawn (M4
                                 spacing 58, V6 spacing 37, M6 spacing 28, V4 13, M5 12, M4
                                 bends 10), none in a stock block's classes
lvs                     open     187 shorts in the traced GDS, one of them VDD to VSS through two
                                 scoreboard nets
size                    open     58,875 cells against 48,000
levels                  open     the slice's whole run says OPEN
======================= ======== ===================================================================

Between y 50 and 100 um the channel between slices 2 and 3 holds 782 repair and wire buffers
besides its 208 fill drops (399 BUFx3, 131 BUFx6f and 110 BUFx12f from the placement's repair
among them), against 497 in the west channel, most of them small. Both channels have the same
grid: the M1 and M2 rails, M5 straps at a 5.4 um pitch (about two pairs across the 10 um channel) and the
upper straps at 10.8 um, so the east channel's larger buffers draw their current through few
straps. A denser M5 grid in the channels, or fewer large buffers there, is the next step; neither
has been tried.

The run wrote the top's rows of ``runs/signoff.csv`` (``--record``): setup -172.4 ps (was
-546.6 ps), hold -78.6 ps (-96.2 ps), 14,113 um2 of cells, 2.13 m of wire.

Own checks with the route of 06:44
----------------------------------

``make targets-flat CORNER=slow`` and ``CORNER=fast`` (2 threads, 08:20 to 08:42) on the final
netlists of 08:15 (top) and 00:54 (slice) with their SPEF:

============ ============================= ============================= =====================
corner       setup (func and bist)         hold (every mode)             across slice edges
============ ============================= ============================= =====================
SS           -189.4 ps                     -70.0 ps                      setup -189.4 ps,
                                                                         hold -15.0 ps
FF           +5.0 ps                       -83.4 ps                      setup +137.4 ps,
                                                                         hold -21.6 ps
============ ============================= ============================= =====================

No endpoint is unconstrained. The worst setup paths are crossing paths: slice 3's return data
into the return crossbar's front entries (-189.4 ps), then the fill bus registers into slice 0's
and slice 1's fill arbiters (-183.4 ps and -167.8 ps). The worst hold paths are the
``l2_fill_data`` inputs into the L2 port's fill entries (-70.0 ps at SS, -83.4 ps at FF), and
the worst crossing hold paths slice 1's return data into the return crossbar's back entries
(-15.0 ps at SS) and slice 1's miss line into the L2 port's miss entries (-21.6 ps at FF). The scan-link hold miss of the top of 04:20 (-90.3 ps) is no longer the worst
hold path.

``make -k -j3 netlist-sims`` (08:42 to 09:35) on the final netlists of 08:15 and 00:54: the scan
shift passes through all 28 chains of the slice and all 188 of the top with its four slices
(longest 234 flops), and the broken-chain case fails as it must; the four-state runs pass at both
levels and their bad inputs fail; the top's BIST from the AHB port passes (result 00000000, no
unknown control output, done 10,300 core cycles after the CONTROL write), the fault runs on bits
8, 17 and 29 each show their bit, and the run held to a wrong expectation fails. The chain and
BIST map (``doc/scan_bist_map.rst``) was written again from the two netlists.

``make targets-tc_top THREADS=2`` (09:23 to 09:34) on the final of 08:15:

======================= ======== ===================================================================
target                  result   figure
======================= ======== ===================================================================
utilization             pass     45.5% of the free area at the start, 49.0% after placement, the
                                 center region at 54.6% (limit 65%)
SLVT share              pass     4.8% (limit 35%)
macro paths             fail     seven of the eight slot arrays short of the 40 ps margin on
                                 their inputs, worst -19.9 ps into slot array 7
scan chains             pass     76 chains, 17,609 flops, longest 234 (limit 300), each on one
                                 clock; the first run read three chains as mixing clocks, because
                                 the check traced a clock up 16 cells only and the top's trunk,
                                 tap and delay buffers put more ahead of some registers; it now
                                 traces up to 64, and its negative case still fails
channels                fail     61 logic cells in the channel between slices 2 and 3
IR with BIST activity   fail     5.52% against the top's 2.0% share
port registers (tree)   fail     98.7 ps off the mean arrival on ``l2_*``, 39.3 ps on ``ret_*``
                                 (clock tree of 03:21, placement parasitics)
======================= ======== ===================================================================
