# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_top after the memory clock ECO on its route of 22:18, with the four slices (blue M6 east-west, pink M7 north-south)](runs/img/tc_top_final.png)

The design is **not signed off**, and the RTL is frozen at commit cdb76fd (`runs/rtl_freeze.rst`).
Both levels are placed at full size on their designed floorplans and have GDS.

The slice's final of 00:54 (`runs/eco_slice.rst`) meets setup and hold at every corner and in
every mode: its eco stage now puts a repeater halfway on each routed wire that misses the slew
limit and swaps delay cells on near-critical paths for the smallest cell that keeps hold, once
before its repair and once on the extraction of its own route. Its whole sign-off run of 01:18
(`runs/signoff_slice.rst`, SIGNOFF OPEN: 23 checks pass, every failing item under its pending
row) wrote the slice's rows of `runs/signoff.csv`. Open there: routing (314 router markers, 317 M4
shorts, 139 shorted nets, read data still crossing banks 1 and 3 near their tops), LVS (1 short),
clocks (port skew 73.6 ps) and electrical (2 slew pins, 0.335 ns worst against 0.32 ns). The
rebuild with the east logic column 3.24 um wider (final of 19:37) had taken the slice's router
markers from 1,232 to 308.

The top's layout of record is still its route of 22:18 mended by a memory clock ECO (final of
04:20, 23,737 router markers, setup -546.6 ps at SS from the fill bus registers in the east end),
built on the slice of 16:25. Its whole sign-off run of 04:21 (`runs/signoff_top.rst`, SIGNOFF FAIL:
16 checks pass) passes gatesim, equiv, rtl, power (165.0 mW) and IR drop (1.785% against 2.0%)
and leaves slack, clocks, electrical, routing, DRC, LVS, size and levels open. Flat timing with
the slice of 00:54 (`make targets-flat` of 01:31, `runs/signoff_top.rst`) times every gated
register in every mode, with no endpoint unconstrained.

