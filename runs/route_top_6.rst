Top with the fill drops
=======================

The global route of 16:25 (``route_top_5.rst``) overflowed 13,342 gcell edges, most of them
horizontal, below y 25 um, at the two channels. The nets named in its congestion report there are
fill bits. For example ``net48013`` joined ``u_slice1/fl_data[243]`` at (141.3, 0.27) um,
``u_slice0/fl_data[243]`` at (19.8, 0.27) um and its driver, a repeater at (336.3, 1.6) um::

   violation type: Horizontal congestion
       comment: capacity:16 usage:21 overflow:5
       bbox = (103.7400, 0.0000) - (104.3100, 0.5700) on Layer -

A slice's 512 fill pins stand on its south edge, and 1,019 of the 1,024 nets that reach an inner
and an outer slice carried the same bit to both, so each Steiner tree joined the two pins along
the south edge, and all 512 bits of a pair wanted the lowest M6 rows over the channel, where the
detailed router cannot move them up without M7 jogs that the global router did not make. M7 stood
at 7.8% in the placement estimate of 14:23, M6 at 82%.

Fill drops
----------

The floorplan stage now gives every fill bit four buffers: on each side of the center region one
at the region's edge, which drives the inner slice's pin and the second buffer, and one in the
channel, which drives the outer slice's pin (``flow/pnr/tc_top_drops.tcl``). Each bit has a row of
its own below 84 um, ordered like the fill registers, so that it runs on M6 at that height and
drops on M7 to its pins. The buffers are fixed and their output nets kept from repair. Kept from
repair themselves, they stopped global placement twice with RSZ-3006 (the placer's repair cannot
buffer a net ahead of a kept load), so the buffers may be sized.

A first test moved the repeaters of the placement of 14:23 (``top12``) to the drops' places and
added the outer buffers, then ran the placement stage's global-route estimate (6 passes, the
slices typed as core cells as in the stages, ``/tmp`` script, not committed):

============================================ ================ ================
estimate on the placement of 14:23           as placed        with the drops
============================================ ================ ================
congested gcell edges, overflow              10,117 / 20,156  10,225 / 11,814
overflow below y 25 um                       13,520           2,769
router's total overflow                      87,070           34,658
M6 usage                                     82.4%            84.5%
============================================ ================ ================

Placement on the new slice views
--------------------------------

The slice's fill pins of banks 1 and 2 moved with its wider east column, so the top was placed
again on the views of the slice's final of 19:37 (``/var/cache/jadeite-tc/top14`` without the
drops, ``top15`` and ``top16`` with them; 8, 8 and 5 threads).

============================================ ============ ============ ============
figure (SS, ideal clocks)                    top14        top15        top16
============================================ ============ ============ ============
fill drops                                   none         BUFx6f       BUFx12f
fill stage inverter at the floorplan         INVx1        INVx1        INVx8
worst setup slack (ps)                       -33.0        -422.8       -8.7
worst setup slack on global-route wires      -50.3        -134.6       -153.1
congested gcell edges                        10,217       10,272       10,261
their overflow                               18,713       11,541       11,328
overflow below y 25 um                       12,603       2,502        2,598
router's total overflow                      75,792       23,747       19,097
============================================ ============ ============ ============

In ``top15`` the worst path on the global-route wires is fill bit 473 to slice 3 (-134.6 ps), of
which 394.7 ps is the fill stage's INVx1 driving both sides' buffers, about 270 um of wire,
which the placement's bounded repair did not size. The estimate's own slack (-422.8 ps) takes
every signal wire at the lower layers' resistance, while the drops' wires run on M6 and M7. The
floorplan therefore starts those inverters at x8 and the drops at BUFx12f (``top16``). There
the fill paths left the worst list, which the scoreboard's own paths now lead on the global-route
wires (-153.1 ps from ``u_return_xbar/event_slot[3]`` through two INVx1 with long wires), paths
that the later stages' repair works on.

The remaining overflow stands mostly at x 500 to 550 um over the whole height (channel 23, where
slice 3's link pins and the outer drops meet the L2 fill data from the east end), and at x 100
to 150 um below y 50 um.

Global route
------------

The route stage's global route settings (M6 and M7 not derated, 15 congestion passes, the slices
typed as core cells) on the placement of 22:38 (``top16``), ahead of the clock tree, in a session
of its own (2 threads, 17 minutes), overflowed 118 gcell edges::

   M2     706294    311574   44.11%   2 / 0 / 6
   M4     865074    382551   44.22%   1 / 0 / 2
   M6    2521902   1603163   63.57%   3 / 0 / 106
   M7    2395391    280086   11.69%   0 / 1 / 4
   Total 8340230   3384490   40.58%   6 / 1 / 118

against 13,342 in the route stage of 16:25 (after the clock tree, placement of 14:23 without the
drops) and 2,135 in the best earlier run. What is left stands below y 25 um at the two channels
(50 and 39 edges). The clock tree adds its nets to this.

Clock tree
----------

The clock tree stage on the placement of 22:38 (5 threads) met two faults of the clock script
that earlier placements had not shown:

