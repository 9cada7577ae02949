Slice clock tree and routing
============================

These runs took ``tc_slice`` from the netlist synthesized at 23:44 (38,926 cells, MSHR_ENTRIES 8,
with the completed cycle-4 restructure) through placement, clock tree and routing, in
``build/tc_slice`` with 6 threads. Placement ran as ``make place-slice``. Slack is worst setup
slack at the slow corner with the flow's constraints, in ps.

Congestion at placement
-----------------------

The first placement met timing on placement parasitics but not on global-route wires::

  worst setup slack (ps) 59.8
  worst setup slack on global-route wires (ps) -494.8
  M2   263258   164425   62.46%   5 / 1 / 5684
  M3   363799   280984   77.24%   1 / 7 / 2162
  M4   280244    90462   32.28%   4 / 1 / 933
  M5   266613    65926   24.73%   1 / 4 / 370

Almost none of the overflow lay in the north strip. Nearly every overflowing gcell edge lay
over a bank, where M1 to M4 are blocked, or at the top of a logic column. The router had taken
nets from the columns into the north strip straight across the banks because the column tops
were full. Two kinds of net made up most of it: bank read data on its way to the lane
multiplexer (3,945 edges) and the line counters (about 3,300 edges), whose cells had spilled
from the north strip into the east column.

The netlist's lane multiplexer first pairs the banks that differ in the high select bit (an
AO21 of banks 2 and 0, another of banks 3 and 1, then an OA222). With banks 0 and 1 sharing a
column, both first-level inputs of every bit crossed between the columns. The banks now stand in
the order 0, 2, 1, 3, so each first-level pair shares a column and only the OA222 input crosses.
The read band, which the placer keeps free of all other cells, had held its gates at 95% and
stopped the routability-driven placer from inflating them (GPL-0053). It now stops at the tag
arrays' east halo and is sized for 25% of the gates' synthesized area (20 rows). M4 and M5, used
under a third, are derated by 0.15 instead of 0.25.

=== ============================================================ ========== ========== ===========
run change                                                       placement  global     overflow
                                                                 slack      route      (edges)
=== ============================================================ ========== ========== ===========
1   margin of 60 ps in repair, both corners                      +59.8      -494.8     9,149
2   read band raised to 101.8 um east of the tag arrays          stopped in GPL-0307 divergence
3   run 2 with the banks in the order 0, 2, 1, 3                 +62.4      -779.2     11,048
4   run 3 with placement blockages over the column tops          stopped in GPL-0305
5   banks 0, 2, 1, 3, read band 20 rows east of the tags         +64.0      -258.6     6,602
6   run 5 without cell padding in global placement               +61.2      -445.4     9,837
8   run 5 with the line counters fenced in the north strip       -228.7     -1148.5    90,382
=== ============================================================ ========== ========== ===========

Overflow is the router's total on M2 to M5. The taller band of runs 2 and 3 stayed nearly empty,
because the placer keeps other cells out of a fence, and the logic it displaced filled the
columns. Without padding (run 6) the columns filled further. The line-counter fence of run 8
packed 13,031 cells into 2,790 um2 and legalization moved cells up to 61 um, so it was dropped
(run 7 had stopped on a repair buffer that could not leave the fence, DPL-0036). Run 5 was kept:
its remaining overflow lies at the column tops and over the banks, again from read data and the
line counters in the east column.

Clock tree
----------

The clock tree was built on the run-5 placement with LVT buffers (BUFx4 to BUFx12) and M5 wire
parasitics. Two attempts failed before the kept one:

- With only the memories' clock pins cut, the tree builder made the eight memory clock gates a
  macro tree of their own (``Clock net "clk" for macros has 8 sinks``), clocked about 180 ps
  before the registers (setup skew 208 ps).
- With the gates hung on a register leaf net, the x1 gates clocked the memories about 150 ps
  late. Hold repair then put 6,937 buffers on the bank inputs (hold WNS -173.5 ps at
  ``u_bank2/u_macro/wd_in[102]``), and legalization failed (DPL-0036).

The kept tree hangs each gate, sized to x4, one level above its nearest register's leaf net.
The flow's memory-path bound was also made to ignore clock latency: tag reads that end at a
clock gate's enable have no capture clock in OpenSTA and had carried the whole launch latency
(-390 ps at ``u_lookup_queue/u_replay_queue/_1722_/Y``).

