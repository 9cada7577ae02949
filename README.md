# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_slice after placement, commit 0bffcf4](runs/img/tc_slice_place_0bffcf4.png)

The design is **not signed off**. It is at the trial-netlist stage: the RTL, bench, models,
constraints and flow exist at full size, the slice is placed, and the top is not yet placed. The
figures below come from the runs named in each row, on the commits given in `runs/runs.rst`.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 850 quads per kilocycle | 888 | bench `test=workload`, commit 462bf02 | met |
| throughput, four lines a quad | reported | 707 | bench `test=workload4`, commit 462bf02 | reported |
| hit latency | at most 16 cycles | 13 (two-beat read; 12 for one line) | bench `test=latency`, commit 462bf02 | met |
| BIST length | at most 20,000 core cycles | 10,278 | bench `test=bist`, commit 462bf02 | met |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, commit 462bf02 | met |
| slice cells | about 26,000 (ceiling 52,000) | 37,551 (ORFS, MSHR_ENTRIES 8), 28,965 (yosys mapped) | `runs/first_synthesis.rst` | within the ceiling |
| top cells (own logic) | about 16,000 (ceiling 32,000, 48,000 in the synthesized netlist) | 60,617, 55,224 without buffers (ORFS, commit 462bf02); 77,907 at the first synthesis | `runs/first_synthesis.rst` | open: over the ceiling |
| slice starting utilization | 54% of the free area | 53.6% (tools' figure 67.5%) | slice placement, commit 0bffcf4 | met |
| slice setup at placement | within 5% of 909 ps (-45 ps) | +0.5 ps at placement, -322 ps on global-route wires (+1 and -832 at 0bffcf4) | slice placement, completed restructure | open |
| macro-path margin | 40 ps beyond the common target | +7 ps out of, +201 ps into the macros, beyond the 40 ps (placement parasitics) | slice placement, commit 0bffcf4 | open until routed |
| slice global-route overflow | none | 5,547 edges (0 in the 20:01 run on the older netlist) | slice placement, commit 0bffcf4 | open |
| SLVT share | at most 35% per level | slice 0%, top 0% | placement and synthesis, commit 0bffcf4 | met so far |
| scan chains | at most 300 flops, inside one level | slice 28 chains, longest 180 | `scripts/check_floorplan.tcl`, commit 0bffcf4 | no shift simulation yet |
| static IR drop | 1.0% slice, 2.0% top | not run | | open |
| every later check (clock tree, routing, DRC, LVS, flat timing) | | not run | | open |

Every miss stands in `signoff/pending` with its figure.

## Building and testing

The project needs these tools, all installed on the ASAP7 machine image: `signoff` (the sign-off
command, which judges every check and is the only source of SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout, and rumur for the Murphi models.

The test command is

    bash .ci/run

It runs `signoff run --only lock,design,bench` at both levels, mutants once every bench run passes,
the top's synthesis with `signoff run --early` on its netlist, and the slice through global
placement with `signoff run --early`, the macro and supply checks and the floorplan target check on
the placed database.

Other targets: `make synth-slice`, `make synth-top`, `make place-slice`, `make place-top`,
`make model` (the Murphi models and the reference model's self-test, outside CI), `make signoff`.
`build/` may be a link to a cache folder; every stage is redone when its inputs' content changes.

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
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, per-slice budgets, model checking, design review |
| `runs/` | run table and run records |

## What is open

- Mutants run for the first time with this landing, and coverage has not been measured.
- The top's own logic is 15% over what the size check allows after the return crossbar and
  scoreboard were cut. The top was placed once, with the netlist from before the cut and a placed
  slice view: -740 ps on the scan outputs, -167 ps in the clk group, and chains of up to 385 flops
  against the 300-flop limit (`runs/placement_top.rst`).
- The slice closes on placement parasitics (+0.5 ps with the completed cycle-4 restructure) but
  misses by 322 ps on global-route wires, with 8,270 overflowing edges; bank read data detours
  around the congestion on its way to the return register (`runs/placement_slice.rst`).
- Scan widths in `tc_pkg` (28 slice chains, 48 top chains) still wait for the final flop counts.
- Clock trees, routing, GDS, IR drop, DRC, LVS, flat timing, the scan shift simulation, the
  four-state Icarus check and the BIST simulation on the top netlist have not been run.
