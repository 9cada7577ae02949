# Jadeite-TC

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, in ASAP7 at a 1.1 GHz
core clock (909 ps). It takes one quad a cycle from the texture address unit, looks up to four
64-byte lines in four address-interleaved slices, fetches misses from L2 with credits, reassembles
each quad's texels in 128 slots and returns whole waves to the filter unit in the order in which
they complete. It is built as two levels: `tc_slice` (hardened once, placed four times, four
256x128 data banks and two 64x64 tag arrays each) and `tc_top` (distributor, return crossbar,
scoreboard, L2 port, AHB-Lite registers and BIST control, eight 128x64 slot arrays). Memory BIST
(March C-) covers all 32 macros, and scan chains stay inside one slice or the top.

![tc_top, final of 08:15 (commit c634dbb, supply grid on M8 and M9), with the four slices (blue M6 east-west, pink M7 north-south)](runs/img/tc_top_final.png)

The design is **not signed off**. The RTL is frozen at commit cdb76fd; commit d1b6780 changed one
slice assertion and one comment since (`runs/rtl_freeze.rst`). Both levels have been laid out at
full size on their designed floorplans.

The build machine was replaced before the runs of 2026-12-27 from 15:49, so the slice was built
again from committed files (`make THREADS=8 views-slice`, commit d1b6780 for every stage). The
rebuild repeated the slice of record of 19:19 stage for stage (clock tree +17.3 ps, global route
1,757 gcell edges of overflow and -175.2 ps after repair, eco stage +6.6 ps with 2,810 markers)
and its reroute again left 103 router markers after 16 passes; its final of 21:00 reads +5.7 ps of
setup at SS and +6.1 ps of hold at FF on the final stage's own extraction. It is now the slice of record
(`runs/bist_select_supply.rst`). Its whole sign-off run of 21:03 on the configuration of commit
7c62f7c (SIGNOFF OPEN: every failing item stands under its pending row;
`--record`) passes 24 checks, among them slack (+11.4 ps setup at SS and +10.0 ps hold at FF, in
func and in bist with the BIST select free), clocks, DRC, IR drop (0.676% with each data bank at
its Liberty power plus 3.0 mW), power (35.1 mW), macros, equiv, gatesim and mutants, and leaves
routing (103 router items, 82 M4 shorts, 45 shorted nets), LVS (3 shorts) and electrical (3 pins
up to 0.3247 ns against 0.32 ns) open, as on the final of 19:19.

