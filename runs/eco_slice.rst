Slice eco stage
===============

The eco stage (``flow/pnr/eco.tcl``) takes the slice's routed database, repairs timing on its
extracted wires and routes again only the nets that it changed. These runs took the route stage's
database of 16:25 (875 router markers) through it, in a build folder of their own with 6 threads.
The floorplan, placement, clock-tree and route databases and their stamps were copied from
``build/tc_slice``, so make was given every upstream stage with ``-o`` to keep it from placing the
slice again after the hook edits::

   make -o build/tc_slice/synth.v ... -o build/tc_slice/route.odb eco-slice THREADS=6
   make (the same -o list) -o build/tc_slice/eco.odb final-slice views-slice THREADS=6

Cause of the million markers
----------------------------

Each run of 18:23 and 18:38 was stopped in the first detailed-route pass::

   Completing 30% with 815721 violations.
   Completing 60% with 1307008 violations.

Single-pass detailed routes on the route stage's database, each changing one thing, found the
cause:

============================================================ ==================================
change before ``detailed_route -droute_end_iter 0``          markers
============================================================ ==================================
none                                                         884 after the pass
wires of 16 nets destroyed                                   407 at 40%
the same, inside ``global_route -start/-end_incremental``    407 at 40%, guides unchanged
wires of 842 nets across the slice destroyed                 710 at 40%
599 port buffers inserted and legalized (1,198 nets)         36,187 after the pass
``extract_parasitics`` only                                  843,183 at 30%
============================================================ ==================================

The router keeps the wires that it finds and routes only the nets without one, so clearing wires
is safe. Extraction is not: it rewrites the routed wires (the final stage already writes its
database ahead of extraction for that reason), and the router then counts nearly every net. The
eco stage now extracts in an openroad session of its own (``flow/pnr/extract.tcl``), on the
database that the session will go on routing.

The 599 port buffers were not needed. Sign-off's port check passed on the route stage's database
(0 ports meet logic with no buffer), because a delay cell there counts as the port's buffer, and
the inserted buffers were legalized between bank 0's pins and its supply rings, where nearly all
36,187 markers lay. A port is now buffered only where its load is neither a buffer nor a delay
cell, which is none on this database.

Clock and port trees
--------------------

Timing on the extracted route of 16:25 named two causes besides the slew of the line-counter net.
The clock tree builder had clustered across the banks: five buffers of the east column drove
leaves in the west column, whose wires climbed to the strip and came down the other column (121
to 156 um by the hook's estimate), and two more drove leaves in the north strip. Those leaves
arrived at 331 to 393 ps against a mean of 286 ps, and one of them clocks the read queue's port
registers (the 101 ps port skew). The fill
enable entered at the east edge and reached the east column's buffer through three buffers and
253 um, by way of the west column.

The eco stage now routes tree edits ahead of the extraction that the repair reads. The slice's
hook hangs each clock buffer that lies below a crossing of the banks, and outside its driver's
column, on the nearest buffer of the same level in its own region (21 of them), and a port tree's
buffer whose path from the port buffer is over three times its distance to it on the port
buffer's net (4, among them the fill enable's column buffer). Two earlier versions were stopped:
one hung the east column's lower half on the strip's level-1 buffer, whose net then ran to 36 fF
and 110 ps; a twin buffer above the east column was routed 180 um round the congested column top
(137 ps). The lower half of the east column stays on its branch across the banks.

The router stopped once with DRT-1231 (no access point at
``u_miss_table/waiter_lanes[0][56]$_DFFE_PP_/SE``, a net that the repair did not touch) in its
third pass. The stage now clears such a net's wire and routes again, and runs the first two passes
as a call of their own. No such stop came in the kept run.

Results
-------

The kept run started at 01:20 and wrote its database at 02:16::

   hooks: 21 clock buffers hung in their own region
   hooks: 4 port tree buffers hung on their port's buffer
   eco: trees: 20 nets changed, 20 routed nets cleared for the router
   setup repair: WNS -140.0 -> -19.8 ps (flow constraints, SS); 78 hold buffers
   eco: repair: 706 nets changed, 615 routed nets cleared for the router
   markers by pass: 1105 (trees) / 9136 2706 (first call) / 4245 4245 4245 3844 3685 3585

The whole sign-off run on its final database ran with 4 jobs in
``/var/cache/jadeite-tc/slice_build/checks/signoff-slice`` (20 passed; failed drc, record; open
routing, lvs, slack, clocks, electrical). record failed on the figures of 16:25; the sign-off
command writes that file itself with ``--record``, which this run did not use, so the recorded
figures stay to be renewed.

