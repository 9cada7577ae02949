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

The slice was rebuilt this session with its east logic column 3.24 um wider, since the global
router had sent bank read data across banks 1 and 3 on M4 where the east column's top ran out of
vertical tracks (`runs/eco_slice.rst`). Its final of 19:37, whose eco stage keeps the HB delay
cells for hold repair only, has 308 router markers (1,232 before), and its whole sign-off run of
20:16 (`runs/signoff_slice.rst`, SIGNOFF OPEN: 22 checks pass, every failing item under its
pending row) wrote the slice's rows of `runs/signoff.csv`. Open there: routing (311 M4 shorts,
129 shorted nets, read data still crossing banks 1 and 3 near their tops), LVS (1 short, against
12), slack (-101.4 ps at SS, the reset input through an HB4xp67 hold buffer), clocks (port skew
74.3 ps, against 46.7 ps before) and electrical (67 slew pins). The netlist simulations ran on the
final of 18:29, which differs from the final of 19:37 only in the eco stage's repair.

The top's layout of record is still its route of 22:18 mended by a memory clock ECO (final of
04:20, 23,737 router markers, setup -546.6 ps at SS from the fill bus registers in the east end).
Its whole sign-off run of 04:21 (`runs/signoff_top.rst`, SIGNOFF FAIL: 16 checks pass) passes
gatesim, equiv, rtl, power (165.0 mW) and IR drop (1.785% against 2.0%) and leaves slack, clocks,
electrical, routing, DRC, LVS, size and levels open. The scan shift, four-state and BIST netlist
simulations pass on the final netlists of the top of 04:20 and the slice of 18:29, and flat
timing (run with the slice of 08:57) times every gated register in every mode. Four later top runs (`runs/route_top_4.rst`, `runs/route_top_5.rst`) stopped
before a finished detailed route. The latest (placement of 14:23, clock tree of 15:22) keeps the
return port and the slot BIST in the center region, moves small shares of a clock gate's
registers into the gate's region and splits gates at 64 registers: its tree reads -194.9 ps and
+7.3 ps at SS (-296.8 ps before), but its global route overflowed 13,342 gcell edges, mostly on M6
over slice 0 and the channel beside it. The outer slices' return entries then stand in the end
regions; recalled into the center region, they left a density at which the first detailed-route
pass had 148,223 violations. Within the outline fixed at RTL freeze this is the top's open limit.

