Top with the end regions' strays moved home
===========================================

The runs of ``route_top_4.rst`` left the outer slices' return entries in the end regions, where
global placement puts them, and showed three paths that no later stage mends: the core reset into
the west-end copy of the return port's clock gate (-296.8 ps after the tree of 10:15),
``l2_fill_valid`` into the L2 port's fill order registers (-125.3 ps), and the return entries'
gate enables from the center region into their west-end copies (-125.0 ps). These runs take the
same synthesized netlist (64,868 cells, the RTL of commit cdb76fd) against the slice's views of
its final of 08:57, in ``/var/cache/jadeite-tc/top11``, ``top11b`` and ``top12``, with 6 threads
for placement and the clock tree.

Placement
---------

The L2 fill valid, id and credit pins now stand between the fill data and the requests on the
east edge, level with the fill order logic, in place of the edge's south end. After global
placement the return port's and the slot BIST's cells in an end region are mirrored into the
center region about the two slices: the placement of 13:55 (``top11``) had the slot BIST's
compare tree run from the return registers to the west end and back three times (-241.1 ps),
and the one of 09:20 had 28 of the return port's output registers in the west end.

======================================== =============== =============== ===============
figure (SS, ideal clocks)                placement 09:20 placement 13:55 placement 14:23
======================================== =============== =============== ===============
moved into the center region             none            130 (port)      204 (port, BIST)
worst setup slack (ps)                   -52.3           -241.1          -99.0
total negative slack (ns)                -1.40           -1.91           -1.82
worst setup slack on global-route wires  n/a             -48.5           -39.8
estimate overflow, congested gcell edges 18,907          20,142          20,156
======================================== =============== =============== ===============

The placement of 14:23 (``top12``) has no ``l2_fill_valid`` path in its worst list. Its worst are
slice 0's return data into its front entries (-99.0 ps) and the fill bus to slice 3 (-62.1 ps).

Clock tree
----------

Each clock gate whose registers lie in more than one region now first moves to its largest
share. A share of at most 64 registers in another region moves into the gate's region, and only
a larger one gets a copy of the gate, since a copy takes its enable from the gate's region and
the enable is checked ahead of the copy's tree. Large gates are split at 64 registers in place
of 128. The clock tree of 14:23 on the placement of 13:55 without the share move (``top11``) had
the return entries' west-end copies at -698.0 ps and the fill entries' east-end copies at
-480.8 ps before repair. With it (``top11b``, 398 registers moved) the worst before repair were
the distributor's launch entries for slice 3 (-405.1 ps), which repair mended.

================================================ ========= ========= ========= =========
figure (placement parasitics)                    10:15     top11     top11b    top12
================================================ ========= ========= ========= =========
worst setup slack after repair, SS (ps)          -296.8    -242.7    -228.5    -194.9
worst hold slack, SS / FF (ps)                   +7.9/-30  +6.3/-26  +6.4/-2.1 +7.3/-2.1
hold buffers                                     3,539     3,898     4,303     3,647
register clock arrival spread, SS (ps)           168.9     181.6     198.3     182.8
port register arrival spread, SS (ps)            106.9     96.9      101.0     76.9
================================================ ========= ========= ========= =========

In the tree of 15:22 (``top12``) the worst paths are the fill bus from the center column to
slices 3, 2 and 0 (-194.9 to -158.0 ps), slice 0's return data into its front entries
(-172.3 ps) and the L2 port's miss counts into ``l2_req_data`` (-155.5 ps). The core reset, the
fill order and the gate enables left the list. These figures use the placement's wire estimate,
which takes every signal wire at the lower layers' resistance, while the fill bus runs on M6 over
the slices.

Global route
------------

The route stage on the tree of 15:22 (10 threads, 15 congestion passes, 47 minutes) overflowed
13,342 gcell edges, against 2,135 with the recall above the slot arrays and 6,786 with six passes
and no recall::

   M2     703958    350677   49.82%   7 / 0 / 968
   M4     862472    434835   50.42%  14 / 0 / 3241
   M6    2521902   1887113   74.83%  42 / 0 / 8952
   Total 8331888   3953637   47.45%  66 / 3 / 13342

Nearly all of it is horizontal, and 6,000 edges lie between x 100 and 150 um, most in the band
below y 10 um, at the south end of the channel between slices 0 and 1 and over slice 0's fill
pins. On the global-route wires, before the stage's repair, the fill bus to slices 3 and 0 missed
by 430.5 and 420.9 ps. The run was stopped in that repair, before the detailed route, since a
route with that overflow is not worth its 40 GB and two hours.

The placement stage's repair had stood 106 buffers that drive slice fill pins in that band, with
37 other repeaters. A trial placement (``top13``, 16:50, not committed) moved each fill repeater
outside the center region to the region's near edge after repair (409 buffers) and kept their
nets from repair until the route stage. The band then held none of them, but the placement
estimate's overflow there went only from 2,156 to 2,070 gcell edges (20,156 to 19,879 in all),
and its worst slack on global-route wires from -39.8 to -129.9 ps, so the repeaters are not the
cause. What differs from the run with the recall, whose global route overflowed 2,135 edges in
all, is the return entries of slices 0 and 3 in the end regions. Their outputs run to the return
port at the center region's south edge, most likely along the same low band over slices 0 and 1
as the fill wires to those slices' pins (the congestion report names only buffer nets there, and
the nets were not traced one by one). The entries belong in the center region for M6, and the center
region cannot take them at a density that the detailed router finishes (``route_top_4.rst``).
With the outline fixed at RTL freeze and the top's own logic at 64,868 cells against the plan's
16,000, this is the limit that the next attempt must address, for example by moving other logic
out of the center region into the end regions or by sending the fill bus in two beats.

Not run: the detailed route, the final stage and sign-off on these databases. The top's layout
of record stays the final of 04:20.
