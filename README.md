# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_top, final of 03:31 on 2026-12-28 (supply grid within M7), with the four slices (blue M6 east-west, pink M7 north-south)](runs/img/tc_top_final_0336.png)

The design is **not signed off**. The RTL is frozen at commit cdb76fd; commit d1b6780 changed one
slice assertion and one comment since (`runs/rtl_freeze.rst`). Both levels are laid out at full
size on their designed floorplans, from committed files in `build/`: the slice by
`make THREADS=8 views-slice` (commit d1b6780 for every stage; final of 21:00 on 2026-12-27) and
the top on that slice's views (commit 4e976df for every stage; final of 03:31 on 2026-12-28).
The top's detailed route was started again from its route stage's global-route database and
bounded to passes 0 to 4 so that it ended within the session (`ROUTE_RESTART=1
TOP_ROUTE_PASSES=4 TOP_DETAIL_ANTENNA_ROUNDS=0`, 14 threads); the stage's default is passes 0
to 10 and one antenna round. `runs/bist_select_supply.rst` records both builds.

The slice's whole sign-off run of 21:03 on the configuration of commit 7c62f7c (SIGNOFF OPEN,
`--record`) passes 24 checks, among them slack (+11.4 ps setup at SS and +10.0 ps hold at FF, in
func and in bist with the BIST select free), clocks, DRC, IR drop (0.676% with each data bank at
its Liberty power plus 3.0 mW), power (35.1 mW), macros, equiv, gatesim and mutants, and leaves
routing (103 router items, 82 M4 shorts, 45 shorted nets), LVS (3 shorts) and electrical (3 pins
up to 0.3247 ns against 0.32 ns) open.