========================================= =========== ===========
figure (placement parasitics)             slow        fast
========================================= =========== ===========
worst setup slack after repair (ps)       +40.9       +219.5
worst hold slack after repair (ps)        +8.7        -5.9
mean clock arrival, 5,034 flops (ps)      263.6       150.2
arrival spread, all flops (ps)            33.9        29.8
port registers (933), spread (ps)         30.9        27.7
port registers, offset from the mean (ps) -8.1, +22.8 -7.2, +21.5
hold buffers                              2,776
========================================= =========== ===========

Routing
-------

The route stage ran on the clock-tree database with the stage's own command line (the stage
scripts had changed since ``make place-slice``, and make would have placed the slice again). The
first try stopped in global routing, which this OpenROAD ends with an error while congestion
remains (GRT-0116, 7,024 overflowing edges after 30 passes). With ``-allow_congestion`` and 15
passes, global routing left 5,300. Repair on global-route wires then closed setup and nearly
closed hold::

  worst setup slack before repair (ps)          -53.8
  setup repair: 19 endpoints, WNS -19.2 -> +20.4 (with the 20 ps margin)
  hold repair: 900 endpoints, WNS -75.1 -> +10.0, 593 hold buffers
  after legalization: setup +46.8, hold -2.1

The second try stopped at detailed routing, whose ``-bottom_routing_layer`` this OpenROAD refuses
(DRT-0509). The third reached the detailed router, whose first pass ended with 20,535 markers
after about 10 minutes. It was stopped there, because 24 passes could not end before the session
did, so there is no routed database.

========================================== ===============
figure                                     value
========================================== ===============
global-route overflow (edges, 15 passes)   5,300
setup slack on global-route wires (ps)     +46.8
hold slack on global-route wires (ps)      -2.1
hold buffers (clock tree and route stages) 2,776 and 593
detailed-route markers after pass 0        20,535
========================================== ===============

Not run: detailed routing to the end, fill, extraction, GDS, the final stage and the hand-off
views (``flow/pnr/final.tcl`` and ``flow/pnr/views.tcl`` have not run yet). The overflow is the
open problem. It lies at the tops of the logic columns and over the banks, where the global
router counts no capacity on M5 although the banks block only M1 to M4.

The final and views stages were tried on the unrouted clock-tree database in
``build/tc_slice/trial``, with placement estimates written as the SPEF in place of the
extraction, which finds no wires there. Fill first stopped on DPL-0050 (no LVT filler), and every
threshold voltage now has its own. The GDS merge then ran, with only the two memories left empty
as intended, and both timing views were written, each in its own session: the clock-to-output of
``rt_valid`` reads 420 ps in the slow view and 247 ps in the fast one. Those files are trials and
not hand-off views.

Detailed route, fill and GDS
----------------------------

The route stage was run again from the clock-tree database at 03:14 with 8 threads. Its global
route and repair matched the earlier run (5,300 overflowing edges, +46.8 ps setup and -2.1 ps
hold on global-route wires after repair), and it wrote its global-route database before the
detailed route. The detailed router needed 10 to 14 minutes a pass, so that run was stopped in
its fifth pass and the detailed route restarted from the global-route database with 10 threads
and 7 passes (``-droute_end_iter 6``). The restart repeated the stopped run's markers exactly::

   [INFO DRT-0199]   Number of violations = 30628.
   [INFO DRT-0199]   Number of violations = 10806.
   [INFO DRT-0199]   Number of violations = 10715.
   [INFO DRT-0199]   Number of violations = 7590.
   [INFO DRT-0199]   Number of violations = 7129.
   [INFO DRT-0199]   Number of violations = 6914.
   [INFO DRT-0199]   Number of violations = 6607.

The 6,607 markers that remain are shorts (2,652), end-of-line keep-outs (2,389), end-of-line and
metal spacing (1,030), cut spacing (411) and cut shorts (107), 2,278 of them on M4, 1,862 on M2
and 1,546 on M3. They lie where global routing overflowed: at the banks' pin edges, up the two
logic columns and at the columns' tops. The final stage placed fill, wrote the netlist, DEF and
database, extracted both corners and merged the GDS (the memories stay empty, as intended). The
views stage then wrote the abstract and the two timing views, each corner in its own session.

================================== ============== ==============
figure (flow constraints)          slow           fast
================================== ============== ==============
worst setup slack (ps)             -98.8          +17.2
worst hold slack (ps)              +23.9          -5.7
total negative setup slack (ns)    -8.66          n/a
================================== ============== ==============

