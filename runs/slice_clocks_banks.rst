Slice port registers and the banks' M5
=======================================

Two causes of the slice's open sign-off items were read from the final of 00:54 (the slice of
record) and a rebuild was run on each fix. Both rebuilds ran through make with a build folder of
their own (``make BUILD=/var/cache/jadeite-tc/slice7`` and ``slice8``, synthesis copied), 8 and 6
threads, with the scripts of commit 851f2ca. Neither is adopted: the slice of record stays the
final of 00:54.

Port skew
---------

Sign-off's clock check holds every register on a port path within 45.45 ps of the mean clock
arrival and found 145 of 2,582 over in the final of 00:54 (73.6 ps). The clock stage's port rule
worked on its own set of port registers, traced through eight gates from every port but rst_n:
933 registers. Traced at any depth with rst_n, whose input is budgeted against the core clock and
reaches each flop with a synchronous reset, the set holds 2,554 registers, and all 145 registers
over the bound lay outside the rule's set (own script on the final's extraction, slow corner,
with the sign-off command's arrival helper).

The rule also hung every leaf whose port registers came after the mean one level higher, which
hung 135 leaves in four rounds, 35 of them on one level-3 buffer (41 loads). Routed, that buffer
took 66 ps against its siblings' 40 ps, and every register below it came late.

Commit 851f2ca traces the port set as sign-off does, hangs a leaf only when its port registers
come more than 10 ps after the mean, the latest leaves first, and lets no buffer take more than
10 loads. The project's own port-register check (``scripts/targets/clock_ports.tcl``) now counts
rst_n's registers too; on the final of 00:54 it reads 73.6 ps (rst_*), the figure sign-off reads.

============================== ================ ================ =================
clock stage                    leaves hung      spread, all      port registers
                                                registers (SS)   off the mean (SS)
============================== ================ ================ =================
00:54 slice (old rule)         135              88.2 ps          933 counted
rebuild, 11:03 (new rule)      14               43.8 ps          -19.6 to +15.5 ps
============================== ================ ================ =================

Placement parasitics, from each clock stage's ``cts_summary.rpt`` and hook lines. On the routed
rebuild (final of 13:21, its own extraction) no port register lies more than 45.45 ps off the
mean (own script as above, 0 of 2,554), and the project's own check reads 40.8 ps against its
30 ps bound (``make targets-clock-ports-tc_slice`` with ``FROM`` set to the rebuild).

M5 over the banks
-----------------

Most of the 317 M4 shorts of the final of 00:54 lie on read data of banks 1 and 3. The routed
wire of ``bank_read_data[199]`` (from its DEF in the sign-off run of 01:18) leaves bank 1's pin
into the east column, climbs on M5, and jogs west on M4 at x 67.9 um, inside bank 1's obstruction,
to reach M5 tracks over the bank, which it climbs to the north strip. Over a bank M5 leads
nowhere, since the bank's obstruction covers M1 to M4 over its whole outline and its pins face
the column. Commit 851f2ca draws an M5 obstruction over each bank after the grid.

The rebuild's route stage ended with 191 router markers (325 in the route stage of the rebuild
with the wider east column), its eco stage left 1,333 after its own passes and the reroute stage
145 (314 in the final of 00:54). The markers left are M4 shorts at bank 1's west edge and at the
top of the east column: the route stage's global route overflowed 1,757 gcell edges, and 1,651
of the 1,753 edges in its report carry read data of banks 1 and 3, 1,137 of them west of bank 1's
pin edge, where the router sent read data across bank 1 to the gap between the backs of banks 2
and 1 (route guides of ``bank_read_data[199]``).

The rebuild's final of 13:21 misses where the final of 00:54 met:

- setup -144.7 ps at SS (TNS -0.6 ns) on ``u_bist/active`` into bank 1's address inputs, through
  a column buffer whose input wire takes 246 ps and whose output wire 125 ps down the east column;
- 26 pins over the 0.32 ns slew limit, worst 0.517 ns on line-counter and BIST gates at the top of
  the east column.

Its eco stage read -140.2 ps before its repair and -144.7 ps after, with 31 slew misses: its
repeaters and buffers are timed without wires until routed, and with M5 kept off the banks the
column's wires run longer.

Second repair round
-------------------

The eco stage now repairs once more on the extraction of its own route where that still misses
setup or slew (``repair_design``, repeaters on the nets that miss slew, setup and hold repair),
and routes the nets that this round changes (commit of this record). The rebuild was taken from
its route database through the new eco stage, reroute and final
(``make BUILD=/var/cache/jadeite-tc/slice7b``, 8 threads, databases up to the route copied from
``slice7`` with their stamps rewritten): the second round put 5 repeaters on slew misses and
changed 21 nets.

================================ ============ ============ ============ ==============
final                            setup (SS)   TNS (SS)     slew pins    router markers
================================ ============ ============ ============ ==============
00:54, slice of record           +0.06 ps     0            2            314
13:21, one repair round          -144.7 ps    -597.9 ps    26           145
16:46, two repair rounds         -102.3 ps    -262.8 ps    6            163
================================ ============ ============ ============ ==============