The top's whole sign-off run of 03:37 on its final of 03:31 (`signoff run -j 8
signoff/tc_top.toml --record`, SIGNOFF FAIL) passes 20 checks, among them clocks (port skew
34.0 ps, clock skew 64.4 ps), IR drop (1.417% against 2.0%, on the grid that ends at M7), power
(223.7 mW with each slice at its own 35.1 mW), macros, equiv, gatesim, bench, coverage,
crossings, constrained, exceptions, sdc and mutants. Its IR and clocks checks fail only because
their pending rows no longer had a miss under them; the rows are removed. It leaves open size
(58,875 cells against 48,000), slack (setup -171.4 ps at SS on the fill bus into slice 0, 3
outputs up to 51.3 ps short, hold -43.3 ps at SS and -55.6 ps at FF on the `l2_fill_data`
inputs), electrical (749 pins over the slew limit at SS), routing (41,256 router markers, no open
net), DRC (3,635 judged markers in 212 of 1,056 windows), LVS (465 shorts) and levels (the slice
is not signed off).

The four repairs of this layout pass: an unknown-id fill in the middle of a BIST no longer stops
the bench on a slice assertion, and the bist run ends with such a fill (commit d1b6780); the bist
mode of each level leaves the BIST select free, so its own paths are timed in sign-off and in
flat timing, and the memory-path check reports them in both modes (commit 4e976df); the top's
supply grid, straps and pins end at M7, its highest layer by the specification, and the floorplan
check holds each level's supply layer (commit 4e976df); static IR drop is judged with each data
bank at no less than the 3.0 mW that the requirements plan, in sign-off (3.0 mW added to each
bank's Liberty power) and in the BIST check (commits 4e976df and 7c62f7c). No ECO script or
metal patch was needed for them, since both levels were laid out anew. `flow/pnr/memory_clock_eco.tcl`,
an ECO for a top routed before the clock tree stage placed the memory clock gates on buffer-only
leaves, is not part of the flow, which no longer needs it; it stays in the tree and runs at commit
cb8a1ea (`runs/signoff_top.rst`).

The figures below come from the runs named in each row. The layout figures of both levels come
from the builds named above and the runs on them; the RTL figures are from commit 0c7afa2, whose
function the later RTL commits keep, apart from the bench and mutant figures re-measured by CI.
`runs/runs.rst` gives the build folders of earlier runs. `bash .ci/run` passed its 12 steps on a clean clone of
commit ec99173 in 30 minutes with 3 threads (04:25 to 04:55 on 2026-12-28, beside the top's
sign-off run); the later commits change only the README, the pending list, the run records and
a generated document.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at least 850 quads per kilocycle | 888 (reference model 914) | bench `test=workload`, commit 0c7afa2 | met |
| throughput, four lines a quad | reported | 705 | bench `test=workload4`, commit 0c7afa2 | reported |
| hit latency | at most 16 cycles without contention | 15 (two-beat read; 14 for one line); 17 when four lines of the last quad share a slice (counted as contention, design review row g) | bench `test=latency`, commit 0c7afa2 | met as specified; row g open |
| BIST length | at most 20,000 core cycles | 10,281 | bench `test=bist`, commit 0c7afa2 | met |
| testbench | every run passes | 12 of 12 runs pass; the bist run ends with an unknown-id fill in mid-BIST (`bist_fill`) | `signoff run --only bench`, commit 0c7afa2; CI on a clean clone of commit 4e976df | met |
| coverage | lines and branches | 100% and 100% at both levels | CI on clean clones of commits 188ecd0 and 1481e77 (three exclusions with reasons) | met |
| mutants | 85% of all, 70% of control | slice 29 of 30 (96.7%), control 19 of 20 with the races run's draining-victim case (survivors 15 and 108; 19 survived the sign-off run of 21:03, 28 of 30); top 29 of 30 (96.7%), control 19 of 20 on the top's timing changes | `signoff run --only mutants` on commit 2a4134e (22:07), whole `signoff run` of 21:03 (`runs/verification.rst`); `signoff run --only coverage,mutants` on the RTL of commit 43b9b8e (`runs/placement_top_4.rst`) | met |
| slice cells | about 26,000 (ceiling 52,000) | 38,926 (ORFS, 5,034 flops) | slice synthesis, commit 86f3949 | within the ceiling |
| top cells (own logic) | about 16,000 (ceiling 32,000, 48,000 in the synthesized netlist) | 64,868 (17,615 flops); 62,799 before the timing changes | top synthesis, commit 43b9b8e | open: over the ceiling |
| slice starting utilization | 54% of the free area | 53.7% (tools' figure 67.4%) | slice floorplan, `Slice clock tree and routing` | met |
| slice setup at placement | within 5% of 909 ps (-45 ps) | +64.0 ps; -258.6 ps on global-route wires | slice placement run 5 | met at placement, open on wires |
| slice timing, extracted | setup and hold met at SS, TT and FF | final of 21:00, func, bist (BIST select free) and shift: setup and hold met at every corner, setup +11.4 ps at SS and hold +10.0 ps at FF (+5.7 ps and +6.1 ps in the final stage's own extraction); port skew 41.0 ps, within sign-off's 45.45 ps bound | whole `signoff run` of 21:03 (`runs/bist_select_supply.rst`) | met |
| slice routing and GDS | clean detailed route, DRC and LVS | final of 21:00 (reroute 16 passes): 103 router markers, in the routing check 82 M4 shorts and 45 shorted nets, 70 of its items inside bank 1 (read data of banks 1 and 3 crossing it on M4), 3 LVS shorts, DRC passes | whole `signoff run` of 21:03 (`runs/bist_select_supply.rst`, `runs/slice_clocks_banks.rst`) | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -7.3 ps with ideal clocks, -72.5 ps on the estimate's global-route wires (placement of 21:29 on 2026-12-27, the top of record) | `build/tc_top/reports/place_summary.rpt`, `runs/bist_select_supply.rst` | met at placement, open on global-route wires |
| macro-path margin | 40 ps beyond the common target | slice 99.2 ps in func and 51.8 ps in bist, the BIST select into bank 1's address pins (final of 21:00, extracted); top -39.0 ps into slot array 4, seven of eight slot arrays short (slot array 0 +30.7 ps), and the BIST select +28.9 ps into slot array 5 and -99.4 ps into the scoreboard's queue entries (final of 03:31, extracted) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 30.9 ps at its clock stage (16:07 on 2026-12-27), 41.0 ps on the final of 19:19 with extracted SPEF, port skew 41.0 ps in sign-off (final of 21:00, bound 45.45 ps); top 49.0 ps at its clock stage of 22:08 (`rst_*`; `l2_*` 44.7 ps), port skew 34.0 ps in sign-off (final of 03:31) | `make targets-clock-ports-LEVEL TARGET_STAGE=cts`, whole `signoff run` of each level | open |
| SLVT share | at most 35% per level | slice 0.3% (final of 21:00), top 4.5% (final of 03:31) | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180 (final of 21:00); top 76 chains, 17,609 flops, longest 234 (final of 03:31) | `make targets-scan-LEVEL`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10.03 um; 59 logic cells between slices 2 and 3 (final of 03:31) | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | each data bank at no less than 3.0 mW. With the workload: slice 0.676% (sign-off run of 21:03), top 1.417% on the grid that ends at M7 (sign-off run of 03:37), 2.093% together. With BIST activity (own check): slice 1.007% (final of 21:00, over its share on VSS, worst at x 33 um, y 85.6 um), top 2.740% (final of 03:31, slices at their BIST power of 67.8 mW), 3.747% together | whole `signoff run` of each level, `make targets-ir-bist-LEVEL`, `make targets-ir-shares` | met with the workload, open with BIST activity |
| netlist simulations | scan shift, four-state, top BIST | on the final netlists of 03:31 (top) and 21:00 (slice): the scan shift passes through all 28 chains of the slice and all 188 of the top (its 76 and the four slices' 112, longest 234) and its broken-chain case fails (chain 5, 90 of 180 flops seen); the four-state runs pass at both levels and their bad inputs fail; the top BIST passes (result 00000000, no unknown control output) and the fault runs of bits 8 and 17 show their bit; the fault run of bit 29 shows its bit, and the no-fault run held to a wrong expectation fails as it must | `make -k -j3 netlist-sims` of 03:37 on 2026-12-28 | met |
| power | reported | slice 35.1 mW with each data bank at its Liberty power plus 3.0 mW (sign-off run of 21:03), top 223.7 mW with each slice at that figure (sign-off run of 03:37), with the workload | whole `signoff run` of each level | reported |
| top routing, GDS, flat timing on extracted parasitics | clean route, GDS, flat timing | final of 03:31 (detailed-route passes 0 to 4 after a global route of 312 gcell edges of overflow): 41,095 router markers, 41,256 in the sign-off run, no open net, 3,635 judged DRC markers in 212 of 1,056 windows, 465 LVS shorts; setup -171.4 ps at SS, hold -55.6 ps at FF (sign-off); flat timing with the slice of 21:00, the BIST select free in bist: setup -207.2 ps at SS (fill bus into slice 0's fill arbiter), hold -59.2 ps at SS and -63.3 ps at FF inside the top, across the slice edges hold +10.0 ps at SS and +2.2 ps at FF, no endpoint unconstrained | `runs/bist_select_supply.rst`, whole `signoff run` of 03:37, `make targets-flat` of 03:37 | open |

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
| `tb/` | the self-checking top-level testbench (twelve listed runs, and `bist_fill` at the end of `bist`) |
| `model/` | the Murphi models of the miss handling and the Python reference model |
| `constraints/` | SDC by level and mode (func, bist, shift) and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending list |
| `scripts/` | the project's own checks: floorplan and target checks, netlist simulations |
| `mk/` | make targets of the own checks and simulations |
| `doc/` | specification, interface, per-slice budgets, model checking, design review |
| `runs/` | run table and run records |

## What is open

- Top routing: the detailed route of the final of 03:31 ran passes 0 to 4 only, so that the top
  finished within a session, and left 41,095 markers (465 LVS shorts, 3,635 judged DRC markers);
  the stage's passes 0 to 10 were not run to their end on this layout. A pass took 31 to 48
  minutes on 14 threads, and with the clock nets on their own routes the first pass left about
  twice the markers of a route without them (`runs/route_top_10.rst`).
- Top timing (final of 03:31): setup -171.4 ps at SS on the fill bus from `u_l2_port/fl_data`
  into slice 0 and -133.9 ps on the return crossbar's flags into slice 3's entry clock gates;
  hold -55.6 ps at FF on the `l2_fill_data` inputs, which no stage repairs at the top (the route
  stage repairs no hold and the clock stage's hold repair stopped, RSZ-0064); 3 outputs up to
  51.3 ps short. Flat timing reads -207.2 ps of setup on the fill bus into slice 0; hold across
  the slice edges is met (+10.0 ps at SS, +2.2 ps at FF).
- Memory paths at the top: seven of the eight slot arrays are short of the 40 ps margin (worst
  -39.0 ps), and in bist the BIST select reaches slot array 5 with +28.9 ps and the scoreboard's
  queue entries with -99.4 ps.
- Static IR drop with BIST activity: slice 1.007% against 1.0%, top 2.740% against 2.0%, 3.747%
  together; with the workload both levels are within their shares (2.093% together).
- Top electrical: 749 pins over the 0.32 ns slew limit at SS (worst 0.636 ns at the fill drops'
  west outer buffers) and 9 pins over their capacitance limit.
- Port registers: 49.0 ps off the mean at the top's clock stage and 30.9 ps at the slice's,
  against 30 ps (own check); sign-off's port skew is met at both levels.
- The channel between slices 2 and 3 holds 59 logic cells.
- The route, eco, final and views stages read the SDC before any parasitics, so `at_mean_arrival`
  picks its reference register for the port budgets on clock arrivals without wires (the clock
  stage reads it again after its estimate). On the slice's final of 19:19, read with its SPEF
  loaded ahead of the SDC, hold reads +10.0 ps against +6.1 ps and setup +5.7 ps either way.
  Sign-off picks its reference on its own extraction.
- The route stage's summary counts the markers in the router's report, which holds at most
  10,000 of one type: for the top of 03:31 it reads 31,694 where the router counted 41,095.
- The slice keeps 103 router markers, 3 LVS shorts and 3 pins up to 0.3247 ns against the 0.32 ns
  slew limit (final of 21:00). 70 of the routing check's items lie inside bank 1: read data of
  banks 1 and 3 crosses the bank on M4 to lane-multiplexer gates that placement put at the read
  band's west end.
- The top's levels check passes only on a signed-off slice.
- The top's own logic is 23% over what the size check allows (58,875 cells against 48,000).
- Two mutants survive in the slice's BIST (top 14 and 98, `runs/verification.rst`): 14 leaves
  a slice's `ctl_bist_done` high through a core reset, which changes no port of the top, and 98
  is seen at no port. A monitor of the slice's control ports caught 14, but the bench may not
  reach inside the design, so the top's bench sees the slice links only through the top's ports.
- The bench's `bist_cycles` (10,281) counts from the core cycle in which the start write completes
  to the first STATUS read that shows BIST done, while the specification defines the figure
  between the synchronized request and the rise of `bist_done` (10,260 on an idle block by the
  RTL's count); both are far inside the 20,000 limit, but the two definitions differ.
- The sign-off deck ran on 39 of the slice die's 192 windows and 212 of the top's 1,056.
