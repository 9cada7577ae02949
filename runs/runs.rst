Runs
====

One row for each run that decided something. Slack is worst setup slack at SS with the flow's
constraints (memory paths held to 842 ps, 40 ps inside the period less uncertainty), in ps. Area
is standard-cell area in um2. Hold, DRC and TNS are not measured before the clock tree.

===================== ============== =============== ========= ======= ========= ======= =====================
run                   level          stage reached   WNS       TNS     overflow  area    record
===================== ============== =============== ========= ======= ========= ======= =====================
first synthesis       tc_slice       synthesis       n/a       n/a     n/a       n/a     first_synthesis.rst
first synthesis       tc_top         synthesis       n/a       n/a     n/a       n/a     first_synthesis.rst
placement, 18:34      tc_slice       global route    -185      n/a     8,831     5,699   placement_slice.rst
placement, 20:01      tc_slice       global route    -199      -335.7  0         5,687   placement_slice.rst
placement, 20:10      tc_top         detailed place  n/a       n/a     n/a       n/a     placement_top.rst
placement, 22:44      tc_top         detailed place  -740      -4,432  n/a       n/a     placement_top.rst
placement, 0bffcf4    tc_slice       global route    +1        0       5,547     4,940   placement_slice.rst
restructure placement tc_slice       global route    +0.5      0       8,270     n/a     placement_slice.rst
placement run 1       tc_slice       global route    +59.8     0       9,149     n/a     route_slice.rst
placement run 5       tc_slice       global route    +64.0     0       6,602     n/a     route_slice.rst
placement run 8       tc_slice       global route    -228.7    -15.6   90,382    n/a     route_slice.rst
clock tree            tc_slice       clock tree      +40.9     n/a     n/a       n/a     route_slice.rst
route stage, 02:40    tc_slice       detailed route  +46.8     n/a     5,300     5,316   route_slice.rst
placement, 00:21      tc_top         global route    -310.1    -287.8  22,817    n/a     placement_top_2.rst
clock tree, 01:58     tc_top         clock tree      -535.9    -526.9  n/a       n/a     route_top.rst
detailed route, 04:42 tc_slice       final, GDS      -90.2     -1.6    5,300     5,506   route_slice.rst
detailed route, 11:28 tc_slice       detailed route  -436.4    n/a     2,258     n/a     route_slice.rst
placement, baseline   tc_top         detailed place  -577.6    -575.2  n/a       n/a     placement_top_3.rst
placement, refill     tc_top         detailed place  -433.0    -446.8  n/a       n/a     placement_top_3.rst
placement, 07:45      tc_top         global route    -650.4    -524.5  539,678   13,158  route_top.rst
own trunk, 10:22      tc_top         clock tree      -764.4    -785.6  n/a       n/a     route_top.rst
route stage, 16:25    tc_slice       final, GDS      -169.6    -32.7   2,503     5,324   route_slice.rst
placement, 15:57      tc_top         detailed place  -55.1     -0.06   25,963    n/a     route_top_2.rst
clock tree, 17:12     tc_top         clock tree      -169.0    n/a     n/a       n/a     route_top_2.rst
route stage, 18:16    tc_top         global route    -202.9    -154.4  911       n/a     route_top_2.rst
final, 22:19          tc_top         final, GDS      -467.5    n/a     911       13,368  route_top_2.rst
final, 23:20          tc_top         final, GDS      -544.8    -302.6  911       13,368  signoff_top.rst
placement, 00:27      tc_top         detailed place  -142.8    -3.26   n/a       n/a     route_top_3.rst
clock tree, 00:52     tc_top         clock tree      -217.4    -26.6   n/a       n/a     route_top_3.rst
eco stage, 02:16      tc_slice       final, GDS      -75.9     -0.3    2,503     5,334   eco_slice.rst
global route, 01:38   tc_top         global route    -333.7    n/a     878       n/a     route_top_3.rst
placement, 06:29      tc_top         detailed place  -40.3     -1.05   n/a       n/a     route_top_4.rst
clock tree, 07:21     tc_top         clock tree      -144.7    -13.1   n/a       n/a     route_top_4.rst
global route, 08:36   tc_top         global route    -156.0    -1.3    6,305     n/a     route_top_4.rst
placement, 08:41      tc_top         detailed place  n/a       n/a     12,213    n/a     route_top_4.rst
clock tree, 08:57     tc_top         clock tree      -137.4    -30.5   n/a       n/a     route_top_4.rst
placement, 09:20      tc_top         detailed place  -52.3     -1.40   n/a       n/a     route_top_4.rst
clock tree, 10:15     tc_top         clock tree      -296.8    n/a     n/a       n/a     route_top_4.rst
global route, 10:25   tc_top         global route    -259.1    -13.9   6,786     n/a     route_top_4.rst
placement, 10:56      tc_top         detailed place  -37.6     -1.27   n/a       n/a     route_top_4.rst
clock tree, 11:20     tc_top         clock tree      -133.1    n/a     n/a       n/a     route_top_4.rst
global route, 12:18   tc_top         global route    -243.5    n/a     2,135     n/a     route_top_4.rst
detailed route, 13:00 tc_top         pass 0 of 2     n/a       n/a     148,223   n/a     route_top_4.rst
reroute, 08:57        tc_slice       final, GDS      -75.0     n/a     n/a       5,334   signoff_slice.rst
placement, 13:55      tc_top         detailed place  -241.1    -1.91   20,142    12,856  route_top_5.rst
clock tree, 14:23     tc_top         clock tree      -242.7    n/a     n/a       n/a     route_top_5.rst
clock tree, 14:40     tc_top         clock tree      -228.5    n/a     n/a       n/a     route_top_5.rst
placement, 14:23      tc_top         detailed place  -99.0     -1.82   20,156    12,824  route_top_5.rst
clock tree, 15:22     tc_top         clock tree      -194.9    n/a     n/a       n/a     route_top_5.rst
global route, 16:25   tc_top         global route    -430.5    n/a     13,342    n/a     route_top_5.rst
placement, 16:50      tc_top         detailed place  -229.7    -3.47   19,879    12,824  route_top_5.rst
clock tree, 16:39     tc_slice       clock tree      +46.9     n/a     n/a       n/a     eco_slice.rst
route, 17:44          tc_slice       detailed route  -149.9    n/a     512       n/a     eco_slice.rst
final, 18:29          tc_slice       final, GDS      -114.8    n/a     n/a       5,311   signoff_slice.rst
final, 19:37          tc_slice       final, GDS      -101.4    n/a     n/a       5,311   signoff_slice.rst
placement, 21:27      tc_top         detailed place  -33.0     -0.72   18,713    12,705  route_top_6.rst
placement, 22:05      tc_top         detailed place  -422.8    -7.73   11,541    12,825  route_top_6.rst
placement, 22:38      tc_top         detailed place  -8.7      -0.08   11,328    13,085  route_top_6.rst
global route, 22:38   tc_top         global route    n/a       n/a     118       n/a     route_top_6.rst
clock tree, 01:48     tc_top         clock tree      -84.8     n/a     n/a       n/a     route_top_6.rst
global route, 02:32   tc_top         global route    n/a       n/a     149,772   n/a     route_top_6.rst
placement, 02:56      tc_top         detailed place  -8.7      -0.08   11,258    n/a     route_top_6.rst
clock tree, 03:21     tc_top         clock tree      -70.4     n/a     n/a       n/a     route_top_6.rst
global route, 03:50   tc_top         global route    -92.4     n/a     121       n/a     route_top_6.rst
final, 00:54          tc_slice       final, GDS      +0.06     0       n/a       5,312   signoff_slice.rst
detailed route, 06:44 tc_top         detailed route  n/a       n/a     3,347     n/a     route_top_7.rst
final, 08:15          tc_top         final, GDS      -172.4    n/a     3,347     14,113  route_top_7.rst
placement, 08:12      tc_top         detailed place  -8.7      -0.08   11,344    13,042  route_top_7.rst
clock tree, 08:40      tc_top         clock tree      -59.9     n/a     n/a       n/a     route_top_7.rst
global route, 09:46   tc_top         global route    -165.0    n/a     157       n/a     route_top_7.rst
placement, 10:52      tc_slice       global route    -32.6     -64.9   1,545     4,985   slice_clocks_banks.rst
clock tree, 11:03     tc_slice       clock tree      +17.3     n/a     n/a       n/a     slice_clocks_banks.rst
route, 12:18          tc_slice       detailed route  -175.2    n/a     1,757     n/a     slice_clocks_banks.rst
final, 13:21          tc_slice       final, GDS      -144.7    -597.9  145       5,259   slice_clocks_banks.rst
placement, 12:30      tc_slice       global route    -29.6     -58.7   1,896     n/a     slice_clocks_banks.rst
route, 13:46          tc_slice       pass 11 of 15   n/a       n/a     395       n/a     slice_clocks_banks.rst
final, 16:46          tc_slice       final, GDS      -102.3    -262.8  163       5,260   slice_clocks_banks.rst
placement, 11:27      tc_top         detailed place  -50.8     -191.8  22,495    13,080  route_top_8.rst
clock tree, 11:58     tc_top         clock tree      -84.5     n/a     n/a       n/a     route_top_8.rst
global route, 13:01   tc_top         global route    -89.0     n/a     157       n/a     route_top_8.rst
eco stage, 18:43      tc_slice       eco, routed     +6.6      0       2,810     n/a     slice_clocks_banks.rst
final, 19:19          tc_slice       final, GDS      +5.6      0       103       5,260   slice_clocks_banks.rst
final, 23:25          tc_slice       final, GDS      -7.3      n/a     94        5,263   slice_clocks_banks.rst
clock tree, 19:23     tc_top         clock tree      -82.8     -29.6   n/a       n/a     route_top_9.rst
global route, 21:32   tc_top         global route    -250.9    -1.8    184       n/a     route_top_9.rst
clock tree, 01:36     tc_top         clock tree      -71.8     -13.5   n/a       n/a     route_top_10.rst
global route, 05:25   tc_top         global route    -26.7     n/a     108       n/a     route_top_10.rst
clock tree, 16:07     tc_slice       clock tree      +17.3     n/a     n/a       n/a     bist_select_supply.rst
route stage, 18:00    tc_slice       detailed route  -175.2    n/a     1,757     n/a     bist_select_supply.rst
eco stage, 19:55      tc_slice       eco, routed     +6.6      0       2,810     n/a     bist_select_supply.rst
final, 21:00          tc_slice       final, GDS      +5.7      0       103       5,260   bist_select_supply.rst
placement, 16:50      tc_top         global route    -28.7     -0.05   11,866    13,110  bist_select_supply.rst
placement, 21:29      tc_top         global route    -72.5     -0.08   11,464    13,111  bist_select_supply.rst
clock tree, 22:08     tc_top         clock tree      -99.4     n/a     n/a       n/a     bist_select_supply.rst
global route, 22:45   tc_top         global route    -63.9     -1.7    312       n/a     bist_select_supply.rst
===================== ============== =============== ========= ======= ========= ======= =====================