The top's global-route overflow had one main cause, found in the congestion report of the route
of 16:25 and removed at the floorplan (`runs/route_top_6.rst`). Every fill bit reached all four slices' fill pins, which stand on the
slices' south edges, through one net, so the router joined each inner slice's pin to the outer
slice's same pin along the south edge, and all 512 bits wanted the lowest M6 rows over the
channels. The floorplan now gives every bit a buffer at the center region's edge and one in the
channel on each side, at a height of its own below 84 um. On the placement of 22:38, on the views
of the current slice, the route stage's global route settings overflowed 118 gcell edges, against
13,342 in the route of 16:25 and 2,135 in the best earlier run, and the placement read -8.7 ps
with ideal clocks (-153.1 ps on the global-route wires, in the scoreboard). Its clock tree, once
two faults of the clock script were mended (strays folded outside the 19.6 um west end, which
made the tree builder put 81,244 buffers on eight gates, and strays on other cells' origins, which
lost one register's clock), reads -84.8 ps of setup and +7.4 ps of hold at SS and -44.7 ps of
hold at FF on the `l2_fill_data` inputs (tree of 01:48, placement parasitics), with register
clock arrivals spread over 77.6 ps at SS against 182.8 ps before. The route stage's own global
route on that tree overflowed 149,772 gcell edges, over slice 1 at every height: global placement
had put 1,579 scoreboard cells in the west end, and the clock stage's stray rule moved wave
registers into their gates' region, away from that logic, so their wires cross two slices on M6.
The placement stage now keeps the scoreboard's and the request port's cells in the center region
as well. With that, the clock tree of 03:21 reads -70.4 ps and +7.7 ps at SS and -42.7 ps of hold
at FF (the `l2_fill_data` inputs), register arrivals spread over 64.6 ps, and the route stage's
global route after the tree overflowed 121 gcell edges, the first nearly clean one after a clock
tree. Its detailed route has not been run.

The figures below come from the runs named in each row; `runs/runs.rst` gives their build
folders. The RTL figures are from commit 0c7afa2, whose function the later RTL commits keep. The
slice's final of 00:54 was built with the scripts of commit 0fd3750 from the route database of the
scripts of commit c0cabbd. The top's placements of 21:27 to 22:38 and its clock tree and global
routes on the placement of 22:38 ran with the scripts of commit 0fd3750 (the placements without
the fill drops or with their first sizes aside, `runs/route_top_6.rst`), its runs of 02:56 to
03:50 with those of commit 9f8750b, its runs of 13:55 to 16:50 with those of commit a444817, and
the top of 04:20 with older ones (`runs/route_top_3.rst`). `bash .ci/run` passed its 12 steps on a
clean clone of commit f96d519 in 21 minutes with 3 threads; the commits after it change the top's
placement stage, which CI does not run, and documents.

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
| slice timing, extracted | setup and hold met at SS, TT and FF | func, bist and shift: setup and hold met at every corner (setup +0.06 ps at SS); port skew 73.6 ps at SS against 45.45 ps (145 registers); the final of 19:37 had -101.4 ps through a delay cell on the reset input | whole `signoff run` of 01:18 on the final of 00:54 (`runs/signoff_slice.rst`) | slack met; port skew open |
| slice routing and GDS | clean detailed route, DRC and LVS | final of 00:54 (wider east column, eco stage with repeaters and downsized delay cells, 8 reroute passes): 314 router markers (317 M4 shorts in the routing check), 139 shorted nets, 1 short in LVS (VDD to VSS through bank_enable[1] and bank_read_data[160]), DRC clean beyond a stock block's classes; 1,232 markers, 329 shorted nets and 12 LVS shorts in the final of 08:57 | whole `signoff run` of 01:18 (`runs/signoff_slice.rst`, `runs/eco_slice.rst`) | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -8.7 ps (TNS -0.08 ns) with ideal clocks and the fill drops, -153.1 ps on the estimate's global-route wires (placement of 22:38 on the slice views of 19:37); -33.0 ps and -50.3 ps without the drops (placement of 21:27); -37.6 ps with the outer slices' return entries recalled into the center region above the slot arrays (placement of 10:31) | `runs/route_top_6.rst`, `runs/route_top_4.rst` | met at placement, open on global-route wires |
| macro-path margin | 40 ps beyond the common target | slice 91.7 ps (final of 16:25, extracted); top 24.5 ps into slot array 4 (placement) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 35.5 ps (clock-tree database of 15:36), 101.2 ps port skew at sign-off; top spread 77.2 ps at SS on its own trunk (clock tree of 17:12) | `make targets-tc_slice`, `runs/route_top_2.rst` | open |
| SLVT share | at most 35% per level | slice 0.5% (final of 16:25), top 2.0% (placement) | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180; top 76 chains, longest 219 | `scripts/check_floorplan.tcl`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um, but 387 and 42 logic cells in them | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | with the workload: slice 0.42% (eco of 02:16), top 1.785% (final of 04:20), together 2.21%; with BIST activity slice 0.59% (final of 06:22) and top 4.61% (placement estimate) | whole `signoff run` of each level, `make targets-ir-bist-LEVEL` | workload met; BIST activity open at the top |
| netlist simulations | scan shift, four-state, top BIST | on the final netlists of 04:20 (top, after the memory clock ECO) and 00:54 (slice): the scan shift passes through all 28 slice and 188 top chains and its broken-chain case fails; the four-state runs pass at both levels and their bad inputs fail; the top BIST passes (result 00000000, no unknown control output), each of the three fault runs (bits 8, 17 and 29) shows its bit, and the no-fault run held to a wrong expectation fails as it must; the same on the slices of 18:29 and 08:57 | `make -k -j3 netlist-sims` of 01:30 | met |
| power | reported | slice 23.3 mW, top 165.0 mW (each slice counted with its own run) with the workload | whole `signoff run` of each level | reported |
| top routing, GDS, flat timing on extracted parasitics | clean route, GDS, flat timing | route of 22:18 with the memory clock ECO: 23,737 router markers, 769 LVS shorts; final of 04:20 setup -546.6 ps and hold -94.0 ps at SS, -118.3 ps and -96.2 ps at FF; flat timing with the slice of 00:54, every gated register timed, in func and bist: setup -753.3 ps and hold -90.3 ps at SS, -274.1 ps and -96.2 ps at FF, across the slice edges setup -753.3 ps (the east-end fill registers into slice 0) and hold -15.0 ps at SS, -16.9 ps at FF, no endpoint unconstrained; the route stage's global route settings on the placement of 22:38 with the fill drops, ahead of the clock tree: 118 gcell edges of overflow, the route stage's own global route after its clock tree of 01:48: 149,772 (scoreboard registers split from their logic across slices 0 and 1), and 121 after the clock tree of 03:21 with the scoreboard and request port kept in the center region; later runs stopped before a finished detailed route: -156.0 ps on global-route wires with 6,305 overflow (return entries recalled into 24 um strips), -259.1 ps with 6,786 without the recall, 13,342 overflow with the return port and slot BIST kept in the center region (global route of 16:25), 148,223 violations after the first detailed-route pass with the recall above the slot arrays | `runs/signoff_top.rst`, `make targets-flat` of 01:31, `runs/route_top_4.rst`, `runs/route_top_5.rst`, `runs/route_top_6.rst` | open |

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

- The top's routed layout is still the route of 22:18 (fill registers in the east end, -546.6 ps
  at SS, 23,737 router markers, 769 LVS shorts, slew over 0.32 ns on 1,055 pins, port skew
  176.7 ps), built on an older slice. With the fill drops and the scoreboard and request port
  kept in the center region, the route stage's global route after the clock tree of 03:21
  overflowed 121 gcell edges (`runs/route_top_6.rst`, `/var/cache/jadeite-tc/top17`). Its
  detailed route (about 40 GB), the final stage, the views and the top's sign-off on the slice of
  00:54 are the next runs.
  Four earlier attempts stopped before a finished detailed route (`runs/route_top_4.rst`,
  `runs/route_top_5.rst`); with the drops the outer slices' return entries can stay in the end
  regions, where the placement stage leaves them.
