# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_top, final of 08:15 on its route of 06:44, with the four slices (blue M6 east-west, pink M7 north-south)](runs/img/tc_top_final.png)

The design is **not signed off**, and the RTL is frozen at commit cdb76fd (`runs/rtl_freeze.rst`).
Both levels are placed at full size on their designed floorplans and have GDS.

The slice of record is its final of 19:19 (`runs/slice_clocks_banks.rst`). It meets setup and
hold at every corner and in every mode, and its clock tree holds every port register within
sign-off's port-skew bound. Its whole sign-off run of 20:02 (SIGNOFF OPEN: every failing item
stands under its pending row) passes slack, clocks, DRC, IR drop (0.68%), macros, equiv and
gatesim and wrote the slice's rows of `runs/signoff.csv`. Open there: routing (103 router items,
82 M4 shorts, 45 shorted nets), LVS (3 shorts from those markers) and electrical (3 pins over the
0.32 ns slew limit, worst 0.3247 ns). 70 of the routing items lie inside bank 1, where read data
of banks 1 and 3 crosses the bank on M4 to lane-multiplexer gates that placement put at the read
band's west end.

Three changes made that slice. The clock stage's port rule traces ports as sign-off does, rst_n
included, and caps the leaves that one buffer takes (commit 851f2ca; the final of 00:54 had 145
registers over the bound, all of them rst_n's). An M5 obstruction over each bank keeps read data
off M5 there (same commit; 314 markers in the final of 00:54). The eco stage moves each column
buffer that the later repair left fed from inside its own column to the middle of its driver and
loads, where it had stood at the column's top at the end of a climb and a descent (the BIST
bank-pair select into bank 2's clock gate, -102.3 ps in the rebuild of 16:46), and the reroute
stage runs 16 passes.

The top's layout of record is its route of 06:44 (`runs/route_top_7.rst`): the fill drops and the
scoreboard kept in the center region brought the route stage's global route after the clock tree
of 03:21 to 121 gcell edges of overflow, and ten detailed-route passes (2 h 05 min, 40 GB) left
3,347 router markers, against 23,737 in the route of 22:18. Its final of 08:15, built on the
slice of 00:54, reads -172.4 ps of setup and -57.9 ps of hold at SS and -78.6 ps of hold at FF.
Its whole sign-off run of 08:20 (`runs/signoff_top.rst`, SIGNOFF FAIL: 20 checks pass) passes
macros, gatesim, equiv, rtl, crossings, constrained, exceptions and power (174.5 mW), fails IR
drop (3.72% against 2.0%, in the channel between slices 2 and 3, where one M5 strap fed about
900 repair buffers on slice 3's outputs) and leaves size, routing (3,654 markers, 848 shorts), DRC (177 judged
markers), LVS (187 shorts), slack, clocks, electrical and levels open. Flat timing with the slice
of record (`make targets-flat` of 21:08) reads -184.9 ps of setup at SS, from slice 3's return
data into the return crossbar, and -86.3 ps of hold at FF on the `l2_fill_data` inputs, with no
endpoint unconstrained (-189.4 ps and -83.4 ps with the slice of 00:54, run of 08:20). The
committed flow no longer rebuilds that top: its grid (commit 851f2ca) and its clock stage (commit
9915778) have changed since, so `make` would build the top again from its floorplan.

The top's route stage now routes the clock nets alone ahead of the whole top and puts them back
on their own routes after each global route (commits ba159f8 to af16970, `runs/route_top_10.rst`):
routed among the signals, the clock trees had come 31 to 166 ps later on global-route wires than
on the placement parasitics that the clock stage balanced them on. On a rebuild of the top with
the committed flow and the slice of record (`/var/cache/jadeite-tc/top21`, clock tree of 01:36:
-71.8 ps setup at SS, -29.0 ps hold at FF on placement parasitics), setup on global-route wires
reads -128.0 ps before repair and -39.7 ps after it (-313.1 ps and -250.9 ps in the route of 20:47
on the clock tree of 19:23), and the global route overflows 108 gcell edges (184). Four of its
route stages stopped on the way (RSZ-0074, GRT-0263, DPL-0033, RSZ-3006), each mended by one of
those commits; the fifth (05:25) wrote its global-route database with -26.7 ps of setup at SS and
-41.1 ps of hold (the `req_info` inputs at SS; -38.1 ps at FF on `l2_fill_data`, hold not being
repaired there) after legalization, and was in its detailed route when this was written, whose
first two passes left about twice the markers of the route of 06:44 (154,031 and 74,722 against
73,270 and 30,123). That top has no routed database, final or sign-off run yet.

Most of the route's markers have two causes, read from the router's report. The placement stage had
mirrored 1,855 scoreboard and request-port cells from the west end into the center region's first
19.6 um, where cell area then filled 92% of the rows, and 1,196 markers lie there; the placement
stage can stretch that distance (`TOP_HOME_SPREAD`): threefold, the densest bin fell to 65%
(placement of 08:12), but the global route after its clock tree read -165.0 ps on the scoreboard's
in-flight wave registers into the return port (-100.1 ps without) and overflowed 157 gcell edges
(121), so the stretch stays off until a detailed route has judged it. About 1,900 lie on the fill
drops' M6 rows below 25 um, which the M7 drops of every bit above them cross. An ECO on the route
(the eco stage with the top's bounded repair) reached -109.2 ps of setup and -49.0 ps of hold, but
its 5,750 changed nets could not be routed again in bounded time, so it was stopped and not
committed.

The figures below come from the runs named in each row; `runs/runs.rst` gives their build folders.
The RTL figures are from commit 0c7afa2, whose function the later RTL commits keep. The slice's
final of 19:19 was built with the eco and reroute stages of commit ddd50f9
(`runs/slice_clocks_banks.rst`) from the route database of 12:18, made with the scripts of commit
851f2ca, and its sign-off run of 20:02, own checks, netlist simulations and flat timing ran on the
scripts of that commit; the earlier slice of 00:54 was built with the scripts of commit 0fd3750.
The top's placements of 21:27 to 22:38 and its clock tree and global routes on the placement of
22:38 ran with the scripts of commit 0fd3750 (the placements without the fill drops
or with their first sizes aside, `runs/route_top_6.rst`), its runs of 02:56 to 03:50 and the
detailed route of 06:44 (its route stage restarted on the global-route database) with those of
commit 9f8750b, the final of 08:15 and the sign-off run and flat timing of 08:20 with those of
commit c634dbb, the placement of 08:12 with the spread of that commit (now `TOP_HOME_SPREAD=3`), its
runs of 13:55 to 16:50 with those of commit a444817, and the top of 04:20 with older ones
(`runs/route_top_3.rst`). `bash .ci/run` passed its 12 steps on a clean clone of commit cdb4007 in
26 minutes with 3 threads (06:11 to 06:37 on 2026-12-27), on one of commit ba159f8 (01:27 to
01:50), and on one of commit cd5670b in
21 minutes with 3 threads (22:31 to 22:52), as it had on commit 9f4389d (20:47 to 21:13). The slice
rebuild of 13:21 ran the scripts of commit 851f2ca and its final of 16:46 the eco stage of commit
f73a0f5, and the top grid variants and the top
rebuild (`runs/route_top_8.rst`) those of commits 851f2ca and bfcdb42. The top's clock stage of
19:23 (`runs/route_top_9.rst`) ran the clock scripts of commit 9915778 (its runs of 18:12 and
18:40 earlier versions of them), and its route stage of 20:47 that of commit 9f4389d.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 850 quads per kilocycle | 888 (reference model 914) | bench `test=workload`, commit 0c7afa2 | met |
| throughput, four lines a quad | reported | 705 | bench `test=workload4`, commit 0c7afa2 | reported |
| hit latency | at most 16 cycles without contention | 15 (two-beat read; 14 for one line); 17 when four lines of the last quad share a slice (counted as contention, design review row g) | bench `test=latency`, commit 0c7afa2 | met as specified; row g open |
| BIST length | at most 20,000 core cycles | 10,281 | bench `test=bist`, commit 0c7afa2 | met |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, commit 0c7afa2 | met |
| coverage | lines and branches | 100% and 100% at both levels | CI on clean clones of commits 188ecd0 and 1481e77 (three exclusions with reasons) | met |
| mutants | 85% of all, 70% of control | slice 29 of 30 (96.7%), control 19 of 20 (commit 1481e77); top 29 of 30 (96.7%), control 19 of 20 on the top's timing changes | CI on a clean clone of commit 1481e77; `signoff run --only coverage,mutants` on the RTL of commit 43b9b8e (`runs/placement_top_4.rst`) | met |
| slice cells | about 26,000 (ceiling 52,000) | 38,926 (ORFS, 5,034 flops) | slice synthesis, commit 86f3949 | within the ceiling |
| top cells (own logic) | about 16,000 (ceiling 32,000, 48,000 in the synthesized netlist) | 64,868 (17,615 flops); 62,799 before the timing changes | top synthesis, commit 43b9b8e | open: over the ceiling |
| slice starting utilization | 54% of the free area | 53.7% (tools' figure 67.4%) | slice floorplan, `Slice clock tree and routing` | met |
| slice setup at placement | within 5% of 909 ps (-45 ps) | +64.0 ps; -258.6 ps on global-route wires | slice placement run 5 | met at placement, open on wires |
| slice timing, extracted | setup and hold met at SS, TT and FF | func, bist and shift: setup and hold met at every corner (setup +5.6 ps at SS, hold +6.1 ps at FF in the final stage's own extraction); port skew within sign-off's 45.45 ps bound; the final of 00:54 had 73.6 ps of port skew (145 registers over) | whole `signoff run` of 20:02 on the final of 19:19 (`runs/slice_clocks_banks.rst`) | met |
| slice routing and GDS | clean detailed route, DRC and LVS | final of 19:19 (column buffers moved toward their loads, 16 reroute passes): 103 router markers, in the routing check 82 M4 shorts and 45 shorted nets, 70 of its items inside bank 1 (read data of banks 1 and 3 crossing it on M4), 3 LVS shorts, DRC passes; 314 markers and 1 LVS short in the final of 00:54, 1,232 in the final of 08:57 | whole `signoff run` of 20:02 (`runs/slice_clocks_banks.rst`, `runs/eco_slice.rst`) | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -8.7 ps (TNS -0.08 ns) with ideal clocks and the fill drops, -145.0 ps on the estimate's global-route wires (placement of 02:56, the layout of record's), -126.8 ps with the moved cells spread threefold (placement of 08:12); -33.0 ps and -50.3 ps without the drops (placement of 21:27) | `runs/route_top_6.rst`, `runs/route_top_7.rst` | met at placement, open on global-route wires |
| macro-path margin | 40 ps beyond the common target | slice 99.2 ps (final of 19:19, extracted); top -19.9 ps into slot array 7, seven of eight slot arrays short (final of 08:15, extracted) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 41.0 ps on the final of 19:19 with extracted SPEF (30.9 ps at its clock stage), within sign-off's 45.45 ps port-skew bound; top 23.8 ps at SS at its clock tree of 03:21, 127.6 ps port skew at sign-off (final of 08:15, `u_l2_port/fl_entry[4]` early) | `make targets-clock-ports-tc_slice`, `runs/slice_clocks_banks.rst`, `runs/route_top_6.rst`, `runs/signoff_top.rst` | open |
| SLVT share | at most 35% per level | slice 0.3% (final of 19:19), top 4.8% (final of 08:15) | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180 (final of 19:19); top 76 chains, longest 234 (final of 08:15) | `make targets-scan-LEVEL`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um; 61 logic cells between slices 2 and 3 (final of 08:15), 387 and 42 in the placement of 16:50 | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | with the workload: slice 0.68% (final of 19:19, sign-off run of 20:02), top 3.72% (final of 08:15, worst in the channel between slices 2 and 3; 1.785% in the final of 04:20, before the fill drops), together 4.40%; with BIST activity slice 1.007% (final of 19:19, over its 1.0% share on VSS) and top 5.52% (final of 08:15), 3.63% on that final regridded with the committed M5 and M6 pitches | whole `signoff run` of each level, `make targets-ir-bist-LEVEL`, `runs/route_top_8.rst` | slice met with the workload, open with BIST activity; top open |
| netlist simulations | scan shift, four-state, top BIST | on the final netlists of 08:15 (top) and 19:19 (slice): the scan shift passes through all 28 slice and 188 top chains (longest 234) and its broken-chain case fails; the four-state runs pass at both levels and their bad inputs fail; the top BIST passes (result 00000000, no unknown control output), each of the three fault runs (bits 8, 17 and 29) shows its bit, and the no-fault run held to a wrong expectation fails as it must; the same on the tops of 04:20 and earlier | `make -k -j3 netlist-sims` of 20:18 (of 08:42 with the slice of 00:54) | met |
| power | reported | slice 23.11 mW (sign-off run of 20:02), top 174.5 mW (sign-off run of 08:20, each slice counted with its own run) with the workload | whole `signoff run` of each level | reported |
| top routing, GDS, flat timing on extracted parasitics | clean route, GDS, flat timing | route of 06:44 (ten detailed-route passes after a global route of 121 gcell edges of overflow): 3,347 router markers, in the sign-off run 3,654 markers, 848 shorts, no open net, 177 judged DRC markers in 212 of 1,056 windows, 187 LVS shorts; final of 08:15: setup -172.4 ps and hold -57.9 ps at SS, -1.1 ps and -78.6 ps at FF (sign-off: hold -43.0 ps at SS); flat timing with the slice of 19:19, every gated register timed, in func and bist: setup -184.9 ps and hold -68.9 ps at SS, +7.2 ps and -86.3 ps at FF, across the slice edges setup -184.9 ps (slice 3's return data into the return crossbar) and hold -20.5 ps at SS, -25.8 ps at FF, no endpoint unconstrained; the route of 22:18 before it had 23,737 markers and 769 LVS shorts, and flat setup -753.3 ps | `runs/route_top_7.rst`, `runs/signoff_top.rst`, `make targets-flat` of 21:08 | open |

Every miss stands in `signoff/pending` with its figure.

## Building and testing

The project needs these tools, all installed on the ASAP7 machine image: `signoff` (the sign-off
command, which judges every check and is the only source of SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, and rumur for the Murphi models.

The test command is

    bash .ci/run

It runs `signoff run --only lock,design,bench` and `--only coverage` at both levels, mutants at
both levels once every bench run passes, the top's synthesis with `signoff run --early` on its
netlist, and the slice through global placement with `signoff run --early`, the macro and supply
checks and the floorplan target check on the placed database.

Other targets: `make synth-slice`, `make synth-top`, `make place-slice`, `make place-top`,
`make cts-slice`, `make route-slice`, `make final-slice`, `make views-slice` (and the same for the
top), `make abstract-slice` (early slice views for the top), `make model` (the Murphi models and
the reference model's self-test, outside CI), `make netlist-sims` (scan shift, four-state and top
BIST simulations), `make targets` (the project's own target checks and flat timing) and
`make signoff`, which rebuilds both levels and runs the sign-off command and those checks.
`build/` may be a link to a cache folder; a stage is redone when the content of its inputs or of
the scripts that it sources changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tc_pkg` holds the sizes |
| `macros/` | simulation models of the three kit macros, with the kit's pin names |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Murphi models of the miss handling and the Python reference model |
| `constraints/` | SDC by level and mode (func, bist, shift) and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending list |
| `scripts/` | the project's own checks: floorplan and target checks, netlist simulations |
| `mk/` | make targets of the own checks and simulations |
| `doc/` | specification, interface, per-slice budgets, model checking, design review |
| `runs/` | run table and run records |

## What is open

- The top's route of 06:44 keeps 3,347 router markers (3,654 in the sign-off run, 848 shorts,
  187 LVS shorts): about 1,200 in the scoreboard's cells that the placement stage had packed into
  the center region's first 19.6 um, and about 1,900 on the fill drops' M6 rows below 25 um. A
  threefold spread of those cells (`TOP_HOME_SPREAD=3`, `/var/cache/jadeite-tc/top18`: placement
  of 08:12, clock tree of 08:40, global-route database of 09:46, detailed route not run) eases the
  density but costs 65 ps on the scoreboard's path into the return port at global route. The fill
  drops' low rows need another order or more height.
- Top timing (final of 08:15): setup -172.4 ps at SS on slice 3's return data into the return
  crossbar's front entries and on the fill bus into slice 0, hold -78.6 ps at FF on the
  `l2_fill_data` inputs: the fill entries' gated clocks arrive 98 ps after the register that
  their input budget counts from (the east gates' tap sits behind an 89 ps delay buffer), so
  their tap has to come earlier. An ECO on the route repaired to -109.2 ps and -49.0 ps,
  but the 5,750 nets that it changed could not be routed again in bounded time; an ECO at the top
  has to change few nets or be followed by the whole pass schedule of the router.
- Top IR drop 3.72% against 2.0% on the layout of record (channel between slices 2 and 3, one
  M5 strap for about 900 repair buffers). Commit 851f2ca halves the pitch of the top's M5 and M6
  straps; regridded, the final of 08:15 read 24.1 mV on VDD with BIST activity against 38.6 mV
  (own check, `runs/route_top_8.rst`). A rebuild on that grid reached its global route with 157
  gcell edges of overflow (121 for the layout of record); its detailed route had 40,530 markers
  after three passes against 28,258 and was stopped for time. Also open:
  port skew 127.6 ps (`u_l2_port/fl_entry[4]` early), clock-pin slew 276 ps at TT on the
  scoreboard's slot registers, slew over 0.32 ns on 1,254 pins.
- The top's clock stage now lines its taps up at both corners, with the west and east ends four
  slice crossings from the pin like each other, every clock gate on a tree of its own and slow
  leaves split (`runs/route_top_9.rst`), and its route stage routes the clock nets alone ahead of
  the signals (`runs/route_top_10.rst`). On the rebuild in `/var/cache/jadeite-tc/top21` the
  clock tree of 01:36 spreads its registers over 66.0 ps at SS and 38.7 ps at FF, and the route
  stage reads -39.7 ps of setup and -41.1 ps of hold after repair on global-route wires. The route
  stage repairs no hold, and the clock stage's hold repair stopped at -26.6 ps on the
  `l2_fill_data` inputs (RSZ-0064, 1,573 buffers); which paths miss hold on the global-route
  wires was not read. The rebuild's detailed
  route, final, sign-off run, flat timing and own checks are still to be run and read; the top of
  record stays the final of 08:15.
- The route, eco, final and views stages read the SDC before any parasitics, so `at_mean_arrival`
  picks its reference register for the port budgets on clock arrivals without wires (the clock
  stage reads it again after its estimate). In the top's route stage of 05:25 the input budgets
  count from a register whose clock arrives at 596.9 ps at SS on global-route wires, against a
  mean of 661.3 ps over the port registers at the clock stage, so the stage reads the port paths
  against budgets about 60 ps early (its worst hold, -41.1 ps on `req_info` at SS, is such a
  path); sign-off picks its reference on its own extraction. On the slice's final of 19:19, read
  with its SPEF loaded ahead of the SDC, the reference moves from a fill-arbiter register to a
  data-path register and hold reads +10.0 ps against +6.1 ps, setup +5.7 ps either way (own probe,
  `/var/cache/jadeite-tc/s13/ref`). Not yet changed, since the stages are shared with the slice
  of record.
- The slice's final of 19:19 keeps 103 router markers, 3 LVS shorts and 3 pins up to 0.3247 ns
  against the 0.32 ns slew limit. 70 of the routing check's items lie inside bank 1: read data of
  banks 1 and 3 crosses the bank on M4 to lane-multiplexer gates that placement put at the read
  band's west end (a split of the band by bank pair was tried and dropped, `runs/slice_clocks_banks.rst`).
  The slew misses come from wires that the reroute lengthened after the eco stage's last repair;
  a touch-up that sized up their drivers and routed their nets again made one of them longer and
  was dropped, and an eco round held to 90% of the limit left 94 markers but 5 slew pins up to
  0.503 ns and -7.3 ps of setup (final of 23:25, not kept). Its static drop with BIST activity is 1.007% against its 1.0% share (own check).
- The top's levels check passes only on a signed-off slice.
- Flat timing (`make targets-flat` of 21:08, slice of 19:19, top of 08:15) shows, besides the
  top's own misses (setup -184.9 ps at SS, hold -86.3 ps at FF), crossing hold misses of up to
  -25.8 ps at FF (slice 1's return slot into the return crossbar) against a top that was repaired
  on an older slice's views.
- The top's own logic is 35% over what the size check allows.
- Two mutants survive in the slice's BIST (top 14 and 98, `runs/verification.rst`): 14 leaves
  a slice's `ctl_bist_done` high through a core reset, which changes no port of the top, and 98
  is seen at no port. A monitor of the slice's control ports caught 14, but the bench may not
  reach inside the design, so the top's bench sees the slice links only through the top's ports.
- The top's slot-array paths, its IR drop with BIST activity and its channel logic miss their
  targets on estimated parasitics.
- The sign-off deck ran on 39 of the slice die's 192 windows and 212 of the top's 1,056.