TNS is in ns. The first two slice placements ran on the netlist synthesized at 16:06 (MSHR_ENTRIES 16,
before the cycle-4 restructure), between commits 96b41d7 and d10d137.

The third slice placement ran from a clean build of commit 0bffcf4 (MSHR_ENTRIES 8, first part of
the cycle-4 restructure). Its WNS is at placement parasitics; on global-route wires it is -832 ps.

The fourth slice placement ran with the completed cycle-4 restructure (committed after cb01665) in
a separate build folder with the project's stages. Its WNS is at placement parasitics; on
global-route wires it is -322 ps, the worst paths being bank read data to the return register
detouring around the overflow.

The runs from placement run 1 on were made on the netlists synthesized from the RTL of commit
86f3949 (TOP_SCAN_CHAINS 76, the slice at 38,926 cells and the top at 60,645), before the
lane-field rewrite of commit 70dba03, which was proven equivalent and does not change the
function. Slice runs were made in ``build/tc_slice`` with 6 threads, top runs in ``build/tc_top``
with 5 threads, against the slice's placed view of 23:52. The slice's clock-tree slack is at
placement parasitics; the route stage's figures are on global-route wires after repair, and its
detailed route was stopped in its first pass (20,535 markers at 90%). The clock-tree slack at the
top is before repair.

