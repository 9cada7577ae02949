# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_slice after detailed routing, Slice clock tree and routing](runs/img/tc_slice_final.png)

The design is **not signed off**. Both levels are placed at full size on their designed
floorplans. The slice is routed to GDS and has had a whole sign-off run in every mode (SIGNOFF
FAIL: routing, DRC, LVS, slack and electrical open, the other checks passing), but its detailed
route still holds 6,607 markers. The top is not routed. The figures below come from the runs
named in each row; `runs/runs.rst` gives their commits and build folders, and `runs/signoff.csv`
the slice's sign-off figures. `bash .ci/run` passed its 12 steps on a clean clone of commit
021c15b in 20 minutes with 6 threads (29 minutes with the default 4 on commit 1481e77).

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 850 quads per kilocycle | 888 (reference model 917) | bench `test=workload`, commit cc7338d | met |
| throughput, four lines a quad | reported | 707 | bench `test=workload4`, commit cc7338d | reported |
| hit latency | at most 16 cycles | 13 (two-beat read; 12 for one line) | bench `test=latency`, commit cc7338d | met |
| BIST length | at most 20,000 core cycles | 10,278 | bench `test=bist`, commit cc7338d | met |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, commit 044c55f | met |
| coverage | lines and branches | 100% and 100% at both levels | CI on clean clones of commits 188ecd0 and 1481e77 (three exclusions with reasons) | met |
| mutants | 85% of all, 70% of control | slice 29 of 30 (96.7%), control 19 of 20; top 28 of 30 (93.3%, two more proven equivalent), control 18 of 20 | CI on clean clones of commits 188ecd0 and 1481e77 | met |
| slice cells | about 26,000 (ceiling 52,000) | 38,926 (ORFS, 5,034 flops) | slice synthesis, commit 86f3949 | within the ceiling |
| top cells (own logic) | about 16,000 (ceiling 32,000, 48,000 in the synthesized netlist) | 62,799 (16,470 flops); 60,645 before the scoreboard change | top synthesis, commits 899b5b5 and 86f3949 | open: over the ceiling |
| slice starting utilization | 54% of the free area | 53.7% (tools' figure 67.4%) | slice floorplan, `Slice clock tree and routing` | met |
| slice setup at placement | within 5% of 909 ps (-45 ps) | +64.0 ps; -258.6 ps on global-route wires | slice placement run 5 | met at placement, open on wires |
| slice timing, extracted | setup and hold met at SS, TT and FF | func and bist: setup -90.2 ps at SS (53 endpoints), hold -5.7 ps at FF (one endpoint); shift met; clock skew 64 ps, port skew 34 ps | whole `signoff run` on the routed slice | open |
| slice routing and GDS | clean detailed route, DRC and LVS | 6,607 router markers after 7 passes; 353 deck markers beyond a stock block; 141 shorts in LVS | whole `signoff run` on the routed slice | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -310.1 ps (TNS -287.8 ns), 22,817 overflowing edges, with the placement script of 00:21; -433.0 ps with the current script and the scoreboard change (-577.6 ps without it) | top placements, `runs/placement_top_2.rst`, `runs/placement_top_3.rst` | open |
| macro-path margin | 40 ps beyond the common target | slice 49.5 ps (final, extracted); top 24.5 ps into slot array 4 (placement) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 49.4 ps (fill registers, final); top 108.9 ps | `make targets-clock-ports-LEVEL` | open |
| SLVT share | at most 35% per level | slice 0.2%, top 2.0% | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180; top 76 chains, longest 219 | `scripts/check_floorplan.tcl`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um, but 387 and 42 logic cells in them | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | slice 0.40% with the workload (sign-off) and 0.59% with BIST activity (final); top 4.61% with BIST activity (placement estimate) | `signoff run`, `make targets-ir-bist-LEVEL` | slice met, top open |
| netlist simulations | scan shift, four-state, top BIST | slice scan shift and four-state pass on the final netlist; top BIST passes on placed netlists | `make netlist-sims` targets | open until the top is routed |
| slice power | reported | 23.1 mW with the workload (0.80 mW leakage) | whole `signoff run` on the routed slice | reported |
| top routing, GDS, flat timing on extracted parasitics | | not reached | | open |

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

- The slice is routed, but not cleanly: 6,607 router markers, 353 DRC markers and 141 shorts
  remain at the bank pin edges and the column tops, where global routing overflowed 5,300 gcell
  edges. Bank read data meets the lane multiplexer there, and the line counters spill out of the
  north strip (`runs/route_slice.rst`). Extracted setup misses by 90 ps at SS on 53 endpoints.
- The top misses setup by 310 ps at placement. The worst paths are the scoreboard's queue-write
  chain, the distributor's first cycle and the clock-gate enables after the tree; placement
  alone cannot close them. Its global route overflows over the slices, where the 512-bit fill
  bus takes most of M6. The top's own clock trunk is not built (`runs/placement_top_2.rst`,
  `runs/route_top.rst`).
- The current placement script places the top about 270 ps worse than the script of 00:21 did.
  The loss appears at the first setup repair. A run without the 60 ps setup margin read the
  same (-432 ps), so the cause lies elsewhere in the script's changes and has not been found. The next worst top paths run from `ret_ready` through the
  return port's unregistered `port_free` into the return queue (-433 ps) and from `staged_slot`
  into the queue (-365 ps).
- The top's own logic is 31% over what the size check allows.
- The top's slot-array paths, the port-register arrival at both levels and the top's IR drop with
  BIST activity miss their targets on estimated parasitics.
- Flat timing and the top's own target checks and BIST simulation have run only on placed and
  clock-tree databases, because the top is not routed.
- RTL freeze is not declared: the top's scoreboard and distributor still need the changes that
  its placement calls for.