The top's supply grid now ends at M7, the top's highest layer by the specification (commit
4e976df): its M8 and M9 straps and M9 supply pins belonged to the chip. The top's layout of record,
the final of 08:15 on the route of 06:44 (`runs/route_top_7.rst`, `runs/signoff_top.rst`), was
built at commit c634dbb on that older grid and on the slice of 00:54. It is no longer on the
machine and this commit does not rebuild it, so the top's figures below describe the last routed
top, not this commit's. Its whole sign-off run of 08:20 (SIGNOFF FAIL, 20 checks pass) passed
macros, gatesim, equiv, rtl, crossings, constrained, exceptions and power (174.5 mW) and failed
or left open IR drop (3.72% against 2.0%), size, routing (3,654 markers, 848 shorts), DRC (177
judged markers), LVS (187 shorts), slack (-172.4 ps setup at SS, -78.6 ps hold at FF), clocks,
electrical and levels. The top at this commit was started again from its floorplan on the rebuilt slice's views at
21:03 (`make THREADS=7 cts-top`, then the route and views at 13 threads). Its placement of 21:29
reads -7.3 ps of setup at SS (-72.5 ps on the estimate's global-route wires), passes the floorplan
check's layer rule (M7, no supply or signal shape above it) and the utilization checks, and reads
2.74% of static drop with BIST activity against the top's 2.0% share, worst at the slices' supply
pins, which the top feeds from M7 through its narrow M6 straps (own check, slices at their final
BIST power of 67.8 mW). Its clock tree of 22:08 reads -99.4 ps of setup and +16.4 ps of hold at SS
and -25.5 ps of hold at FF on placement parasitics (the stage's hold repair stopped again,
RSZ-0064), with the registers' clock arrivals within 57.8 ps at SS and 39.5 ps at FF. Its route stage
(13 threads) wrote its global-route database at 22:45: 312 gcell edges of overflow, setup
-127.3 ps before repair and -63.9 ps after it, hold -37.4 ps on the global-route wires (the
stage repairs no hold); its detailed route was running when this was written and will not end
within this session.

The BIST select's own paths are now timed: the bist mode of each level leaves the select free,
where both modes had held its flop by case analysis, and the project's memory-path check runs in
both modes and reports the select's worst paths (commit 4e976df). Static IR drop is judged with
each data bank at no less than the 3.0 mW that the requirements plan: sign-off adds 3.0 mW to each
bank's Liberty power, and the BIST check raises each bank to 3.0 mW. An unknown-id fill in the
middle of a BIST no longer stops the bench on a slice assertion, and the bist run now ends with
such a fill (commit d1b6780).

The figures below come from the runs named in each row. The slice's figures of this commit come
from the rebuild in `build/` and the runs on it of 2026-12-27 named there; the RTL figures are
from commit 0c7afa2, whose function the later RTL commits keep, apart from the bench and mutant
figures re-measured by CI. The top's layout figures come from the final of 08:15 (commit c634dbb)
and the flat timing of 21:08 on it (commit 851f2ca); `runs/runs.rst` gives the build folders of
earlier runs. `bash .ci/run` passed its 12 steps on a clean clone of commit 046c035 in 24 minutes
with 3 threads (22:15 to 22:39 on 2026-12-27, beside the top's clock tree and route) and on one
of commit 4e976df in 27 minutes (18:07 to 18:34); the later commits change only the README and
run records.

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
| slice timing, extracted | setup and hold met at SS, TT and FF | rebuild's final of 21:00, func, bist (BIST select free) and shift: setup and hold met at every corner, setup +11.4 ps at SS and hold +10.0 ps at FF (+5.7 ps and +6.1 ps in the final stage's own extraction); port skew 41.0 ps, within sign-off's 45.45 ps bound | whole `signoff run` of 21:03 on the rebuild's final (`runs/bist_select_supply.rst`) | met |
| slice routing and GDS | clean detailed route, DRC and LVS | rebuild's final of 21:00 (reroute 16 passes): 103 router markers, in the routing check 82 M4 shorts and 45 shorted nets, 70 of its items inside bank 1 (read data of banks 1 and 3 crossing it on M4), 3 LVS shorts, DRC passes; the same in the final of 19:19; 314 markers and 1 LVS short in the final of 00:54 | whole `signoff run` of 21:03 (`runs/bist_select_supply.rst`, `runs/slice_clocks_banks.rst`) | open |
| top setup at placement | within 5% of 909 ps (-45 ps) | -8.7 ps (TNS -0.08 ns) with ideal clocks and the fill drops, -145.0 ps on the estimate's global-route wires (placement of 02:56, the layout of record's), -126.8 ps with the moved cells spread threefold (placement of 08:12); -33.0 ps and -50.3 ps without the drops (placement of 21:27) | `runs/route_top_6.rst`, `runs/route_top_7.rst` | met at placement, open on global-route wires |
| macro-path margin | 40 ps beyond the common target | slice 99.2 ps in func and 51.8 ps in bist, the BIST select into bank 1's address pins (rebuild's final of 21:00, extracted); 99.2 ps (final of 19:19, func only); top -19.9 ps into slot array 7, seven of eight slot arrays short (final of 08:15, extracted) | `make targets-macro-paths-LEVEL` | slice met, top open |
| port-register clock arrival | within 30 ps of the mean | slice 41.0 ps on the final of 19:19 with extracted SPEF (30.9 ps at its clock stage), within sign-off's 45.45 ps port-skew bound; top 23.8 ps at SS at its clock tree of 03:21, 127.6 ps port skew at sign-off (final of 08:15, `u_l2_port/fl_entry[4]` early) | `make targets-clock-ports-tc_slice`, `runs/slice_clocks_banks.rst`, `runs/route_top_6.rst`, `runs/signoff_top.rst` | open |
| SLVT share | at most 35% per level | slice 0.3% (final of 19:19), top 4.8% (final of 08:15) | `make targets-slvt-LEVEL` | met |
| scan chains | at most 300 flops, inside one level, one clock | slice 28 chains, longest 180 (final of 19:19); top 76 chains, longest 234 (final of 08:15) | `make targets-scan-LEVEL`, scan shift simulation | met |
| channels between slices | plain, at most 12 um | 10 um; 61 logic cells between slices 2 and 3 (final of 08:15), 387 and 42 in the placement of 16:50 | `make targets-channels-tc_top` | open |
| static IR drop | 1.0% slice, 2.0% top, 3% together | each data bank at no less than 3.0 mW (this commit): slice 0.676% with the workload, every bank at its Liberty power plus 3.0 mW (trial on the rebuild's route database, `signoff run --only power,ir`), 0.590% with BIST activity on the placed rebuild; top 2.74% with BIST activity at placement on the grid that ends at M7 (placement of 21:29, slices at their final BIST power; 2.38% on the slice's early views). Before, with the banks at their Liberty power: slice 0.68% (final of 19:19, sign-off run of 20:02), top 3.72% (final of 08:15, worst in the channel between slices 2 and 3; 1.785% in the final of 04:20, before the fill drops), together 4.40%; with BIST activity slice 1.007% (final of 19:19, over its 1.0% share on VSS) and top 5.52% (final of 08:15), 3.63% on that final regridded with the committed M5 and M6 pitches | whole `signoff run` of each level, `make targets-ir-bist-LEVEL`, `runs/route_top_8.rst` | slice met with the workload, open with BIST activity; top open |
| netlist simulations | scan shift, four-state, top BIST | on the rebuilt slice's final of 21:00 the scan shift passes through all 28 chains and its broken-chain case fails, and the four-state run passes and its bad input fails (`make -k scan-shift-slice scan-shift-broken xcheck-slice xcheck-unknown-slice` of 21:34); on the final netlists of 08:15 (top) and 19:19 (slice): the scan shift passes through all 28 slice and 188 top chains (longest 234) and its broken-chain case fails; the four-state runs pass at both levels and their bad inputs fail; the top BIST passes (result 00000000, no unknown control output), each of the three fault runs (bits 8, 17 and 29) shows its bit, and the no-fault run held to a wrong expectation fails as it must; the same on the tops of 04:20 and earlier | `make -k -j3 netlist-sims` of 20:18 (of 08:42 with the slice of 00:54) | met |
| power | reported | slice 35.1 mW with each data bank at its Liberty power plus 3.0 mW (sign-off run of 21:03; 23.11 mW at Liberty power, run of 20:02), top 174.5 mW (sign-off run of 08:20, each slice counted with its own run of then) with the workload | whole `signoff run` of each level | reported |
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