========================================= ========================= =========================
figure (sign-off, func)                    route of 16:25            eco of 02:16
========================================= ========================= =========================
setup SS                                   -169.6 ps, 294 endpoints  -75.9 ps, 10 endpoints
setup TT / FF                              -83.0 / -42.7 ps          met / met
hold FF                                    -6.9 ps                   met (+9.1 ps flow)
port-register skew SS (limit 45.45 ps)     101.2 ps                  46.7 ps, 6 registers
slew over 0.32 ns, SS                      158 pins                  84 pins
capacitance                                met                       1 pin (23.5 of 23.04 fF)
router markers                             875                       3,585
shorted nets (routing check)               338                       346
LVS shorts (traced)                        12                        18
DRC beyond a stock block's classes         none                      2 (M4.S.2)
========================================= ========================= =========================

The abstract written from the new final database is identical to ``build/tc_slice/tc_slice.lef``,
PIN sections and all, so the top's placement stands.

The worst setup path is still ``u_line_counters/counts[776]`` to ``compare_counts``: its launch
clock came 28 ps earlier, but the BUFx2 ``u_line_counters/place4149`` still drives three AO22 gates
60 um north on one wire (0.869 ns at their pins, 357 ps in the first AO22). repair_design counted
36 slew violations on the extracted wires and left this net. The added markers lie mostly at the
east column's top, bank read data against line-counter nets. The router's second call starts its
pass schedule again, and its first pass took the 2,706 markers of the first call back up to 4,245.

A further router call of eight passes on the eco database alone, with no edit, started at 03:10
and stopped in its first pass (401 markers at 40%) with DRT-1231 at
``u_line_counters/counts[715]$_SDFF_PN0_/SE``, so such pins remain in the eco database and a later
round must expect the retry.

Not run or unchecked: the project's own target checks and netlist simulations on the new final
database; the congestion-report option that the committed stage drops from its incremental
global route (with ``-end_incremental`` the router wrote the report under a garbled file name)
was in the kept run. The next steps are a single router call of the repair round with the retry,
so that the pass schedule is not restarted, a split of the line-counter net at the column top, and
hold repair that does not move the cells it leaves.

Reroute stage
-------------

The eco stage's router calls run five passes each and start the router's pass schedule again, so
the later passes, which rip up with rising costs, never ran on the eco database. A reroute stage
(``flow/pnr/reroute.tcl``) now runs the router once with its schedule up to a given pass on the
eco database's wires and guides, clearing a net's wire and calling again on DRT-1231. A run of 30
passes from 06:40 (6 threads) stopped the router on DRT-1231 once, went on, and was stopped in its
17th pass at 08:16 to free memory for the top's detailed route::

   markers by pass: 1297 1277 1271 1266 1240 1236 1232 1226 1219 1219 1209 1187 1149 1101 1055

Its passes grew from 2 to 13 minutes. The kept run (08:24, 8 passes) ended at 1,232 markers
(1,081 of them M4 shorts), against 3,585 on the eco database. They lie at the east column's top,
as before, and 530 of their sources are VDD or VSS against bank read data at the banks' M4 pins,
which rerouting does not clear. The final stage ran on its database at 08:57: setup -75.0 ps and
hold +29.0 ps at SS, hold +9.1 ps at FF (flow constraints, extracted).

Cause of the bank markers
-------------------------

The markers of the reroute of 08:24 (``build/tc_slice/reports/reroute_whole_drc.rpt``) lie on
the banks, not at their pins: 672 on bank 1, 486 on bank 3, 21 on bank 2, 7 on bank 0 and 46
elsewhere. The bank's LEF obstructs M1 to M4 over the whole macro, and its VDD and VSS straps on
M4 (0.096 um tall, every 0.384 um) run across it, so any M4 wire inside a bank shorts the
obstruction and one track in four also a supply strap. The router routes there because its guides
do, for example::

   bank_read_data[219]  guide  M4 54720 33630 73530 34200 nm (straight across bank 1)
   bank_read_data[219]  wire   M4 ( 55197 33804 ) ( 74421 * )

The route stage's global route overflowed 1,717 of its 2,503 congested edges on M4, with 1,098
edges of no capacity inside bank 1 and 463 inside bank 3, and 304 vertical overflows in the east
column between y 70 and 86 um. Where the east column meets the north strip, 781 nets cross it
upward, 491 of them line-counter nets and 123 bank read data. The west column has no vertical
overflow, and every read-data pin has an access point on an M4 track.

