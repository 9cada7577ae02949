Top with the return entries recalled from the end regions
=========================================================

The placement of 00:27 (``runs/route_top_3.rst``) had the return crossbar's back entries of
slices 0 and 3 in the die's end regions: 1,084 and 1,070 flops with their gates and muxes, whose
buses ran from the slice's pins to the die's end and back over two slices to the center region.
Slices 0 and 3 face the plain channels with their pins, and with the channels under soft
blockages the nearest free rows to those pins were the end regions' (110 um off, against 121 um
to the center region). These runs take the same synthesized netlist (64,868 cells, the RTL of
commit cdb76fd) against the slice's views of its eco of 02:16, in
``/var/cache/jadeite-tc/top7`` and ``top8``.

Placement
---------

After global placement, every cell in an end region that belongs to neither end's units is moved
into the center region, mirrored about the region's edge, and legalization places it there. The
run of 06:29 (``top7``) moved 6,275 cells from the west end and 4,866 from the east end into
24 um strips along the center region's edges. The inverter behind each fill register's QN was
moved beside it in the same hook.

======================================== =================== ===================
figure (SS, ideal clocks)                placement of 00:27  placement of 06:29
======================================== =================== ===================
worst setup slack (ps)                   -142.8              -40.3
total negative slack (ns)                -3.26               -1.05
worst setup slack on global-route wires  -106.0              -52.7
======================================== =================== ===================

The worst paths of 06:29 are the BIST controller's hold of requests into the scoreboard
(-40.3 ps) and ``l2_fill_valid`` into the L2 port's fill order registers (-37.9 ps), which global
placement put in the center region at (380, 142) um while the pin stands at the east edge's south
end.

Clock tree
----------

A tap of gates with trees is now lined up by its latest gate. A test on the placement of 00:27
(``/var/cache/jadeite-tc/ctstest2``) moved the slot BIST compare, the return entries' gate enables
and the L2 request path out of the worst list (-274.9 ps before repair against -432.5 ps). The
tree on the placement of 06:29:

================================================ ============== ==============
figure (placement parasitics)                    tree of 00:52  tree of 07:21
================================================ ============== ==============
worst setup slack after repair, SS (ps)          -217.4         -144.7
total negative slack after repair (ns)           -26.6          -13.1
worst hold slack, SS / FF (ps)                   +9.0 / -23.3   -0.1 / -25.4
hold buffers                                     3,427          4,069
register clock arrival spread, SS (ps)           142.9          120.7
port register arrival spread, SS (ps)            86.9           58.6
================================================ ============== ==============

The latest gate still came 65 ps after the tap's mean in the trunk report (715.1 ps against a
target of 649.5 ps), so the lining-up did not act as intended on that gate; the cause was not
found. The worst paths after repair are ``l2_fill_valid`` into the fill order registers
(-144.7 ps) and the core reset synchronizer's output into the return port's clock gate enable
(-131.2 ps). That gate's clock pin sits at 407 ps, about 260 ps ahead of its 515 registers, and
the reset comes from the west end through seven buffers (420 ps) behind a west tap with 21 delay
buffers.

Global route
------------

The first global route (07:25) disabled the double spacing of one clock net per round of its
overflow passes (GRT-0273), 16 rounds in 55 minutes against three in the run before, and was
stopped. The route stage now takes that rule off the clock nets below the taps (214 nets) before
its global route, which then took 6.5 minutes::

   M2     703675    282799   40.19%   7 / 0 / 1105
   M4     862472    391152   45.35%   7 / 0 / 3175
   M6    2521902   1366812   54.20%  13 / 0 / 1985
   Total 8331605   3221201   38.66%  31 / 5 / 6305

Setup on global-route wires went from -235.8 ps to -156.0 ps in the stage's repair, hold -41.3 ps
(against -333.7 ps and -175.5 ps in the run before). The overflow of 6,305 gcell edges (878 in
the run before) lies mostly in the 24 um strip at the west edge of the center region (about
2,000 of it at x 260 to 280 um), where the recalled cells were packed. The detailed route was
stopped in its pin access step, since a route with that overflow is not worth its two hours.

Spreading the recalled cells
----------------------------

Cell area per 10 um column of the clock tree database of 08:57 (the placement of 06:29 with the
split gates below) showed the cause: 752 um2 in the 780 um2 north half of the column at x 260 um,
678 um2 in its south half, against 450 to 550 um2 elsewhere in the center region. Two more
placements took the same global placement (it repeats exactly) with other recalls:

========================================= ====================== ==========================
placement                                 global route overflow  worst setup, SS (ps)
========================================= ====================== ==========================
08:41, spread over the near half, all y   12,213 (M4 8,772)      estimate stopped, GRT-0229
09:20, no recall (entries in the ends)    6,786 (M6 3,606)       -296.8 after the tree
========================================= ====================== ==========================