- The top at this commit is not routed yet. Its rebuild on the grid that ends at M7 and on the
  rebuilt slice reached its global-route database (22:45, `build/tc_top/route_global.odb`, from
  which the route stage can restart with `ROUTE_RESTART=1`); until it is routed and signed off,
  the top's layout figures are those of the final of 08:15 (commit c634dbb), whose grid used M8
  and M9, and the top's select paths, its IR on the new grid and the flat timing with the select
  free are not measured.
- The top's route of 06:44 kept 3,347 router markers (3,654 in the sign-off run, 848 shorts,
  187 LVS shorts): about 1,200 in the scoreboard's cells that the placement stage had packed into
  the center region's first 19.6 um, and about 1,900 on the fill drops' M6 rows below 25 um. A
  threefold spread of those cells (`TOP_HOME_SPREAD=3`) eases the density but cost 65 ps on the
  scoreboard's path into the return port at global route. The fill drops' low rows need another
  order or more height.
- Top timing (final of 08:15): setup -172.4 ps at SS on slice 3's return data into the return
  crossbar's front entries and on the fill bus into slice 0, hold -78.6 ps at FF on the
  `l2_fill_data` inputs. The route stage now routes the clock nets alone ahead of the signals
  (`runs/route_top_10.rst`); on a rebuild of the earlier session it read -39.7 ps of setup and
  -41.1 ps of hold after repair on global-route wires, but its detailed route's first passes left
  about twice the markers of the route of 06:44, and it was not finished. The route stage repairs
  no hold, and the clock stage's hold repair stopped at -26.6 ps on the `l2_fill_data` inputs
  (RSZ-0064).