(final stage's own extraction and reports; the record's figures from its sign-off run of 01:18.)
The worst path of the final of 16:46 is the BIST engine's bank-pair select
(``u_bist/second_pair``) into bank 2's address, 4 endpoints, through two stages of 184 and 138 ps on long wires,
and its slew misses lie on the BIST engine's gates and a column buffer, up to 0.490 ns. Both rebuilds
keep the port-skew fix; neither replaces the slice of record, whose setup and slew they miss.
The BIST controls run from the engine to all four banks' address multiplexers across both
columns, and their long wires are what the next repair has to buffer.

Read band split (not kept)
--------------------------

The read band's one fence let the placer put 46 of the 512 gates that only banks 1 and 3 reach
west of x 40 um and 100 more west of the east column. A trial split the band at the backs of
banks 2 and 1, fencing the gates of banks 0 and 2 west and those of banks 1 and 3 east
(``slice8``, placement of 12:30): the gates of banks 1 and 3 then all stood east of x 50 um, but
the route stage's global route still overflowed 1,477 gcell edges (1,757 without the split) and
its detailed route had 395 markers after eleven passes, against 296 at the same pass without the
split. It was stopped at 13:46 and the split was not committed.

Column buffers fed from their own column
----------------------------------------

The worst path of the final of 16:46 runs from the BIST engine at the north edge down the east
column to an AND gate at its foot (16 um), along the strip south of the banks into the west
column, up that column to its column buffer at 94 um, and down again to bank 2's clock gate at
16 um (-102.3 ps, own probe on the final's extraction). The place stage hangs a net's loads in the
far column on a buffer at that column's top, so that the net crosses in the north strip, but the
repair of the later stages buffers the net on its Steiner tree, straight across the banks, and
its repeaters were legalized into the south strip and the far column. 12 of the 38 column
buffers of the route database were then fed from inside their own column, and their nets climbed
and came down again.

The eco stage's tree edits now move such a buffer to the middle of its driver and its loads,
inside the column (``tc_slice_column_feeds``), and the reroute stage runs 16 passes in place of
8, since its eighth pass on the rebuild of 16:46 still took the markers from 177 to 163. The
rebuild's route database of 12:18 was taken through both again (``make
BUILD=/var/cache/jadeite-tc/slice9``, 8 threads, databases up to the route copied from ``slice7b``
with their stamps rewritten). The eco stage moved the 12 buffers; its two repair rounds ended at
+6.6 ps and one slew miss on the extraction of its own route (2,810 markers), and the reroute took
the markers from 285 after its first pass to 176 after its eighth and 103 after its sixteenth.

================================ ============ ============ ============ ==============
final                            setup (SS)   hold (FF)    slew pins    router markers
================================ ============ ============ ============ ==============
00:54, slice of record before    +0.06 ps     n/a          2            314
16:46, two repair rounds         -102.3 ps    +6.1 ps      6            163
19:19, column buffers moved      +5.6 ps      +6.1 ps      3            103
================================ ============ ============ ============ ==============

(final stage's own extraction and reports.) The final of 19:19 is the slice of record
(``build/tc_slice``). Its whole sign-off run of 20:02 (``build/checks/signoff-slice``, 6 jobs,
``--record``) passes slack, clocks, DRC, IR drop (0.68%), macros, equiv and gatesim and leaves
open:

- routing: 103 items, 82 of them M4 shorts and 45 shorted nets; 70 items lie at x 60 to 70 um
  inside bank 1, where read data of banks 1 and 3 crosses the bank on M4 to lane-multiplexer
  gates that placement put at the read band's west end (``bank_read_data[482]`` runs from bank
  3's pin at x 93.7 um to two gates at x 15 um);
- LVS: 3 shorts from those markers;
- electrical: 3 pins over the 0.32 ns slew limit at SS, worst ``scan_out_buffer_25/Y`` at
  0.3247 ns and two line-counter inputs at 0.3204 ns.

The own checks on it: port registers 41.0 ps off the mean on the extraction (30 ps bound; 30.9
ps at the clock stage), memory paths 99.2 ps against the 40 ps margin, SLVT 0.3%, 28 chains of at
most 180 flops, and 1.007% of static drop with BIST activity against the slice's 1.0% share
(``make targets-tc_slice`` and ``targets-clock-ports-tc_slice TARGET_STAGE=final``).

A touch-up stage after the reroute sized up the drivers of the three nets that miss slew, on the
extraction of the rerouted wires, and routed their four nets again with eight passes. The
markers came back to 103, but the line counters' net was routed longer and seven of its loads
ended at up to 0.333 ns, so the stage was dropped and the final of 19:19 kept.

The eco stage's second round was then run to 90% of the slew limit (a design limit of 288 ps for
that round) on the same route database (``/var/cache/jadeite-tc/slice10``, 8 threads). The round
changed 63 nets where it had changed 21, and its own route left -7.2 ps and 8 pins over the limit
(+6.6 ps and 1 pin at the full limit). After the reroute's 16 passes the markers fell to 94, but
the final of 23:25 reads -7.3 ps of setup at SS and 5 pins over the limit, the BIST engine's
bank-select gates at up to 0.503 ns and ``scan_out_buffer_25/Y`` at 0.327 ns. The margin was not
kept, and the final of 19:19 stays the slice of record.

.. image:: img/tc_slice_final_1919.png

The slice's final of 19:19 (the final stage's ``save_image``, scaled to 700 pixels and 64
colors): banks 0, 2, 1 and 3 along the south edge, the tag arrays in the west of the north
strip, and M5 (pink) in the two logic columns and the north strip, none of it over the banks.
