Top clock nets routed ahead of the signals
==========================================

Cause
-----

On the global-route wires of the route stage of 20:47 the top's clock trees came later than on
the placement parasitics that the clock stage balanced them on, by 47 to 50 ps in the west and
in the return crossbar and by 100 to 161 ps behind fifteen scoreboard gates and the return port's
gate (``route_top_9.rst``). The probes of that session routed the top with the slices typed as
blocks, which the stage does not do, so they were run again as the stage routes: slices typed as
cells, double spacing only on the trunk and tap nets, the stage's layer adjustments and fifteen
congestion passes (``/var/cache/jadeite-tc/s13/clk/probe2.tcl``, 4 threads, on the repaired
placement of 22:27 in ``/var/cache/jadeite-tc/top20/tc_top/route_global.odb``, 00:42 to 01:14).
Each figure is the mean clock arrival of a gate's or tap's registers on global-route wires minus
that on placement parasitics, over the 526 gates and taps, in ps:

========================== ================== ================== ================== ==================
unit (gates and taps)      whole route, SS    whole route, FF    clocks alone, SS   clocks alone, FF
========================== ================== ================== ================== ==================
scoreboard (290)           +31.7 to +126.0    +20.5 to +101.4    -8.9 to +2.0       -13.3 to -2.3
return port (18)           +31.7 to +165.9    +21.6 to +91.9     -8.9 to +2.5       -11.3 to -2.7
return crossbar (120)      +31.1 to +50.2     +22.9 to +37.5     -24.9 to +5.4      -25.2 to +0.2
distributor (24)           +32.7 to +56.8     +23.2 to +42.5     -10.3 to +3.3      -13.8 to -1.3
L2 port (57)               +31.9 to +49.7     +22.5 to +37.6     -23.8 to +0.6      -24.2 to -4.6
request port (12)          +34.0 to +39.9     +24.3 to +28.3     -4.1 to +0.8       -7.6 to -4.2
taps (5)                   +34.0 to +54.4     +25.1 to +41.0     -25.7 to -2.2      -25.6 to -5.3
all, mean                  +45.3              +32.9              -4.4               -8.2
========================== ================== ================== ================== ==================

(Counts of gates and taps in brackets; the probe's tables are ``placed_vs_full.txt`` and
``placed_vs_segments.txt``.) Routed among the signals, every tree comes at least 31 ps late,
since the trunk itself detours (the east trunk wire took 254 um of guides for a span of 119 um),
and the scoreboard's and the return port's trees, in the crowded south of the center region,
up to 166 ps. The clock nets' guides grew from 148,545 um routed alone to 177,450 um (own
measure, each guide's longer side). Routed alone, with every signal net typed special for the
run, the 4,891 clock nets took 5 seconds and lie within -26 to +5 ps of their placement arrival.
The router's estimate reads them back from its segment file (``read_global_route_segments``),
while the guides stay as the whole route left them, so both have to be restored.

Change
------

The route stage (commit ba159f8) routes the clock nets alone before the whole top, keeps their
segments and guides, and after the whole route and after the incremental route that follows
repair puts every clock net whose pins have not moved back on them, in the router, which timing
reads, and in the guides, which the detailed router reads; it does so once more ahead of the
detailed route.

The router reads a segment file in place of all its routes: on the clock tree of 01:36
(``/var/cache/jadeite-tc/s13/segs``) a file of the 3,877 clock nets, read after ten signal nets
had been routed, left the router with the clock nets alone. The first route stage with the change
(01:37, commit ba159f8) therefore lost every signal net's route when it read the clock nets back,
and its repair stopped on the first net it buffered (RSZ-0074). Commit 01b1165 writes every net's
segments after each route, puts the clock nets' own in place of theirs and reads that file; on the
same test the 3,877 clock nets came back on their own segments and the ten signal nets kept theirs.

Route stage runs
----------------

