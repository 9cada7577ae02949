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
