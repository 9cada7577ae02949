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
floorplans. The slice has GDS from its routed database of 06:22 and one whole sign-off run in every
mode (SIGNOFF FAIL: routing, DRC, LVS, slack and electrical open, the other checks passing). A
reroute with congestion relief cut the router's markers from 6,607 to 899 but lost setup on the
wires, and was not carried to GDS. The top has its own clock trunk and a global route, but its
detailed route was stopped in its second pass, so it has no GDS. The figures below come from the
runs named in each row; `runs/runs.rst` gives their build folders, and `runs/signoff.csv` the
slice's sign-off figures. The RTL figures are from commit 0c7afa2. `bash .ci/run` passed its 12
steps on a clean clone of commit ff510ab, the last commit with flow content, in 19 minutes with
12 threads.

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
| slice timing, extracted | setup and hold met at SS, TT and FF | func and bist: setup -90.2 ps at SS (53 endpoints), hold -5.7 ps at FF (one endpoint); shift met; clock skew 64 ps, port skew 34 ps | whole `signoff run` on the routed slice | open |
| slice routing and GDS | clean detailed route, DRC and LVS | 6,607 router markers after 7 passes, 353 deck markers beyond a stock block and 141 shorts in LVS (GDS of 06:22); reroute of 11:28: 899 markers after 15 passes, not carried to GDS | whole `signoff run` on the routed slice; `runs/route_slice.rst` | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -55.1 ps (TNS -0.06 ns) on the final RTL with the buffer-tree rebuild from a copy of the scripts; -79.0 ps with the committed scripts; -433.0 ps before the timing changes | `runs/placement_top_4.rst`, `runs/placement_top_5.rst` | open by 10 ps |
| macro-path margin | 40 ps beyond the common target | slice 49.5 ps (final, extracted); top 24.5 ps into slot array 4 (placement) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 49.4 ps (fill registers, final of 06:22); top 126.0 ps on its own trunk | `make targets-clock-ports-LEVEL`, `runs/route_top.rst` | open |
| SLVT share | at most 35% per level | slice 0.2%, top 2.0% | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180; top 76 chains, longest 219 | `scripts/check_floorplan.tcl`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um, but 387 and 42 logic cells in them | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | slice 0.40% with the workload (sign-off) and 0.59% with BIST activity (final); top 4.61% with BIST activity (placement estimate) | `signoff run`, `make targets-ir-bist-LEVEL` | slice met, top open |
| netlist simulations | scan shift, four-state, top BIST | slice scan shift and four-state pass on the final netlist; top BIST passes on placed netlists | `make netlist-sims` targets | open until the top is routed |
| slice power | reported | 23.1 mW with the workload (0.80 mW leakage) | whole `signoff run` on the routed slice | reported |
| top routing, GDS, flat timing on extracted parasitics | clean route, GDS, flat timing | own trunk built; global route 390,996 overflow (router total); detailed route stopped in its second pass (418,330 violations after the first) | `runs/route_top.rst` | open |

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

- The top's detailed route does not converge. Global route overflows over the slices, where only
  M6 runs east-west, mostly along the slices' south and north edges where their fill and lookup
  pins sit. The fill register stage and the lookup and return registers are not held in the center
  region, and the fill bus is not yet sent in two beats (`runs/route_top.rst`). With no routed top
  there is no top GDS, no whole sign-off run of the top, no flat timing on extracted parasitics and
  no BIST simulation on the final top netlist.
- The top's setup at placement is -55.1 ps on the final RTL with a buffer-tree rebuild that is not
  yet in the committed placement stage, against the target of -45 ps; the miss is one fill bus to
  slice 0 (`runs/placement_top_5.rst`). The own trunk was run only on the older netlist, with the
  port registers up to 126 ps off the mean and the west groups early at the fast corner.
- The slice's reroute (899 markers) lost setup on global-route wires (-436.4 ps), from the column
  buffers of the new slice hooks, which drive a whole column's fill enable from one BUFx4f. The
  eco stage (`flow/pnr/eco.tcl`) has never run, and the Makefile's slice final stage now reads its
  database. The signed-off slice GDS is still the one of 06:22 (`runs/route_slice.rst`).
- A quad whose four lines fall in one slice returns in 17 cycles, 15 before the top's timing
  changes (design review row g). The specification counts lines that share a slice as contention
  for its lookup link; carrying the wave number through the slice would bring the case back to 16.
- RTL freeze is not declared: row g calls for an RTL change to the slice's ports.
- The top's own logic is 35% over what the size check allows.
- The top's slot-array paths, its IR drop with BIST activity and its channel logic miss their
  targets on estimated parasitics.
- The hand-off views have no typical-corner Liberty for the slice, which the top's sign-off
  configuration names.