The worst setup paths start at ``scan_en``, which the flow's constraints leave free with the
port budget of a functional input so that shift paths get hold repair; its tree of buffers to
every scan flop takes the 98 ps. In the sign-off modes ``scan_en`` is held by case analysis in
func and bist and timed over the 10 ns period in shift. After fill the slice holds 43,558 standard
cells (5,506 um2, 57.9% of the free area) with 0.2% SLVT.

The detailed route is far from clean, so the GDS carries every marker above. The next step is to
cut the congestion that causes them (the column tops and the bank pin edges) rather than to route
longer.

Congestion relief
-----------------

These runs rebuilt the slice from the current RTL (the netlist was synthesized again after the
lane-field rewrite, 39,261 cells at placement, same outline, macros and pins) in
``build/tc_slice`` with 6 threads, through ``make route-slice``, ``make eco-slice`` and
``make final-slice``. The level's changes are in ``flow/pnr/tc_slice_hooks.tcl``.

Where the route of 06:22 failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The congestion report of its global route and the router's marker file point at two separate
causes. Of the 6,176 overflowing gcell edges, 4,954 lay over the banks with no capacity at all,
and 4,032 of those ran east-west, where the banks take M1 to M4 and M5 runs north-south. The
global router also counted no M5 over the banks: with M5 as its top layer it blocks a macro on
every layer up to it. Named up to M6, the same placement showed 463,000 M5 resources instead of
360,000. The router's markers lay elsewhere. Of the 6,607 left after 7 passes, 5,264 sat in the
bottom 12 um of the two logic columns, where each column's 256 fill pins land on M5::

   y 0-12 um, x 20-32 and 80-92 um: 5,264 markers (Lef58EolKeepOut 2,167, Short 1,731)
   nets: fill data, fill arbiter, hold buffers (3,202 on hold-buffer nets)

The cells there stood at 85% to 110% of the row area, half of them hold buffers: 5,050 in the
routed slice, with chains of up to four BUFx2 on each of the 512 fill bits. With the hold buffers
taken out of the clock-tree database, the misses sorted into two classes at the fast corner::

   510 endpoints  -51.0 ps  fill register QN -> bank wd_in
   510 endpoints  -36.7 ps  fl_data -> fill register D

The banks hold write data for 50 ps, and each bank's gated clock, hung one level above a
register leaf, arrived about 60 ps after the fill register that drives it. The fill registers
in turn sat at the ends of the tree's longest branches, 25 to 50 ps after the mean arrival that
the input budgets count from.

Fixes
~~~~~

Every change is a procedure of the level's hook file, called at the stage's hook point.

- Memory clocks (``post_cts``). Each memory's clock gate is placed beside the memory's clock pin
  and hung higher in the tree, a level at a time, until the memory's clock leads the mean
  register arrival at the fast corner by about 10 ps. Banks 0 and 2 and the tag arrays ended on
  level-3 nets, banks 1 and 3 on level-5 nets.
- Port registers (``post_cts``). A leaf whose input-port registers arrive after the mean is hung
  one level higher, up to three times, and a leaf whose port registers arrive more than 22 ps
  ahead of the mean gets a BUFx4 in front of them (insert_buffer on the leaf net). At the fast
  corner the port registers went from 25 to 50 ps late to within 15 ps of the mean.
- Delay cells (``pre_cts_repair``, ``pre_repair``). The platform bars the HB delay cells along
  with every other x0.67 cell. Freed for repair, one of them replaces two to four BUFx2 on a short
  path.
- Global routing over the memories (``pre_global_route``, ``post_global_route``). The router is
  given M6 as its top layer with no capacity, so that it counts M5 over the banks. The guides
  that still end on M6 (30) are moved to M5, and the layers are set back to M2 to M5 before
  detailed routing.
- Nets that span both columns (``pre_detail_place``). 30 nets, most of them the BIST and bank
  controls and their repair buffers, had loads in both columns and took the shortest tree across
  the banks. The loads away from the driver get their own buffer in the north strip above their
  column.
- Bank gates in their own column (``post_global_place``). Eight gates of the banks' clock enables
  had been placed beside the other column's banks. They are moved to their own column before
  legalization.
- Detailed route passes (``read``). The router may take up to 15 passes instead of 7.

Two placement ideas were judged and dropped. A partial blockage that capped both columns at 45%
density, to keep the line counters and the miss table in the north strip, stopped global
placement (GPL-0305, divergence), as the hard blockages of run 4 had. The column buffers were
first placed at the column tops, below the bank tops, where the nets still crossed the banks.

Results
~~~~~~~

