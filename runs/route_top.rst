Top clock tree and global route
===============================

The placed top of 00:21 (see Top placement on the cut netlist) was taken through the generic
clock tree stage, ``flow/pnr/cts.tcl``, against the same slice views of the unrouted slice, so
these figures are estimates as well. The stage was started by hand with the Makefile's
environment and 5 threads.

Clock tree
----------

The first run (01:37) built the tree and then ended during its first setup repair, with no
message in its log and none from the kernel. The second run (01:56) wrote the tree before repair
through the top's ``post_cts`` hook and was stopped in repair, which had not finished its first
iteration after several minutes. The tree database was legalized in a separate session with the
hook's own ``detailed_placement -max_displacement {100 20}`` (largest move 56.1 um), because
global routing stopped on the unlegalized tree::

   [ERROR STT-0009] Invalid request for an empty Steiner tree.

The tree builder put the 387 clock-gate and slice clock pins on one macro tree and the 954
ungated flops on an H-tree, built 384 gated trees, and inserted 235 delay buffers to balance
them. Arrivals at the slow corner on placement parasitics:

================================= ==================
sinks                             clock arrival (ps)
================================= ==================
slice clock pins                  585 to 732
clock-gate clock pins             655 to 884
flops                             about 1,075 to 1,195
================================= ==================

The slices' registers lie 264 to 298 ps behind their pins, so they are clocked about 50 to 350 ps
ahead of the top's flops. Worse, every clock-gate enable loses the 200 to 440 ps of its gated
tree. The worst path runs from a return crossbar flop to the enable of the gate of slice 0's
return entry 2 (``u_return_xbar/g_slice[0].g_back[2].u_gate/u_icg``)::

   1093.8 1093.8   clock network delay (propagated)
    654.7 1563.7   clock network delay (propagated)
          -535.9   slack (VIOLATED)

================================= =================== ==================
figure                            placement (ideal)   tree, before repair
================================= =================== ==================
worst setup slack (ps)            -310.1              -535.9
total negative slack (ns)         -287.8              -526.9
setup skew, clk (ps)              n/a                 615.3
================================= =================== ==================

The top needs a tree of its own: a trunk from the west clock pin along the die, with the slices'
clock pins tapped so that their registers meet the top's flops, and clock gates placed at the
leaves so that an enable loses only its own few flops' branch. It was not built.

Global route
------------

The generic ``flow/pnr/route.tcl`` was started on the legalized tree at 02:22. Its global route
ran 15 extra iterations to remove overflow, turned off the non-default rules of 21 clock nets to
reduce congestion, and started further rounds of 15. It was stopped at 03:15, 53 minutes in,
before it wrote its congestion report, so no overflow figure exists for the tree.

The only global route of the top is the one on the placed database (see Top placement on the cut
netlist): 22,817 overflow, all but 504 horizontal, over the slices, with -333.7 ps of worst
setup slack on its wires. The router's derated resources show how little of M6 the top has:

================= ========== ============ =============
layer             direction  resources    derated
================= ========== ============ =============
M2                H          941,440      674,553
M4                H          989,212      821,903
M6                H          1,513,143    1,152,434
M7                V          2,362,747    1,831,036
================= ========== ============ =============

Over a slice M2 and M4 are blocked by its abstract, so M6 carries every east-west wire there.

Constraints found at the tree
-----------------------------

With propagated clocks the hold check of ``scan_in[75]``, the ``fab_clk`` chain's input, read
-15,065 ps, because the hold multicycle counted in ``clk`` cycles while the setup counted in
``fab_clk`` cycles. The hold count now follows the chain flop's clock (``-end`` from ``scan_in``,
the default from the flops to ``scan_out``). On the legalized tree the test ports then met hold
(``scan_in`` +828.7 ps, ``scan_out`` +94.6 ps), and the worst hold anywhere was -269.0 ps on scan
paths between flops of different clock gates, which hold repair has to mend.

What was not checked
--------------------

Setup and hold repair after the tree, detailed routing, antennas and extraction were not run, so
no ``cts.odb`` or ``route.odb`` exists. The figures above are at the slow corner. The slice view
has the slow corner only, which the flow also takes for the fast one. The top's ``post_cts`` hook
legalizes the tree before it writes it, but the run above wrote it unlegalized, and the same
legalization was done afterwards in a session of its own.

Own trunk, routing and GDS against the routed slice
===================================================

The top was placed again with ``make place-top`` (5 threads) on the current netlist
(``build/tc_top/synth.v`` of 03:33) against the views of the routed slice's database of 06:22, and
taken from there through its own clock trunk, the route stage and the final stage. The later
stages were run by make with ``-o`` on the stages before them, because the top's hook files changed
while those stages ran and make would otherwise have placed the top again. Every figure here is
from ``build/tc_top``.

