Top detailed route on the clock tree of 03:21
=============================================

This record follows ``route_top_6.rst``. The route stage on the clock tree of 03:21
(``/var/cache/jadeite-tc/top17``, scripts of commit 9f8750b, slice views of the final of 19:37)
had written its global-route database of 04:14 and stopped before the detailed route.

Detailed route
--------------

The route stage was restarted on that database (``ROUTE_RESTART=1``, 12 threads, the top's ten
detailed-route passes, no antenna round after the route) from 04:36 to 06:44. The database kept
its route guides, so the stage's restart hook ran no second global route. The passes, each
with its elapsed time:

====== =========== ======= ====== =========== =======
pass   markers     minutes pass   markers     minutes
====== =========== ======= ====== =========== =======
0      73,270      22      6      5,437       5
1      30,123      27      7      4,909       5
2      29,182      16      8      4,519       6
3      10,525      12      9      4,123       8
4      7,651       8       10     3,347       10
5      6,319       6
====== =========== ======= ====== =========== =======

The whole detailed route took 2 h 05 min and peaked at 40.4 GB. It left 3,347 markers, against
23,737 in the route of 22:18, and no antenna violation. The markers lie in two places:

- 1,196 in the rows from x 250 to 300 um and y 25 to 50 um, three quarters of them between x 260
  and 268 um: end-of-line keep-outs, shorts and spacing on M2 to M4, on the scoreboard's nets.
  Cell area there filled 92% of the rows from x 260 to 270 um below y 50 um, against 25 to 35% in
  the next 30 um. The placement stage mirrors the scoreboard's and the request port's cells from
  the west end into the center region at their own distance from the slices (``route_top_6.rst``),
  so the 1,855 cells that it moved landed in the region's first 19.6 um, on top of the cells that
  global placement had put there.
- About 1,900 below y 25 um over the slices and the channels: shorts and end-of-line keep-outs
  on M6 (405 and 555), V6 cut spacing (181) and M7 shorts (102), on the fill drops' nets
  (``fill_drop_*``, 3,940 of the net names in the report). Each fill bit runs on M6 at a height
  of its own and drops on M7 to its pin on a slice's south edge, so the lowest M6 rows are
  crossed by the M7 drops of every bit above them.

Spread of the moved cells
-------------------------

The placement stage can stretch the mirrored distance (``TOP_HOME_SPREAD``), so that the moved cells
keep their order over more of the center region. The placement stage with a threefold stretch
(``/var/cache/jadeite-tc/top18``, 07:52 to 08:21, the same netlist, floorplan, slice views and
thread count as the placement of 02:56) gives, as cell area over row area in bins of 10 by 25 um
(the bin from 250 um holds the slice's last 3 um):

============================== =============== ===============
bin (x, y in um)               placement 02:56 placement 08:12
============================== =============== ===============
250 to 260, 0 to 25            51%             35%
260 to 270, 0 to 25            90%             65%
260 to 270, 25 to 50           85%             51%
270 to 300, 0 to 50            22 to 33%       33 to 49%
============================== =============== ===============

Its slack is -8.7 ps with ideal clocks and -126.8 ps on the estimate's global-route wires
(-145.0 ps in the placement of 02:56), and the estimate overflows 11,344 gcell edges (11,258).
Its clock tree (08:23 to 08:40, 5 threads) and the route stage up to its global-route database
(08:40 to 09:46, 8 threads; stopped ahead of the detailed route) ran in the same folder:

================================================ ============== ==============
figure                                           top17          top18
================================================ ============== ==============
clock tree: worst setup / hold at SS (ps)        -70.4 / +7.7   -59.9 / +9.3
clock tree: worst hold at FF (ps)                -42.7          -41.8
register / port register spread, SS (ps)         64.6 / 42.0    88.2 / 55.3
route stage's global route, overflow             121            157
global-route wires after the stage: setup (ps)   -100.1         -165.0
global-route wires after the stage: hold (ps)    -73.5          -81.4
================================================ ============== ==============

The worst setup paths on the wires of top18 run from the scoreboard's in-flight wave registers
into the return port's tags (-165.0 ps), which the stretch pulled apart. The stretch therefore
stays off by default (factor 1, as in the route of 06:44) until a detailed route has shown what
it gains in markers against that loss.

Final stage
-----------

``make final-top THREADS=12`` ran the final stage on that route, with the slice of 00:54 as its
block (``build/tc_top`` then holds the floorplan to route of ``top17``; the stamps were rewritten
as make computes them, after the top's synthesis was run again and gave a netlist identical byte
for byte to the one in ``build/tc_top``). Its first run, from 07:52 to 07:56, failed sign-off's
macro check: the routed database still held the slice abstract of 19:37, whose obstructions start
36 nm further east than those of the slice of 00:54 (11 differences). The final stage now reads a
copy of the route in which the four slices stand on the slice's current LEF
(``flow/pnr/slice_abstract.tcl``: the LEF is loaded into the database, the instances are moved to
its master and the old library is removed). A first version wrote the route to DEF and read it
back with the new LEF; that lost the netlist's hierarchy, 1,000 and more of the extraction's net
names were then not found by the timing network, and the slack read -63.8 ps and -124.0 ps of hold,
so it was dropped. The final of 08:15 on the copy gives the same figures as that of 07:52:

================================= ==============================================================
figure                            final of 08:15
================================= ==============================================================
SS: worst setup / hold (ps)       -172.4 / -57.9
FF: worst setup / hold (ps)       -1.1 / -78.6
standard cells, area              82,455 cells, 14,113 um2, 53.1% of the free area
flavors                           SLVT 4.8%, LVT 51.7%, RVT 43.5%
router markers                    3,347
================================= ==============================================================

The worst setup paths run from slice 3's return data into the return crossbar's front entries
(-172.4 ps), from the fill bus registers into slice 0 (-148.4 ps) and from the L2 port's
``send_fill`` into the fill bus registers (-147.2 ps). The worst hold paths are the
``l2_fill_data`` inputs into the L2 port's fill entries (-78.6 ps at FF): at FF the input budget
counts from a distributor register clocked at 465.2 ps, and the fill entry's gated clock arrives
at 563.2 ps, behind the east gates' tap and its 89 ps delay buffer (``clk_delay_east_gates_0``).
At the clock tree of 03:21 these inputs had missed setup at SS too (-70.4 ps); in the final they
are not among the worst setup paths.

ECO trial
---------

The slice's eco stage was run on this route with the top's bounded repair in place of the
stage's own (a ``tc_top_eco.tcl`` of hooks and a final stage reading the eco database; not
committed). On the extraction of the route it read -172.4 ps of setup and -78.6 ps of hold.
Its repair put 328 buffers in and resized 66 cells on slew and capacitance, put a repeater halfway
on 226 slow wires (76 fill-drop nets, kept from repair, were passed over), downsized 168 of 227
delay cells, ran five rounds of sizing and swaps (-124.2, -114.8, -120.0, -105.5, -109.2 ps;
TNS -19.9 to -7.5 ns) and then hold repair with 929 buffers (hold -49.0 ps, on the fill inputs).
That changed 5,750 nets, and the 4,343 routed ones among them lost their wires. The router then
stopped twice on a pin without an access point (DRT-1231) and began again, and its first pass
had counted 56,350 markers at 60% after 20 minutes, at 43 GB. It was stopped at 07:48: the
stage's four bounded passes would have left far more markers than the route's 3,347, and its
remaining router calls needed about two more hours. An ECO at the top has to change few nets
(hold buffers on the input paths, no resizing of routed cells), or be followed by the whole pass
schedule of the detailed router.