Each is the committed flow's route stage (``make BUILD=/var/cache/jadeite-tc/top21 THREADS=12
route-top``) on the clock tree of 01:36, which ``make`` built in the same folder from the
floorplan with the committed scripts (commit 9915778's clock stage, commit 851f2ca's grid) and the
slice of record's views (final of 19:19); the slice's stages were copied from ``build/tc_slice``
and restamped as ``make`` computes them there, so that ``make`` redid none of them. The clock
tree of 01:36 reads -71.8 ps of setup and +16.6 ps of hold at SS, +58.5 ps and -29.0 ps at FF on
placement parasitics, its registers' clocks spread over 66.0 ps at SS and 38.7 ps at FF, and its
hold repair stopped at -26.6 ps on the ``l2_fill_data`` inputs (RSZ-0064, 1,573 buffers).

Every run's whole global route took 28 minutes and overflowed 108 gcell edges (M6 97), against
184 (M6 152) in the route of 20:47 on the clock tree of 19:23.

========================= ================= ============== ================ ====================================
run (commit)              setup before      after bounded  hold after       end
                          repair (SS)       setup repair   repair (worst)
========================= ================= ============== ================ ====================================
20:47, top20 (9f4389d)    -313.1 ps         -250.9 ps      -113.6 ps        stopped ahead of the detailed route
01:37 (ba159f8)           n/a               n/a            n/a              RSZ-0074: signal routes lost
02:57 (01b1165)           -128.0 ps         -39.7 ps       -41.1 ps         GRT-0263 after legalization
04:02 (0260fab)           -128.0 ps         -39.7 ps       -41.1 ps         DPL-0033: two held registers
04:46 (d93fba7)           n/a               n/a            n/a              RSZ-3006: kept registers
05:25 (af16970)           -128.0 ps         -39.7 ps       -41.1 ps         detailed route from 06:08
========================= ================= ============== ================ ====================================

(Hold is the worst over both corners, as the stage's hook reads it. TNS after repair -0.9 ns in the runs of 02:57 and 04:02, -1.1 ns in that of 05:25, -1.8 ns in that of 20:47.) With its
clock nets on their own routes the top's setup on global-route wires before repair improved from
-313.1 ps to -128.0 ps, now a BIST-enable path from the west end into slot array 1's read clock
gate through eight repeaters, and after repair from -250.9 ps to -39.7 ps. In the run of 04:02 the
incremental route after legalization passed, with 3,874 clock nets back on their own routes and 3
whose pins had moved, but two distributor registers that repair had sized up, held in place,
overlapped the row-end cells beside them. Kept from repair altogether (04:46), the registers
stopped repair_design, which cannot buffer a net ahead of a kept load; commit af16970 bars the
register cells as repair's targets instead.

The run of 05:25 held all 22,806 cells on clock nets through legalization, put all 3,877 clock
nets back on their own routes after the incremental route and again before the detailed route,
and wrote its global-route database at 06:08
(``/var/cache/jadeite-tc/top21/tc_top/route_global.odb``). On its global-route wires after
legalization (the stage's ``route_setup_global_route.rpt`` and ``route_hold_global_route.rpt``)
setup reads -26.7 ps at SS, on the fill bus from ``u_l2_port/fl_data[454]`` into slice 0, then
-19.9 ps on the BIST enable into slot array 3's read clock gate and -19.5 ps from the return
crossbar's pending flags into slot array 5; hold reads -41.1 ps at SS on the ``req_info`` inputs
into the request port's entries and -38.1 ps at FF on the ``l2_fill_data`` inputs into the fill
entries, which the route stage does not repair. Its detailed route (ten passes, 12 threads) was
running when these records were written; its first two passes left 154,031 and 74,722 markers
(``route.log``), against 73,270 and 30,123 in the route of 06:44 and 82,885 and 41,058 in the
rebuild of 13:48 (``route_top_7.rst``, ``route_top_8.rst``). Whether the clock nets' own routes,
laid over gcells that the whole route had left to the signals, cause the rise was not read. Its
final markers, the final stage, the views, the sign-off run and flat timing were not yet run or
read.

The hold miss on ``req_info`` is read against the port budget that the stage's SDC took when it
was read, before any parasitics: the input delay counts from a reference register whose clock
arrives at 596.9 ps at SS on these wires, while the port registers' mean was 661.3 ps at the
clock stage (``cts_summary.rpt``), and the capturing register's clock arrives at 691.6 ps. Sign-off
chooses its reference register on its own extraction, so this path was not judged by it.