Tests in ``/var/cache/jadeite-tc/slicefix`` (4 threads, none of them committed):

============================================================== ===================================
change                                                         result
============================================================== ===================================
the 200 nets inside a memory cleared and routed globally again 3,193 markers after 8 reroute
against the routed wires, then the reroute stage               passes (1,232 before)
placement blockage over the east column's top                  global-route overflow 1,892 (2,219)
east column 3.24 um wider, west column 3.24 um narrower        global-route overflow 419 (2,219),
(banks 2 and 1 moved west), floorplan and placement            east column vertical overflow 5,
                                                               floorplan checks pass, placement
                                                               -32.6 ps (-30.1 ps)
east column 4.32 um wider                                      overflow 183, but 5 fill pins lie
                                                               over 12 um from their bank's edge
============================================================== ===================================

The wider east column moves banks 1 and 2 and their fill pins, so it needs the slice rebuilt from
its floorplan and the top placed again on the new abstract. It was not taken past global route.

Rebuild with the wider east column
----------------------------------

The slice was rebuilt from its floorplan with the wider east column (commit f7489ab) through
``make`` in ``/var/cache/jadeite-tc/build_wide`` (the synthesized netlist of the slice of record,
whose RTL differs from the current files only in simulation checks), 4 threads to the clock tree
and 8 from the route stage on, and then took the place of ``build/tc_slice``. The slice of 08:57
is kept in ``/var/cache/jadeite-tc/tc_slice_0857``.

================================================ ==================== ====================
figure                                           slice of 08:57       wide column, 18:29
================================================ ==================== ====================
clock tree: setup / hold at SS (ps)              +40.0 / +11.3        +46.9 / +13.4
route stage: global-route overflow               2,219 (rerun apart)  512 (M4 510)
route stage: detailed-route violations           875                  325
eco stage: setup at SS after repair (ps)         n/a                  -114.3
after the reroute stage (8 passes)               1,232                315
of them M4 shorts / with VDD or VSS              1,081 / 530          293 / 147
final: setup / hold at SS (ps)                   -75.0 / +29.0        -114.3 / +23.4
final: hold at FF (ps)                           +9.1                 +9.3
================================================ ==================== ====================

The router's passes in the route stage went 16,794, 3,541, 3,283, 721 and then slowly down to
325, and the reroute stage took the eco stage's 1,631 to 315. Of those, 178 lie on bank 1, 77 on
bank 3, 7 on banks 0 and 2 and 53 in the columns and the north strip: read data still crosses
banks 1 and 3 near their tops (y 50 to 80 um), though a quarter as often.

The three setup misses run from ``u_bist/active`` to bank 1's address pins through a buffer
chain into which the eco stage's repair put an HB1xp67 delay cell as a slew buffer
(``load_slew6918``, 171 ps, then 201 ps in the BUFx12f behind it). The slice's repair frees the
HB cells for hold repair, and ``repair_design`` takes them too. Freeing them only around hold
repair needs the eco stage and the stages after it again.

The eco stage now bars the HB cells from its slew and setup repair and frees them for its hold
repair. Run again on the same route database with that change (``/var/cache/jadeite-tc/eco2``,
6 threads), its setup after repair read -89.4 ps against -114.3 ps (TNS -91 ps against -426 ps),
the BIST address chain met (+4.8 ps, with a BUFx2 where the HB1xp67 stood), and the reroute stage
left 308 markers (passes 339, 339, 339, 327, 318, 317, 315, 309, 308). Its final of 19:37 reads
-89.6 ps and +23.4 ps at SS and +9.3 ps of hold at FF, and replaced the final of 18:29 in
``build/tc_slice`` (that one is kept in ``/var/cache/jadeite-tc/tc_slice_1829``). While the stamps
were set for the exchange, ``make`` ran the slice's synthesis, floorplan, placement and clock tree
again and was stopped in the route stage; the new netlist differs from the old one only in the
source line numbers of its attributes, and the databases of those stages kept their sizes.


Delay cells, slow wires and the reset input
-------------------------------------------