- One register of the request port (``u_req_port/g_entry[0].quad[22]``) had no clock arrival
  after the tree, and its clock pin no net: a share of registers moved into its gate's region had
  taken the origin of another cell, and the tree builder loses a sink that stands on the same
  point as another (the script kept moved registers only off each other's origins). Moved
  registers now avoid every placed cell's origin.
- The next run stood for over an hour in legalization (``ripUpAndReplace``, seen with gdb): the
  tree builder had put 9,947 buffers on each of eight scoreboard gates (81,244 in all), at x up
  to 429 mm. Registers moved into the west end, which is 19.6 um wide, were folded into 20 um from
  its edge, so 65 of them stood left of the die. They are now folded into the region's own width
  and step only within it.

The third run built the tree as intended. Setup read -308.0 ps before repair (the stage's
bounded repair rounds) and -62.7 ps after it, hold -41.6 ps at the worse corner, but eight of the
repair's long-wire buffers found no free site within the stage's reach in its last legalization
(DPL-0036). A failed legalization at the top now runs once more with twice the reach across the
rows and four times along them. With that, the fourth run (``cts.odb`` of 01:48) legalized every
cell (largest move 60.7 um):

================================================ ============== ==============
figure (placement parasitics)                    top12, 15:22   top16, 01:48
================================================ ============== ==============
worst setup slack before repair, SS (ps)         n/a            -308.0
worst setup slack after repair, SS (ps)          -194.9         -84.8
worst hold slack, SS / FF (ps)                   +7.3 / -2.1    +7.4 / -44.7
register clock arrival spread, SS (ps)           182.8          77.6
port register arrival spread, SS (ps)            76.9           59.6
================================================ ============== ==============

The worst setup path runs through the scoreboard's wave logic into the return port's tags
(-84.8 ps), the worst hold paths are the ``l2_fill_data`` inputs into the L2 port's fill entries
at FF (-44.7 ps), which the route stage's hold repair leaves to the routed database. The fill
paths left both lists.

Route stage
-----------

The route stage on the clock tree of 01:48 (10 threads) ran its global route (15 congestion
passes, 41 minutes) and overflowed 149,772 gcell edges, against 118 on the same placement before
the tree::

   M2     706978    337760   47.78%   2 / 0 / 236
   M4     865074    436229   50.43%   4 / 0 / 9150
   M6    2521902   2043016   81.01%   6 / 0 / 140352
   Total 8340914   4136936   49.60%  13 / 4 / 149772

M6 demand rose from 1.60 to 2.04 million, and the overflow spreads over x 100 to 250 um at every
height (over slice 1 and the channel beside it). The nets named there are scoreboard nets such
as ``u_scoreboard/_01000_``: a wave register at (262, 27) um in the center region's west strip
drives a repeater in the channel at (136, 27) um on its way to scoreboard logic in the west end.
Global placement of 22:38 had put 1,579 scoreboard cells and 122 of the request port's in the
west end (682 and 1 in the placement of 21:27, without the drops), and the clock stage's stray
rule then moved up to 64 registers a gate into the gate's region (917 in all), splitting the wave
registers from their logic across two slices. The run was stopped in its repair, before the
detailed route. The placement stage now keeps the scoreboard's and the request port's cells in
the center region after global placement, as it already did for the return port and the slot
BIST, so that their gates have no shares in the end regions to move.

Scoreboard and request port kept in the center region
-----------------------------------------------------

The same netlist and views with that change (``/var/cache/jadeite-tc/top17``, 5 threads; the
global placement repeats that of 22:38) moved 1,855 cells of the four units from the end regions
into the center region after global placement. The clock stage then moved 214 registers into
their gates' regions, against 917.

================================================ ============== ==============
figure                                           top16          top17
================================================ ============== ==============
placement: worst setup slack, ideal clocks (ps)  -8.7           -8.7
placement: on the estimate's global-route wires  -153.1         -145.0
placement estimate: overflow / router's total    11,328/19,097  11,258/15,110
clock tree: worst setup / hold at SS (ps)        -84.8 / +7.4   -70.4 / +7.7
clock tree: worst hold at FF (ps)                -44.7          -42.7
register / port register spread, SS (ps)         77.6 / 59.6    64.6 / 42.0
route stage's global route after the tree        149,772        121
================================================ ============== ==============

The route stage's global route (15 passes, about 30 minutes) on the clock tree of 03:21::

   M2     706223    319550   45.25%   1 / 0 / 3
   M4     865074    408522   47.22%   1 / 0 / 9
   M6    2521902   1650328   65.44%   3 / 0 / 102
   Total 8340159   3631109   43.54%   6 / 2 / 121

This is the first global route of the top after its clock tree that is nearly clean. The worst
setup paths after the tree run from ``l2_fill_data`` inputs into the L2 port's fill entries
(-70.4 ps), and the worst hold paths are those inputs at FF (-42.7 ps). The stage's bounded
repair on the global-route wires ended at -92.4 ps of setup and -77.0 ps of hold, and its
database of 04:14 (``route_global.odb``) was written; the detailed route, which needs about 40 GB,
was held back and the run stopped there.