The figures below come from the runs named in each row; `runs/runs.rst` gives their build
folders. The RTL figures are from commit 0c7afa2, whose function the later RTL commits keep. The
slice of 19:37 was built with the scripts of commit c0cabbd, the top's runs of this session with
those of commit a444817 (the trial of 16:50 aside), and the top of 04:20 with older ones
(`runs/route_top_3.rst`). `bash .ci/run` passed its 12 steps on a clean clone of commit 93aaced
in 20 minutes with 3 threads.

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
| slice timing, extracted | setup and hold met at SS, TT and FF | func and bist: setup -101.4 ps at SS (7 endpoints, the reset input through an HB4xp67 hold buffer into the bank BIST engine), met at TT and FF; hold met; port skew 74.3 ps at SS against 45.45 ps (145 registers); the slice of 08:57 had -75.0 ps and 46.7 ps | whole `signoff run` of 20:16 on the final of 19:37 (`runs/signoff_slice.rst`) | open |
| slice routing and GDS | clean detailed route, DRC and LVS | final of 19:37 (wider east column, eco stage, then 8 reroute passes): 308 router markers (311 M4 shorts in the routing check), 129 shorted nets, 1 short in LVS (VDD to VSS through bank_enable[1] and bank_read_data[160]), DRC clean beyond a stock block's classes; 1,232 markers, 329 shorted nets and 12 LVS shorts in the final of 08:57 | whole `signoff run` of 20:16 (`runs/signoff_slice.rst`, `runs/eco_slice.rst`) | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -37.6 ps (TNS -1.27 ns) with ideal clocks, the outer slices' return entries recalled from the end regions into the center region above the slot arrays; -40.3 ps with the recall into 24 um strips, which then overflowed at global route; -52.3 ps without the recall; -99.0 ps with the return entries in the end regions and the return port and slot BIST kept in the center region (placement of 14:23, -39.8 ps on the estimate's global-route wires); -142.8 ps before the fill inverter and recall changes | placements of 10:31 and 14:23 (`runs/route_top_4.rst`, `runs/route_top_5.rst`) | met at placement with the recall, open on global-route wires |
| macro-path margin | 40 ps beyond the common target | slice 91.7 ps (final of 16:25, extracted); top 24.5 ps into slot array 4 (placement) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 35.5 ps (clock-tree database of 15:36), 101.2 ps port skew at sign-off; top spread 77.2 ps at SS on its own trunk (clock tree of 17:12) | `make targets-tc_slice`, `runs/route_top_2.rst` | open |
| SLVT share | at most 35% per level | slice 0.5% (final of 16:25), top 2.0% (placement) | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180; top 76 chains, longest 219 | `scripts/check_floorplan.tcl`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um, but 387 and 42 logic cells in them | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | with the workload: slice 0.42% (eco of 02:16), top 1.785% (final of 04:20), together 2.21%; with BIST activity slice 0.59% (final of 06:22) and top 4.61% (placement estimate) | whole `signoff run` of each level, `make targets-ir-bist-LEVEL` | workload met; BIST activity open at the top |
| netlist simulations | scan shift, four-state, top BIST | on the final netlists of 04:20 (top, after the memory clock ECO) and 18:29 (slice, wider east column): the scan shift passes through all 28 slice and 188 top chains and its broken-chain case fails; the four-state runs pass at both levels and their bad inputs fail; the top BIST passes (result 00000000, no unknown control output), each of the three fault runs (bits 8, 17 and 29) shows its bit, and the no-fault run held to a wrong expectation fails as it must; the same on the slice of 08:57 (run of 09:22) | `make -k -j3 netlist-sims` of 18:52 | met |
| power | reported | slice 23.3 mW, top 165.0 mW (each slice counted with its own run) with the workload | whole `signoff run` of each level | reported |
| top routing, GDS, flat timing on extracted parasitics | clean route, GDS, flat timing | route of 22:18 with the memory clock ECO: 23,737 router markers, 769 LVS shorts; final of 04:20 setup -546.6 ps and hold -94.0 ps at SS, -118.3 ps and -96.2 ps at FF; flat timing with the slice of 08:57, every gated register timed, in func and bist: setup -759.3 ps and hold -90.3 ps at SS, -259.8 ps and -96.2 ps at FF, across slices -1.2 ps at SS, no endpoint unconstrained; later runs stopped before a finished detailed route: -156.0 ps on global-route wires with 6,305 overflow (return entries recalled into 24 um strips), -259.1 ps with 6,786 without the recall, 13,342 overflow with the return port and slot BIST kept in the center region (global route of 16:25), 148,223 violations after the first detailed-route pass with the recall above the slot arrays | `runs/signoff_top.rst`, `make targets-flat` of 10:00, `runs/route_top_4.rst`, `runs/route_top_5.rst` | open |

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
  176.7 ps). Four later attempts stopped before a finished detailed route (`runs/route_top_4.rst`,
  `runs/route_top_5.rst`). With the outer slices' return entries recalled into the center region,
  the global route overflowed 2,135 gcell edges with 15 congestion passes, but the first
  detailed-route pass left 148,223 violations, mostly local on M2 to M4 in the center region.
  With the entries in the end regions, where the placement stage leaves them by default, the
  global route of 16:25 overflowed 13,342 edges, mostly on M6 in a low band over slice 0 and its
  channel, where the fill wires to slice 0's pins meet the entries' outputs to the return port
  (most likely; the report names only buffer nets there). A trial that kept the fill repeaters
  out of that band did not lower its overflow. The next attempt has to free the center region
  for the entries, by moving other logic into the end regions or by sending the fill bus in two
  beats, since the outline is fixed at RTL freeze.
- Top timing after its latest clock tree (15:22, placement parasitics): setup -194.9 ps at SS,
  from the fill bus to the slices, slice 0's return data into its front entries and the L2 port's
  miss counts into `l2_req_data`. The core reset, the L2 fill order and the return entries' gate
  enables left the worst list with the L2 pin order, the return port kept in the center region
  and the gate moves of this session. Register clock arrivals spread 182.8 ps at SS (port
  registers 76.9 ps).
- The top's detailed route has never converged in bounded time (about an hour a pass at 38 GB).
- The slice's final of 19:37 keeps 308 router markers and one LVS short: read data of banks 1
  and 3 still crosses the banks near their tops on M4, where the banks' obstruction and supply
  straps lie (a quarter as often as with equal columns). Its setup miss (-101.4 ps) runs through
  an HB4xp67 hold buffer on the reset input. Port skew rose to 74.3 ps with the tree's spread.
  The top has not yet been placed against this slice, whose fill pins of banks 1 and 2 moved with
  the banks.
- The top's levels check passes only on a signed-off slice.
- Flat timing (`make targets-flat` of 10:00) shows, besides the top's own misses, a shift-mode
  hold miss of -90.3 ps on a scan link from a gated to an ungated branch.
- The top's own logic is 35% over what the size check allows.
- Two mutants survive in the slice's BIST (top 14 and 98, `runs/verification.rst`): 14 leaves
  a slice's `ctl_bist_done` high through a core reset, which changes no port of the top, and 98
  is seen at no port. A monitor of the slice's control ports caught 14, but the bench may not
  reach inside the design, so the top's bench sees the slice links only through the top's ports.
- The top's slot-array paths, its IR drop with BIST activity and its channel logic miss their
  targets on estimated parasitics.
- The sign-off deck ran on 39 of the slice die's 192 windows and 212 of the top's 1,056.