Placement and clock tree ran as ``make route-slice``, which also ran the route stage. The clock
tree stage reports (placement parasitics)::

   slow: worst setup slack (ps) 40.0, worst hold slack (ps) 11.3
   slow: port registers 933, clock arrival mean 264.7 ps, min 239.7, max 287.1, spread 47.3
   fast: worst setup slack (ps) 170.3, worst hold slack (ps) -3.7
   [INFO RSZ-0032] Inserted 1106 hold buffers.

Global routing with the M5 capacity over the banks counted::

   Total          1322152        571201           43.20%             5 /  5 / 2516

The detailed router converged much further than before, but slowly after its fifth pass, and
stopped at its 15th with 899 markers::

   21339 5310 4410 1867 1557 1431 1368 1358 1319 1292 1226 1095 1029 940 899

Of those, 801 are shorts and 783 lie on M4, nearly all in the logic columns (473) and at the
column tops (406). Only 18 remain at the foot of the columns, where 5,264 had been.

============================================ ================= =================
figure                                       route of 06:22    route of 11:28
============================================ ================= =================
overflowing gcell edges (15 passes)          5,300             2,258
hold buffers after the clock tree            3,399             1,106
router markers, pass 0 / 3 / last            30,628 / 7,590 /  21,339 / 1,867 /
                                             6,607 (pass 6)    899 (pass 14)
markers at the foot of the columns           5,264             18
setup / hold on global-route wires (ps)      +46.8 / -2.1      -436.4 / -47.0
port registers off the mean, slow (ps)       -8.1, +22.8       -26.4, +21.0
============================================ ================= =================

The route of 11:28 ran 80 minutes in detailed routing, passes of 3 to 11 minutes, so the session
ended before anything after it ran. Setup on global-route wires is lost on the column buffers'
nets: a BUFx4f from the north strip now drives the fill enable of a whole column
(``column_east_14_buffer``, 511 ps, -436.4 ps at ``u_fill_arbiter/fill_data[482]``) and a bank
address (515 ps, -44.5 ps under the memory bound). The column buffer must be sized for its load,
or these nets left out of the split. Hold is lost on one scan path from ``scan_in[3]``.

Not run: the eco stage (``flow/pnr/eco.tcl``, which repairs on extracted parasitics, buffers the
scan inputs and routes the nets it changed), the final stage, extraction, GDS, views, sign-off,
the target checks and the netlist simulations. No figure in this section is extracted or judged
by sign-off. The remaining markers need the eco stage's detailed route, and the column tops need
the line counters kept out of the east column, which a partial blockage could not do.

Column buffers and the route after repair
-----------------------------------------

These runs took the same netlist (39,261 cells at placement) through the route stage again in
``build/tc_slice`` with 6 threads. ``make route-slice`` started at 15:36 and ran floorplan,
placement and clock tree again, because the typical corner added to the libraries script had
changed every stage's stamp. Its route stage was stopped in its first detailed pass once its
global-route slack had been read. The route stage then ran again at 16:25 on that clock-tree
database by its own command line, and so did the eco, final and views stages. The second edit of
the hook file changed every stage's stamp once more, and make would have placed the slice anew,
although the procedures changed by that edit are called only by the route and eco stages.

Causes
~~~~~~

In the route of 11:28 the fill enable's column buffer (``column_east_14_buffer``, a BUFx4f in
the north strip) drove one repair buffer 65 um down the east column, but its global route ran
198 um: east along the strip, down the 1 um gap between bank 3 and the slice's east edge, and back
west under the bank. The hook set the layers back to M2 to M5 straight after the first global
route, so every net that repair or legalization touched was routed again without M5 over the
banks. The address bit ``bank_address[4]`` lost 44.5 ps on its column buffer the same way.

In the run of 15:36 the layers stayed up to M6 through repair, and the column nets kept their
short routes, but setup on global-route wires still read -270.1 ps and hold -113.0 ps, where
repair had left +21.7 ps::

   setup repair: 553 endpoints, WNS -95.8 -> +21.7
   hold repair: 708 endpoints, WNS -112.8 -> -33.9, 19 hold buffers
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

No clock buffer had moved. The incremental route after legalization rips up nets in overflowing
gcells, clock nets among them, and it sent the clock root 319 um for a span of 89 um without its
non-default rule. ``clkbuf_1_0_0_clk`` then took 178 ps against 39 ps for its twin, and the
latest register clock arrival rose from 368 ps before repair to 477 ps, at
``u_line_counters/counts[776]``, the start of the worst setup path.

Fixes
~~~~~