Placement
---------

The placement database was written at 07:45. The stage's closing global route then ran its 30
congestion passes for 87 minutes::

   worst setup slack (ps) -650.4
   worst setup slack on global-route wires (ps) -2073.5
   instances 85065, standard cells 85053, SLVT 3.5%, LVT 46.4%, RVT 50.1%
   utilization of the free area 51.3%
   Total          6274509       3269037           52.10%            244 /  3 / 539678

The worst path runs from the fill register stage to slice 0's fill pins
(``u_l2_port/fl_entry[0]`` to ``u_slice0/fl_entry[0]``) through 15 long-wire buffers. The placer
spread the fill register stage over the die next to each slice's fill pins, some of it in the west
end, and put return port and distributor registers there as well.

Clock trunk
-----------

``flow/pnr/tc_top_clock.tcl`` builds the trunk in the clock tree stage's ``pre_cts`` hook, and the
generic ``clock_tree_synthesis`` call is then passed over. Three feed buffers (BUFx16f) take the
clock from the west pin to the middle of the center region, eight rows below the north edge on the
line of the slices' clock pins. One buffer there drives the west and east halves, which end at the
center region's edges and in the two channels. Each slice pin has its own tap buffer about 56 um
from the pin. The top's sinks are grouped by region and kind (ungated registers, gates with more
than 16 registers, smaller gates sized to x4), with a tap at the middle of each group, and
``clock_tree_synthesis -clk_nets`` builds only the trees below the taps and behind the larger
gates. Delay buffers (BUFx4) ahead of each tap then line up the groups' mean arrival, a slice's
counted 264 ps behind its pin, and 62 of the 96 larger gates got delay ahead of their own clock
pin. The legalized tree, at the slow corner on placement parasitics (``reports/cts_trunk_legal.rpt``):

==================== ======= ====== ========== ========== ========== ==========
tap                  sinks   delays slow mean  slow min   slow max   fast mean
==================== ======= ====== ========== ========== ========== ==========
center gates         9,337   5      660.8      623.1      741.3      416.9
center registers     835     8      649.5      612.3      667.8      412.0
center small gates   2,191   7      647.4      620.5      705.3      408.2
east gates           2,569   1      657.8      649.8      664.8      440.2
east registers       33      7      647.7      647.3      648.3      433.0
west gates           1,155   16     662.1      653.6      673.9      384.4
west registers       246     19     664.9      657.4      671.7      390.8
west small gates     13      20     658.4      652.4      666.7      375.7
slice 0 (pin + 264)  1       1      668.6                            431.3
slice 1 (pin + 264)  1       3      668.5                            421.0
slice 2 (pin + 264)  1       3      666.4                            418.8
slice 3 (pin + 264)  1       0      653.0                            420.9
==================== ======= ====== ========== ========== ========== ==========

The group means lie within 21 ps of each other at the slow corner. At the fast corner the west
groups, behind the longest delay chains, come 40 to 60 ps early. The first build had one fill
gate (``u_l2_port/u_fill_gate``, 519 registers) for registers in the east end and the west end,
and the tree builder cloned the gate and its tap into the west end behind a 518 ps wire
(``clone_1_clk_tap_east_gates``), so a fill register's hold read -527 ps at the fast corner. The
script now splits such a gate into one gate a region with the same enables, which took the worst
hold before repair from -629.8 to -116.8 ps and the worst setup from -978.0 to -777.6 ps.

The generic tree of 01:58 clocked the slice pins at 585 to 732 ps and the flops at about 1,075
to 1,195 ps. With the trunk the stage's summary (``reports/cts_summary.rpt``) reads::

   slow: all registers 16379, clock arrival mean 656.1 ps, min 610.8, max 740.8, spread 130.0
   slow: port registers 3345, clock arrival mean 665.7 ps, min 641.6, max 740.8, spread 99.2
   fast: all registers 16379, clock arrival mean 415.5 ps, min 371.8, max 476.0, spread 104.2

