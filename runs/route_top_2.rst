Top route with M6 counted over the slices
=========================================

The top's earlier global routes overflowed by hundreds of thousands of gcell edges over the
slices, and its detailed route did not converge (see Top clock tree and global route). These
runs found the cause in the global router's model of a hardened block and took the top from
the final RTL's netlist through placement, clock tree and routing in ``build/tc_top`` with 8
threads, against the slice views of the 06:22 database (``build/slice_views_0622``).

The global router's capacity over a block
-----------------------------------------

The net spans of the placed top (``build/p3/place.odb``, final RTL, 64,868 cells) put 1,050 to
1,510 nets across each point over a slice, against 2,354 M6 tracks in the slice's height. The
router's guides on the older top showed M6 over the slices at 4.4 to 6.8 wires a gcell on
average, against 8.9 tracks. Yet the router counted only about 4 tracks a gcell there. Its
resource table, read on the same placement with every adjustment at 0, showed where M6 went:

============================================== ============ ============
placement as read by the global router          M6           M7
============================================== ============ ============
slices as blocks, supply straps removed         1,681,060    2,680,759
slices removed                                  2,690,622    2,680,759
slices typed as core cells, straps removed      2,690,622    2,680,759
============================================== ============ ============

The slice's abstract has no shape on M6, so the router's loss of M6 comes from its handling of
a block master, not from the layout. The detailed router sees M6 over a slice free. The slice's
global-route guides still reach every slice pin on its own layer when the slice is typed as a
core cell (39 pins sampled, none without a guide on the pin's layer).

The top's hook file now types the slice's master as a core cell for each call of the global
router and sets it back to a block before anything else runs. On the placement of
``build/p3`` with the route stage's layer adjustments and 6 congestion passes:

===================== =============== ===============
layer                 slices as       slices as core
                      blocks          cells
===================== =============== ===============
M2                    30,295          104
M4                    47,070          895
M6                    104,391         2,007
total overflow        182,132         3,221
M6 usage              72.3%           48.4%
runtime               over 10 min     2 min 56 s
===================== =============== ===============

Placement
---------

``make place-top`` placed the final RTL's netlist (commit 43b9b8e, 64,868 cells, 17,609 scan
flops in 76 chains) on the floorplan that its regions give: a die of 652.320 x 150.660 um, a
center region of 150.336 um at about 51.5% of its free area, and 42.4% of the whole free area.
The placement stage now rebuilds the buffer trees before repair (``rsz::fully_rebuffer``, from
the placement study) and its estimate runs 6 congestion passes. The database was written at
15:57; the estimate that follows it, still with 30 passes, had run 19 of them in 36 minutes and
was stopped, so that stage's summary was not written. The same figures were read from the
database in a separate session (3 threads, the placement stage's layer adjustments, 6 passes):

======================================================= ==================
figure                                                  placement
======================================================= ==================
worst setup slack, placement parasitics (ps)            -55.1
total negative slack (ns)                               -0.06
worst setup slack on global-route wires (ps)            -321.5
global route overflow, M6 and M7 derated by 0.15        25,963
======================================================= ==================

The worst paths at placement are the fill bus from the fill register stage to slice 0
(``u_l2_port/fl_data[436]`` to ``u_slice0``). On global-route wires they lose another 270 ps.

Clock tree
----------

The stage built the top's own trunk (``flow/pnr/tc_top_clock.tcl``) on the final netlist and
ran the bounded repair. At the slow corner every tap's mean lies within 21 ps of the slices'
registers, at 649 to 670 ps. At the fast corner the west end is 37 to 43 ps early, as before::

   tap                 sinks  slow mean  slow min  slow max  fast mean
   center_gates        10228      654.7     634.1     713.4      412.0
   west_gates           1004      654.5     650.9     659.0      378.4
   slice0                  1      648.9     648.9     648.9      420.5

================================================ ============ ============
figure (placement parasitics)                    slow         fast
================================================ ============ ============
worst setup slack before repair (ps)             -270.7       n/a
worst setup slack after repair and legalization  -169.0       +123.9
worst hold slack (ps)                            -115.9       -39.7
register clock arrival spread (ps)               86.8         59.2
port register arrival spread (ps)                77.2         51.5
================================================ ============ ============

Before repair the worst paths ran into the clock gates of slice 0's return entries, whose gated
trees take the enable's time. Sizing brought setup to -110.2 ps. Hold repair found 13,811
endpoints, inserted 8,311 buffers and stopped at its buffer limit (RSZ-0060), and legalizing
them cost 59 ps of setup. The worst hold misses are the scan inputs into chain heads behind the
latest gated trees (up to 713 ps against a mean of 607 ps) and return-entry to scoreboard paths
across gated trees (-52.4 ps). The gated trees' spread, not the trunk, sets both.

Route stage
-----------

The route stage started at 17:15 on the clock-tree database. Its global route, with the slices
typed as core cells and M6 and M7 undivided, overflowed 911 gcell edges::

   M2    703532   251638   35.77%   2 / 0 / 38
   M4    862472   350003   40.58%   3 / 0 / 144
   M6   2521902  1210272   47.99%   4 / 0 / 283
   M7   2395391   282774   11.80%   1 / 3 / 192
   Total                            10 / 9 / 911

Setup on global-route wires read -350.0 ps (TNS -201.1 ns) before repair. The worst paths are
the fill bus to slice 0, whose segments on global-route wires take 240 to 300 ps each::

   301.5 1112.1 v place35837/Y (BUFx12f_ASAP7_75t_SL)
   181.4 1464.2 v u_slice0/fl_data[480] (tc_slice)
  -358.1   slack (VIOLATED)

Bounded sizing brought it to -202.9 ps (TNS -154.4 ns). Hold repair then found 11,516
endpoints at -141.0 ps, most of them scan inputs (SI) of flops whose chain neighbors sit on
another gated tree, and had not finished its first pass after 30 minutes. The stage was stopped
and started again at 17:55 without hold repair on global-route wires (``TOP_SETUP_MINUTES=8``
on the command line, against the default of 10), so hold is left for the routed database.

The detailed router of that run reached 30% of its first pass (17,856 violations, 26 GB) when the
kernel's out-of-memory killer ended it at 18:33, while a slice ECO (19 GB) and a clean-clone CI
run shared the machine. The restart from the global-route database found no route guides in it
(DRT-0626), so a restart now routes globally once more on the repaired placement (911 overflow
again, 7 minutes). Its detailed router, alone on the machine at 37 GB, counted::

   pass 0   64,703 violations (35 minutes)
   pass 1   55,423 violations at 20% of the pass (13 minutes, 36 GB)

At that rate the ten passes would have taken most of a day, so the run was stopped at 20:09 and
the stage started once more from the global-route database with one pass and no antenna round
(``TOP_ROUTE_PASSES=1 TOP_ANTENNA_ROUNDS=0``), to give the top a routed database, a GDS and a
whole sign-off run in this session. Its markers are those of a first pass, and the cause of the
violations (pin access at the slices' edge pins or wiring in the center region) was not yet read
from the router's report.

The router counts its passes from 0, so ``-droute_end_iter 1`` runs a second pass as well. The run
repeated the first pass exactly (64,703 violations after 47 minutes, 35 GB) and went on into the
second.

Its second pass ended at 22:18 with 23,951 violations, and the stage wrote 22,950 markers
(end-of-line keep-outs, shorts, metal and end-of-line spacing, cut spacing) and found no antenna
violation. ``make final-top`` then filled, extracted and merged the GDS with the slice of 16:25
(``SLICE_VIEWS`` naming ``build/tc_slice``, whose pins match the 06:22 abstract exactly) in four
minutes::

   slow: worst setup slack (ps) -467.5, worst hold slack (ps) -125.6
   fast: worst setup slack (ps) -54.5, worst hold slack (ps) -96.7
   standard cells 82855, area (um2) 13368, utilization of the free area 50.3%
   SLVT 5.7%, LVT 44.9%, RVT 49.4%

The worst setup paths remain the fill bus to slice 0 (``u_l2_port/fl_data[491]`` to
``u_slice0``, -467.5 ps), and the worst hold paths the scan inputs into chain heads behind the
latest gated trees (``scan_in[13]``, -125.6 ps). The GDS carries every router marker above.

.. image:: img/tc_top_final.png

================================================ =================== ===================
figure                                           route of 2026-12-24 this run
                                                 morning (older RTL)
================================================ =================== ===================
global route overflow                            390,996             911
detailed route violations                        418,330 after pass 0 64,703 / 22,950
                                                                     after passes 0 / 1
detailed route memory                            38 GB               38 GB
GDS                                              none                build/tc_top/final.gds
setup / hold at SS, extracted (ps)               n/a                 -467.5 / -125.6
================================================ =================== ===================

Flat timing
-----------

``make targets-flat`` read the final netlists of both levels (``build/tc_top/final.v`` of 22:19
and ``build/tc_slice/final.v`` of 16:25) with each level's extracted SPEF, propagated clocks
and each mode's constraints, at 22:25 (4 threads). At the slow corner:

======= ================ ============== =============== ===================================
mode    setup (ps)       hold (ps)      across slices   unconstrained endpoints
                                        setup / hold
======= ================ ============== =============== ===================================
func    -703.7           -151.0         -703.7 / -72.9  0
bist    -703.7           -152.3         -703.7 / -72.9  1,168
======= ================ ============== =============== ===================================

By interface in func, the fill pins (``fl_*``, 2,080 pins) take the worst setup, -703.7 ps from
``u_l2_port/fl_data[491]`` to slice 0's fill registers, and the return pins (``rt_*``) the worst
hold across a slice boundary, -72.9 ps. The slices' registers arrive at 517.7 ps (slices 0 and
3) and 575.1 ps (slices 1 and 2) against the top's mean of 615.4 ps, because the top's trunk
was balanced to the 06:22 slice's internal delay and the routed slice of 16:25 is faster. Of the
top's SPEF, 12,242 lines name a node of a clock-delay net whose buffer has the net's own name
(``clk_delay_...``), and the reader takes them as missing pins (STA-1652), so those nets lose part
of their parasitics. The other runs, at 22:32 to 22:41:

======= ======= ================ ============== =============== ===================================
mode    corner  setup (ps)       hold (ps)      across slices   unconstrained endpoints
                                                setup / hold
======= ======= ================ ============== =============== ===================================
shift   slow    +362.9           -271.9         +5,348 / -20.9  20,838
func    fast    -210.6           -96.7          -210.6 / -18.0  0
bist    fast    -210.6           -54.7          -210.6 / -18.0  1,168
shift   fast    +603.7           -209.9         +5,681 / -17.5  20,838
======= ======= ================ ============== =============== ===================================

Netlist simulations on the final top
------------------------------------

``make bist-top-netlist`` and the top's parts of ``make netlist-sims`` did not compile the final
top netlist in Icarus::

   build/tc_top/final.v:82956: error: 'clk_trunk_east' has already been declared in this scope.
   build/tc_top/final.v:67175:      : It was declared here as a net.

The trunk script (``flow/pnr/tc_top_clock.tcl``) gives each trunk, tap and delay net the name of
the buffer that drives it, which a netlist cannot hold and which also causes the SPEF reader's
STA-1652 warnings above. The nets need names of their own, with a new clock tree and route; that
was not done in this session. The slice's scan shift of the same run passed (``SCAN PASS``). The
whole sign-off run of the top (``build/checks/signoff-top``) had not ended when this was written.