The two top placements of ``placement_top_3.rst`` ran at 04:00 in ``build/tc_top_rtl`` with the
placement script of commit 44ad667, which places the old netlist 268 ps worse than the script of
00:21 did (baseline row). The refill row is the netlist with the scoreboard change of the next
commit, 145 ps better than the baseline on the same script.

The detailed-route row is the slice's routed database of 06:22 in ``build/tc_slice``: 6,607 router
markers after 7 passes, extracted slack from the whole sign-off run of 06:26 (func, SS), whose
figures are in ``signoff.csv`` and in ``signoff_slice.rst``.

The top rows from 07:45 on ran in ``build/tc_top`` with 5 threads against the routed slice's
views of 06:22 (``build/slice_views_0622``). Their overflow is the router's total over all layers
(GRT-0096), not the count of congested gcell edges that the earlier rows give. The clock tree row
is before hold repair, at placement parasitics.

The row of 11:28 is the slice rebuilt from the current RTL with the level's hooks: placement,
clock tree and route stages only, 899 router markers after 15 passes, WNS on global-route wires
after repair (not extracted).

The final of 23:20 is the route of 22:18 through the final stage again, with the trunk's nets
renamed, so its extraction reads every trunk net. The top rows from 00:27 on ran in
``/var/cache/jadeite-tc/top6`` with the mended flow (fill register stage in the center region,
tie cells split, chains grouped by clock net, delay cells for hold, slot-array clocks on ungated
leaves) against the slice views of 16:25.