``make targets-clock-ports-tc_top TARGET_STAGE=cts`` reads the tree with the platform's clock
wire estimate (51 ohm/um, not the stage's M5) and fails::

   clk: 16379 registers, insertion delay mean 775.8 ps, least 652.0, most 901.8, spread 249.8 ps
   l2_*               2146      777.4      872.2       96.4  u_l2_port/g_fill\[0\].entry_data\[508\]$_DFF_P_ (clk)
   req_*               631      756.1      777.7       19.8  u_req_port/g_entry\[1\].quad\[175\]$_DFF_P_ (clk)
   ret_*              1026      658.1      901.8      126.0  u_ret_port/ret_data\[508\]$_DFF_P_ (clk)
   FAIL: port registers lie within 126.0 ps of their clock's mean arrival (bound 30.0 ps), 2 interfaces over {l2_* 96.4} {ret_* 126.0}

``report_clock_skew`` gives 369.1 ps of setup skew for ``clk``, but it pairs a fill register with
slice 3's clock pin and leaves out the 264 ps inside the slice. ``fab_clk`` has its own tree
(91 registers, 81.9 to 84.0 ps).

Repair after the tree
---------------------

Setup repair did not end in bounded time. With buffering moves it had not passed ten iterations
on the fill path to ``u_slice0/fl_data[511]`` after 11 minutes, and with sizing moves alone on one
thread it spent over 8 minutes on its first endpoint, ``u_slice0/fl_entry[0]``. The top's hook
therefore runs setup repair only while ``TOP_SETUP_MINUTES`` allows, and this pass ran with 0.
Hold repair at both corners with the 8 ps margin ran once on the tree and stopped at its buffer
limit after 25 minutes::

        0 |       0 |       0 |            0 |    +0.0% | -116.844 | -225034.906 | u_ret_port/ret_data[455]$_DFF_P_/SI
    final |       1 |    8934 |            0 |    +0.8% | -89.284 | -11932.532 | u_ret_port/ret_data[455]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The stage then stopped in its own summary, because the trunk script, which runs at the stage's
global level, had reused the stage's ``corners`` variable, and make deleted the database. The
kept clock tree database (10:22) was built with hold repair left to the route stage
(``TOP_HOLD_REPAIR=0``): worst setup -764.4 ps at SS, worst hold -119.4 ps at SS and -91.6 ps at FF.

Global route
------------

Over a slice only M6 runs east and west, and most overflowing gcell edges there have a capacity of
3 (placement) or 4 (M6 not derated) against 8.9 M6 tracks in a 0.57 um gcell, for a reason that
was not found. The congestion reports list 10,000 gcell edges at most, so the totals below come
from the router's own table. The overflow lies
in bands along the slices' south edges, where the fill pins are, and north edges, and most of the
nets in the report are long-wire buffer nets of the buses and of the logic placed in the west end.
The route stage's hook sets the adjustment of M6 and M7 to 0 and gives the router 6 congestion
passes. A region adjustment of 0.15 on M6 outside the slices was tried and dropped, because the
router then counted five times M6's resources (-401.83% reduction).

================================= ==================== ====================
figure                            placement, stock     route stage, M6 and
                                  adjustments          M7 at 0
================================= ==================== ====================
congestion passes                 30                   6
runtime (min)                     87                   10
overflow M2                       222,166              79,941
overflow M4                       186,039              115,619
overflow M6                       130,903              195,023
overflow, all layers              539,678              390,996
M6 usage                          80.4%                83.0%
================================= ==================== ====================

The M6 straps (0.288 um at 10.8 um, in pairs) take about 12 of each 169 M6 tracks, 7%, so sparser
straps alone cannot remove this overflow. The demand itself has to fall: the fill register stage
and the return and lookup registers held in the center region, and the fill bus in two beats.

Route stage
-----------

The route stage started at 10:27 on the clock tree database of 10:22. After the global route
above, repair on global-route wires began from::

   hooks: setup before repair, worst -963.6 ps, total -940.6 ns
   [INFO RSZ-0046] Found 14233 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -131.356 | -286734.719 | u_ret_port/ret_data[455]$_DFF_P_/SI

Hold repair at both corners with the stage's 10 ps margin had not finished after 56 minutes, with
the 12:40 end of the session near, and the stage was stopped at 11:44. Most hold endpoints are
scan inputs between neighbouring flops of different taps, which the fast corner's 40 to 60 ps of
imbalance between the west groups and the rest makes worse.

A second run of the stage (11:44) left hold repair out (``TOP_HOLD_REPAIR=0``). Its global route
gave the same overflow as above, and it wrote the global-route database
``build/tc_top/route_global.odb`` at 12:07, from which ``ROUTE_RESTART`` can start the detailed
route. The detailed router's first pass took 86 minutes on five threads and up to 38 GB, and
ended with 418,330 violations, most of them shorts and spacing on M4 to M6 over the slices::

   [INFO DRT-0199]   Number of violations = 418330.
   Short                0  10986    230  15851    634  24565   2977  51071   4060  28680   1156   3491

The run was stopped in its second pass at 14:30, after the end of the session, so no
``route.odb``, final database, SPEF, GDS, hand-off views or sign-off run of the top exist.

What was not checked
--------------------

Setup repair after the tree and on global-route wires, hold repair beyond the 8,934 buffers of
the stopped tree run, detailed routing beyond one pass, antennas, extraction, the final stage,
``make views-top`` and ``signoff run signoff/tc_top.toml`` were not run to the end. The trunk's
figures are on placement parasitics with the stage's M5 clock wire estimate.