- Top IR drop: 3.72% against 2.0% on the final of 08:15 (channel between slices 2 and 3, one M5
  strap for about 900 repair buffers); the grid now ends at M7, with the M5 and M6 pitches halved
  since that final, and its placement of 21:29 reads 2.74% with BIST activity, worst at the slices' supply pins. Also
  open on that final: port skew 127.6 ps, clock-pin slew 276 ps at TT on the scoreboard's slot
  registers, slew over 0.32 ns on 1,254 pins.
- The route, eco, final and views stages read the SDC before any parasitics, so `at_mean_arrival`
  picks its reference register for the port budgets on clock arrivals without wires (the clock
  stage reads it again after its estimate). On the slice's final of 19:19, read with its SPEF
  loaded ahead of the SDC, hold reads +10.0 ps against +6.1 ps and setup +5.7 ps either way; in
  the top's route stage the input budgets counted from a register whose clock came about 60 ps
  before the port registers' mean. Sign-off picks its reference on its own extraction.
- The slice keeps 103 router markers, 3 LVS shorts and 3 pins up to 0.3247 ns against the 0.32 ns
  slew limit (final of 19:19; the rebuild's final of 21:00 again has 103 markers). 70 of the
  routing check's items lie inside bank 1: read data of banks 1 and 3 crosses the bank on M4 to
  lane-multiplexer gates that placement put at the read band's west end. Its static drop with
  BIST activity was 1.007% against its 1.0% share on the final of 19:19 (own check, idle banks at
  leakage); on this commit the check raises every bank to 3.0 mW and reads 0.590% on the placed
  rebuild, and the final has not been read yet.
- The top's levels check passes only on a signed-off slice.
- Flat timing (`make targets-flat` of 21:08, slice of 19:19, top of 08:15, both modes with the
  BIST select held) shows, besides the top's own misses (setup -184.9 ps at SS, hold -86.3 ps at
  FF), crossing hold misses of up to -25.8 ps at FF against a top that was repaired on an older
  slice's views. It has not been run with the select free.
- The top's own logic is 35% over what the size check allows.
- Two mutants survive in the slice's BIST (top 14 and 98, `runs/verification.rst`): 14 leaves
  a slice's `ctl_bist_done` high through a core reset, which changes no port of the top, and 98
  is seen at no port. A monitor of the slice's control ports caught 14, but the bench may not
  reach inside the design, so the top's bench sees the slice links only through the top's ports.
- The bench's `bist_cycles` (10,281) counts from the core cycle in which the start write completes
  to the first STATUS read that shows BIST done, while the specification defines the figure
  between the synchronized request and the rise of `bist_done` (10,260 on an idle block by the
  RTL's count); both are far inside the 20,000 limit, but the two definitions differ.
- The sign-off deck ran on 39 of the slice die's 192 windows and 212 of the top's 1,056.