The eco row is the route stage's database of 16:25 after the eco stage, in a build folder of its
own with 6 threads: extracted slack from the whole sign-off run on its final database (func, SS),
3,585 router markers, and the overflow of the route stage's global route, which the eco stage
does not redo.

The top rows from 06:29 on ran in ``/var/cache/jadeite-tc/top7`` against the slice views of the
eco of 02:16, with the outer slices' return entries recalled from the end regions after global
placement. Their global route row gives the router's total overflow (GRT-0096) and slack on
global-route wires after the stage's repair; its detailed route was stopped.

The placement of 08:41 (``top8``) and the one of 09:20 (``top9``, no recall) took the same global
placement as 06:29; the overflow of 08:41 is from a global route of its placed database in a
separate session (its own estimate stopped with GRT-0229). The clock tree of 08:57 is the placement
of 06:29 with split clock gates (``/var/cache/jadeite-tc/ctstest3``). The global route of 10:25 is
before the end of its repair; its detailed route was not started. The rows of 10:56 to 13:00 ran in ``top10``; the detailed-route row gives the router's violations after its first pass, where the other rows give overflow with the recall above the slot arrays. The reroute row is the slice's
final database after the reroute stage, extracted slack from its whole sign-off run of 09:10.

The top rows from 13:55 on ran in ``/var/cache/jadeite-tc/top11``, ``top11b``, ``top12`` and
``top13`` against the slice views of the final of 08:57. The clock tree of 14:40 is the share
move on the placement of 13:55 (``top11b``). The global route row gives the router's total
overflow and the worst slack on its wires before the stage's repair, in which the run was
stopped. The placement of 16:50 is the trial with the fill repeaters moved out of the channels,
not committed; its overflow, like the other placement rows from 13:55, is the placement stage's
six-pass estimate. The slice rows from 16:39 are the rebuild with the wider east column in
``/var/cache/jadeite-tc/build_wide``: the route row gives slack on global-route wires after repair,
the overflow of its global route and 325 detailed-route violations, and the final rows
extracted slack from the whole sign-off runs of 18:41 (315 router markers) and 20:16 (eco stage
with the HB cells kept for hold repair, 308 markers).