The whole sign-off run of 20:16 left the slice's slack at -101.4 ps, from ``rst_n`` through
``u_bist/u_bank_engine/hold7352`` (HB4xp67, 244 ps at SS) into the bank BIST engine, and 67 slew
misses. On the final of 19:37 the same path read -89.6 ps in the flow, and its hold slack at FF was
+136.5 ps: hold repair had sized that delay cell on the clock tree stage's wires. The slew misses
(up to 0.677 ns against 0.32 ns) sit on wires of 40 to 60 um that the router took around the
banks; ``repair_design`` sizes from its own Steiner estimate and left them as they were (65
before the eco stage's repair, 67 after).

The eco stage now

- gives every net whose loads miss the slew limit on the extracted wires a BUFx4f for those
  loads, halfway between the driver and them (``repeat_slow_wires``);
- swaps each delay cell on a path within 100 ps of its setup limit for the smallest HB cell or
  BUFx2 that still meets hold at every corner (``downsize_delay_cells``), before its setup
  repair and once more on the extraction of the routed result, since its own repeaters are timed
  without wires until then.

The first run with the repeaters (``/var/cache/jadeite-tc/slice_eco3``, 6 threads, downsizing
only under the 10 ps setup margin) took the slew misses from 67 to 2, but one repeater on the
reset input cost 73 ps once routed, behind another HB4xp67 (``hold6942``, 163 ps), and the
reset paths read -85.9 ps after the route (TNS -3.2 ns). Downsizing on that run's final database
swapped six HB4xp67 cells, ``hold6942`` among them, and took its worst setup slack to -6.8 ps; a run
with the 100 ps window before the setup repair alone still read -86.7 ps after the route, since the
repeater was not yet timed with its wire. The late round followed from that.

With the late round (``/var/cache/jadeite-tc/slice_eco4``, 6 threads, on the route database of
17:37) the stage swapped 15 delay cells before its setup repair and ``hold6942`` after its
route, added 19 repeaters and 56 hold buffers, and the reroute stage left 314 markers. The final
of 00:54 took the place of the final of 19:37 in ``build/tc_slice`` (that one is kept in
``/var/cache/jadeite-tc/tc_slice_1937``); the stamps were written for the new eco, reroute,
final and views databases without running ``make``.

================================================ ==================== ====================
figure (flow, extracted)                         final of 19:37       final of 00:54
================================================ ==================== ====================
eco stage: setup at SS after its route (ps)      -89.4                +0.2
eco stage: setup TNS after its route (ps)        -91.1                0.0
eco stage: slew misses after its route           67                   2
eco stage: hold at SS / FF (ps)                  +23.4 / +9.3         +23.5 / +9.0
reroute stage: router markers                    308                  314
final: setup / hold at SS (ps)                   -89.6 / +23.4        +0.1 / +23.5
final: hold at FF (ps)                           +9.3                 +9.0
================================================ ==================== ====================

A further trial gave the late round repeaters for slow wires as well
(``/var/cache/jadeite-tc/slice_eco5``, not committed): on the extraction of its route it put one
repeater on the net of the two slew pins, and its summary after the late round still counted one
slew miss. It was stopped before the reroute stage and not adopted, so the final of 00:54 stands.

Port skew and the loaded clock buffer
-------------------------------------

In the sign-off run of 01:18, 145 port registers stood more than 45.45 ps after the mean clock
arrival (port skew 73.6 ps at SS), 137 of them the line counters'. Their clock path runs through
``clkbuf_3_2_0_clk``, which drove 41 loads (50 fF, 69 ps of slew, 66.5 ps against about 40 ps
for its peers): the clock stage's port rule had hung 35 leaf buffers on it, and the branches still
below it arrived late.

A trial gave the eco stage a tree edit that hands the leaf buffers hung on a clock buffer that
also drives branch buffers to copies of that buffer on its own input net, at most eighteen a copy
(``/var/cache/jadeite-tc/slice_eco6``, 6 threads, on the route database of 17:37, scripts in its
``pnr`` folder, not committed). With placement-estimated wires on the final of 00:54 it moved the
latest register arrival at SS from 316.5 to 294.9 ps. On the extracted wires it did less, read
with the same latency procedure that the clock stage uses (all 5,034 registers, slow corner):

================================================ ======================= =======================
register clock arrival at SS (ps)                final of 00:54          trial, after its eco
================================================ ======================= =======================
mean / earliest / latest                         256.5 / 216.8 / 330.1   257.9 / 218.7 / 317.7
registers more than 45 ps after the mean         145                     328
================================================ ======================= =======================

The edit changed the net of ``clkbuf_1_0_0_clk``, and its new route slowed the branch below
``clkbuf_3_3_0_clk`` (84.6 ps), which now clocks the line counters' registers 60 ps after the
mean. The stage's setup before repair read -25.2 ps against -162.3 ps in the eco of 00:54. The
trial was stopped after its eco stage (2,057 router markers after its repair route), and the
final of 00:54 stands; the port skew needs the fix at the clock stage, where the tree is built
and routed whole.