- Column buffers are sized by the distance to their farthest load: BUFx4f up to 30 um, BUFx6f up
  to 60 um and BUFx12f beyond (28 of the 30). Only the place stage splits nets, because a buffer
  added after a later stage's repair would go unsized.
- The layers stay up to M6, with M6 at no capacity, until the detailed route. The M6 guides are
  moved to M5 and the layers set back in ``pre_detail_route``, in the route and eco stages. The
  eco stage now calls the ``pre_global_route`` hook before its incremental route.
- The clock nets' guides are kept after the first global route and put back before the detailed
  route, on every clock net whose pins have not moved. In the run of 16:25 that held for 735 of
  747, and the clock guides came back from 24,064 to 22,688 um.
- The eco stage's port loop was one bracket short (``invalid character "]"``), which stopped its
  first run at 18:17. The corrected script ran at 18:23 and at 18:38 (see Results).

Results
~~~~~~~

The global route and repair of 16:25 repeated those of the run of 15:36, and the hook then put
the clock guides back::

   Total          1322153        570999           43.19%             6 /  5 / 2503
   hooks: 735 of 747 clock nets on their first guides, clock guides 22688 um, were 24064 um

The route stage's own summary still reads -270.1 ps and -113.0 ps, because it is taken on the
incremental route's wires before the hook puts the clock guides back. Extraction of the routed
database is the figure that counts here. The detailed router stopped at its 15th pass with 875
markers, 95 minutes after it started (16.4 GB at its peak)::

   21765 4983 4208 1729 1455 1335 1295 1264 1205 1188 1148 1101 1061 960 875

Of those, 772 are shorts and 767 lie on M4. 559 name a bank read data net and 360 the macro of
bank 1 or bank 3, so most lie at the pin edges and supply rings of the east column's banks. The
router's peak is over the 12 GB that the slice's runs may take on the shared machine.

================================================ ================= =================
figure                                           route of 11:28    route of 16:25
================================================ ================= =================
global-route overflow (total, 15 passes)         2,516             2,503
column buffers                                   30 BUFx4f         28 BUFx12f, 2 BUFx6f
fill enable's column buffer, slow corner (ps)    511 (global       194 (extracted)
                                                 route)
setup / hold on global-route wires (ps)          -436.4 / -47.0    -270.1 / -113.0 (before
                                                                   the clock guides returned)
router markers, pass 0 / 3 / last                21,339 / 1,867 /  21,765 / 1,729 /
                                                 899 (pass 14)     875 (pass 14)
detailed route time, peak memory                 99 min, 17.0 GB   95 min, 16.4 GB
setup / hold after extraction, slow (ps)         not extracted     -169.6 / +25.2
setup / hold after extraction, fast (ps)         not extracted     -28.5 / -19.7
================================================ ================= =================

The extracted figures come from the final stage, run at 18:55 on the route stage's database
(``build/tc_slice/reports/final_summary.rpt``, flow constraints). Two path families remain at
the slow corner. The worst starts at ``u_line_counters/counts[776]``, clocked at 334 ps against
230 ps at its capture register, and its AO22x1 takes 398 ps behind a 0.89 ns input slew from a
BUFx2 (the slice's worst slew).
The fill enable from ``fl_valid`` reaches the east column's fill registers 165 ps late. It still
climbs the west column, crosses the north strip and comes down the east column, 194 ps on the
column buffer's wire alone.

The eco stage has not produced a database. Its run at 18:38 buffered 599 input ports that reached
logic or a delay cell without a buffer (512 of them ``fl_data``), then repaired on the extracted
wires, setup from -169.6 to -149.4 ps over 226 endpoints and hold from -9.4 to +10.0 ps with 78
buffers. Its detailed route of the 1,011 cleared nets then counted far more markers than the
whole slice had held, and its memory rose past the level's share::

   Completing 60% with 1307008 violations.
   elapsed time = 00:07:14, memory = 19371.54 (MB).

It was stopped at 18:55, so that fill, GDS, views and sign-off could run on the route stage's
database. An earlier run at 18:23 had been stopped at 18:33 in the same pass, when the machine's
free memory fell to 1.5 GB. Why the router counts so many markers on a database that held 875
is not known yet. The final and views stages read ``route.odb`` directly.

Not run: the eco stage to its end, and with it the repair that it would have carried to GDS.
The floorplan, placement and clock-tree databases are those of 15:36, and a rebuild by make will
redo every stage. No figure of this section is judged by sign-off. The sign-off figures are in
Slice sign-off run (Whole run on the slice routed at 16:25).