The top rows from 21:27 on ran in ``/var/cache/jadeite-tc/top14``, ``top15`` and ``top16`` against
the slice views of the final of 19:37: 21:27 without the fill drops, 22:05 with the drops at
BUFx6f behind the fill stage's INVx1, 22:38 with BUFx12f drops behind INVx8. Their overflow is
the placement stage's six-pass estimate, and the global route row is the route stage's global
route settings run on the placement of 22:38 ahead of the clock tree, in a session of its own.
The clock tree row is the clock tree stage on that placement with the mended clock script
(placement parasitics), and the global route of 02:32 the route stage's own on that tree (total
overflow), stopped in its repair. The rows of 02:56 to 03:50 ran in ``top17`` with the
scoreboard and the request port kept in the center region after global placement; the global
route row of 03:50 gives slack on its wires after the stage's repair.
The slice's final of 00:54 (``/var/cache/jadeite-tc/slice_eco4``, then ``build/tc_slice``) is the
eco stage with repeaters on slow wires and downsized delay cells on the route database of 17:37,
extracted slack from its whole sign-off run of 01:18.
The detailed route of 06:44 is the route stage restarted on the global-route database of 04:14
in ``top17`` (12 threads); its overflow column gives the router's markers. The final of 08:15
is that route through the final stage with the slice of 00:54 (``build/tc_top``), slack from the
stage's own extraction. The placement of 08:12 ran in ``/var/cache/jadeite-tc/top18`` with the
end-region cells mirrored three times as far into the center region (``TOP_HOME_SPREAD=3``, 5
threads, slice views of 19:37, as the placement of 02:56); its overflow is the stage's estimate.
The clock tree of 08:40 and the global route of 09:46 followed on it in the same folder (slack
of the global route on its wires after the stage's repair and legalization).
The slice rows from 10:52 ran in ``/var/cache/jadeite-tc/slice7`` (port rule counting rst_n's
registers, M5 kept off the banks) and those of 12:30 and 13:46 in ``slice8`` (the same with the
read band split by bank pair, stopped in its route stage's eleventh pass), and the final of 16:46
in ``slice7b`` (the rebuild's route through the eco stage with its second repair round); the
route row gives
slack on global-route wires after repair and the global route's overflow, the final row
extracted slack from the final stage, TNS in ps and the reroute stage's markers. The top rows
from 11:27 ran in ``/var/cache/jadeite-tc/top19`` with the M5 and M6 pitches halved, against the
slice views of the final of 00:54; the global route row gives slack on its wires after repair.
The slice rows from 18:43 ran in ``/var/cache/jadeite-tc/slice9``, the route of 12:18 through the
eco stage with the column buffers moved and the reroute stage's 16 passes; the eco row gives
slack on the extraction of its own route after its second round and the router's markers, and
the final of 19:19 is the slice of record. The final of 23:25 ran in ``slice10`` with the eco
stage's second round held to 90% of the slew limit (not kept). The top rows of 19:23 and 21:32 ran
in ``/var/cache/jadeite-tc/top20`` on the placement of 11:27: the clock tree lined up at both
corners (placement parasitics, TNS in ns) and the route stage's global route on it against the
slice views of 19:19 (slack and TNS after repair, total overflow).

The rows of 2026-12-27 from 16:07 ran on a replaced machine in ``build/`` with the committed flow
(commit d1b6780, 8 threads): the slice built again from its RTL, each row as the rows of 18:43 and
19:19 (the route row gives slack on global-route wires after repair and the overflow, the eco row
its own extraction and markers, the final row the final stage's extraction and the reroute's
markers). The top placement of 16:50 ran in ``/var/cache/jadeite-tc/top_early`` with the grid that
ends at M7 (commit 4e976df, 5 threads) against the early views of that slice's placement, slack on
its estimate's global-route wires, TNS in ns and the estimate's overflow. The top placement of
21:29 and its clock tree of 22:08 are the top at this commit in ``build/`` against the rebuilt
slice's final views (7 threads), and the global route of 22:45 its route stage (13 threads), slack
and TNS in ns after repair.

The top's detailed route restarted at 00:07 on 2026-12-28 from the global route of 22:45
(passes 0 to 4, 14 threads), its final of 03:31 and the runs on it (sign-off, own checks, flat
timing and netlist simulations from 03:37) ran in ``build/`` with the flow of commit 4e976df;
``runs/bist_select_supply.rst`` gives their figures.