Spread over the whole near half, the cells that kept a low y were legalized into the few rows
around the slot arrays, and M4 overflowed south of the arrays (x 260 to 380 um, y below 30 um).
The stage's own congestion estimate then stopped with GRT-0229 (a vertical edge at usage
65,535), so that run's global route was taken in a separate session on its placed database. The
run without the recall had the return port's gate split into a west-end copy, whose enable from
the core reset missed by 296.8 ps after the tree; its global route overflowed as much as the
recall's (these two totals come from six congestion passes each, with the clock rules taken off,
and are not comparable to the 878 of the run of 01:38, whose router ran three rounds of passes
while it took the rules off one net at a time). The recall now compresses the cells' y into the
rows above the slot arrays as well (placement of 10:31), and the route stage's global route gets
15 congestion passes.

Large clock gates
-----------------

A gate with more than 128 registers is now split along its registers' longer extent into gates
of at most 128, each beside its share (35 gates on this netlist). The first test lost five gate
copies' clock pins in the tree builder: copies of gates whose registers interleave (the four fill
entries) stood on one origin, so the trunk script now never places two cells on one origin. On
the placement of 06:29 (``/var/cache/jadeite-tc/ctstest3``):

================================================ ============== ==============
figure (placement parasitics)                    tree of 07:21  split gates
================================================ ============== ==============
worst setup slack after repair, SS (ps)          -144.7         -137.4
worst hold slack, SS / FF (ps)                   -0.1 / -25.4   +6.3 / -27.5
hold buffers                                     4,069          3,784
register clock arrival spread, SS (ps)           120.7          111.4
port register arrival spread, SS (ps)            58.6           40.8
================================================ ============== ==============

The core reset's path into the return port's gate enable left the worst list; ``l2_fill_valid``
into the fill order registers remains at -137.4 ps.

Recall above the slot arrays
----------------------------

The placement of 10:31 (``/var/cache/jadeite-tc/top10``) recalls the end regions' cells into the
near half of the center region and compresses their height into the rows above the slot arrays.
The north half of the center region then holds 470 to 670 um2 of cells in each 10 um column
(60% to 86% of its rows), against 96% in the 24 um strip of 06:29. With the split gates:

================================================ ============== ==============
figure                                           run of 06:29   run of 10:31
================================================ ============== ==============
worst setup slack at placement, ideal (ps)       -40.3          -37.6
the same on the estimate's global-route wires    -52.7          -43.3
estimate overflow, congested gcell edges         21,490         19,846
clock tree: worst setup / hold slack, SS (ps)    -137.4 / +6.3  -133.1 / +13.6
clock tree: worst hold slack, FF (ps)            -27.5          -29.4
register / port register spread, SS (ps)         111.4 / 40.8   124.0 / 66.7
hold buffers                                     3,784          3,535
================================================ ============== ==============

The clock tree of 06:29 here is the split-gate test of 08:57. After the tree of 11:01 only
``l2_fill_valid`` into the L2 port's fill order registers misses by more than 100 ps.

Its global route (11:21, 15 congestion passes, 30 minutes) overflowed 2,135 gcell edges, against
6,305 and 6,786 in the runs with six passes::

   M2     703274    311284   44.26%   4 / 0 / 111
   M4     862472    408950   47.42%   7 / 0 / 526
   M6    2521902   1338577   53.08%  10 / 0 / 1474
   Total 8331204   3267712   39.22%  25 / 2 / 2135

The overflow now lies in the center region's south band, among the slot arrays and below them
toward the return pins (x 280 to 400 um, y below 50 um), and no longer in the north half. The
stage's repair on those wires reached -117.7 ps of setup (hold -113.6 ps, which the stage leaves
to the routed database). After legalization and the incremental global route its reports read
-243.5 ps, from fill bit 48 to slice 0 (the fill column stands at x 328 um and slice 0's fill pins
at 38 to 113 um on its south edge), and hold -114.4 ps on the ``l2_fill_data`` inputs. The
detailed route started at 12:24. Its first pass took 33 minutes (peak 40.8 GB, 10 threads) and
left 148,223 violations, against 64,703 after the first pass of the route of 22:18::

   Short         M2 13,225   M3 6,404   M4 7,463   M5 1,774   M6 4,471
   eolKeepOut    M2 25,916   M3 10,384  M4 16,760  M5 3,814   M6 3,170

Most of them are local (M2 to M4) in the center region, whose north half now holds 60% to 86% of
its rows in cells, which the global route's 2,135 overflow did not show. The route was stopped
in its second pass, since that pass would not have ended within the session. With the recall,
the center region holds more logic than routes at this density; the end regions, which global
placement used for the outer slices' return entries, have about 4,000 um2 free.