- What overflow remains lies below y 25 um at the two channels, and the estimate's congestion
  at channel 23 (slice 3's link pins, the outer drops and the L2 fill data from the east end)
  is the highest left.
- Top timing on the clock tree of 03:21: setup -70.4 ps at SS and hold -42.7 ps at FF, both on
  the `l2_fill_data` inputs into the L2 port's fill entries.
- The top's detailed route has never converged in bounded time (about an hour a pass at 38 GB)
  on the layouts before the fill drops.
- The slice's final of 00:54 keeps 314 router markers and one LVS short: read data of banks 1
  and 3 still crosses the banks near their tops on M4, where the banks' obstruction and supply
  straps lie. Port skew is 73.6 ps from the tree's spread (46.7 ps in the final of 08:57), and two
  pins' slew is up to 0.335 ns against 0.32 ns.
- The top's levels check passes only on a signed-off slice.
- Flat timing (`make targets-flat` of 01:31, slice of 00:54, top of 04:20) shows, besides the
  top's own misses, a hold miss of -90.3 ps on a scan link from a gated to an ungated branch of
  the top in every mode, and crossing hold misses of up to -16.9 ps at FF against a top that was
  repaired on an older slice's views.
- The top's own logic is 35% over what the size check allows.
- Two mutants survive in the slice's BIST (top 14 and 98, `runs/verification.rst`): 14 leaves
  a slice's `ctl_bist_done` high through a core reset, which changes no port of the top, and 98
  is seen at no port. A monitor of the slice's control ports caught 14, but the bench may not
  reach inside the design, so the top's bench sees the slice links only through the top's ports.
- The top's slot-array paths, its IR drop with BIST activity and its channel logic miss their
  targets on estimated parasitics.
- The sign-off deck ran on 39 of the slice die's 192 windows and 212 of the top's 1,056.
