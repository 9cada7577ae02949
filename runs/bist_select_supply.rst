BIST select paths, the top's supply layers and the planned bank power
=====================================================================

The build machine was replaced before these runs, so the slice was built again from committed
files in ``build/`` (``make THREADS=8 views-slice`` from 15:49 on 2026-12-27, commit d1b6780 for
the RTL and the stages). The same commit carries the changes below, which touch no stage of the
slice; the top's grid change touches the top's floorplan stage only.

Slice rebuild
-------------

The rebuild repeated the slice of record of 19:19 stage for stage:

=============================== =========================== ===========================
figure (SS unless named)        final of 19:19 (slice9)     rebuild (``build/``)
=============================== =========================== ===========================
clock tree, setup / hold         +17.3 ps                    +17.3 ps / +15.7 ps
global route overflow            1,757 gcell edges           1,757 gcell edges
setup on global-route wires      -175.2 ps after repair      -175.2 ps after repair
eco stage, own extraction        +6.6 ps, 2,810 markers      +6.6 ps, 2,810 markers
reroute, after pass 8            176 markers                 205 markers
reroute, after pass 16           103 markers                 103 markers
final stage, setup SS / hold FF  +5.6 ps / +6.1 ps           +5.7 ps / +6.1 ps
=============================== =========================== ===========================

(stage reports in ``build/tc_slice/reports``.) The detailed router's passes differ from the
earlier run from the reroute on, at the same thread count.

BIST select paths
-----------------

The func and bist modes held the BIST select flop of each level by case analysis on its QN pin,
which removed every path that the flop launches. The flow's SDC leaves the select free, and the
rebuild's global route shows that those are real one-cycle paths: its worst setup path after
repair is the select into bank 1's address pins through the memory multiplexer
(``route_setup_global_route.rpt``)::

   Startpoint: u_bist/active$_SDFFE_PN0P_
   Endpoint: u_bank1/u_macro (rising edge-triggered flip-flop clocked by clk)
     96.2   96.2 ^ u_bist/active$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
    215.1  699.4 v column_east_10_buffer/Y (BUFx12f_ASAP7_75t_R)
    148.0  847.4 v u_bank1/_458_/Y (AND2x2_ASAP7_75t_SL)
     52.0  899.4 v u_bank1/_459_/Y (AO21x1_ASAP7_75t_L)
      2.4  901.8 v u_bank1/u_macro/addr_in[3] (fakeram_256x128)
    842.0  842.0   max_delay
   -109.8   slack (VIOLATED)

The eco stage repairs it with the rest (+6.6 ps on its own extraction). The bist mode of each
level now leaves the select free; the func mode keeps it low. On the rebuild's final of 21:00
with its slow extraction, the memory-path check (``make targets-macro-paths-tc_slice``, both
modes) reads::

   func: BIST select: no timed path into a memory in this mode
   func: PASS: worst memory path slack 99.2 ps against the 40 ps margin, 0 sides short
   bist: BIST select: worst path into a memory 51.8 ps
   bist: BIST select: worst path to any endpoint 51.8 ps, at u_bank1/u_macro/addr_in[3]
   bist: PASS: worst memory path slack 51.8 ps against the 40 ps margin, 0 sides short

The select reaches bank 1's address pins through eight buffers (1,042.3 ps arrival against
1,094.1 ps required, ``macro_paths_bist_select.rpt``); the next endpoints are the other address
pins of bank 1 (55.3 and 55.5 ps) and the clock-gate enables of banks 0 and 3 (84.6 and 87.1 ps).
The top's select paths have not been timed yet, since the top at this commit has no layout.

Top supply within M7
--------------------

The top's grid drew M8 and M9 straps over the whole block and put its supply pins on M9. It now
ends at M7, where its pins are. A placement of the top at this commit on the slice's early views
(``make abstract-slice``, then ``make BUILD=/var/cache/jadeite-tc/top_early THREADS=5
SLICE_VIEWS=... place-top``, 16:13 to 16:50) passes the floorplan check's supply and routing
layer rule::

   PASS routing_layers: top routing layer M7 (limit M7), 0 shapes above it

Its static drop with BIST activity at placement (own check, slices at the placed slice's BIST
power of 58.8 mW, banks at no less than 3.0 mW) is 2.38% on VSS and 2.31% on VDD against the top's
2.0% share. The worst nodes are the four slices' supply pins (16.6 mV at slice 0), which the top
feeds from its M7 straps through the narrow M6 straps over the slices; the top's own cells stay
below 8.9 mV. The placement figures rest on early views.

The top at this commit was then placed in ``build/`` against the rebuilt slice's final views
(``make THREADS=7 cts-top``, placement of 21:29): -7.3 ps of setup at SS, -72.5 ps on the
estimate's global-route wires, 11,464 gcell edges of overflow in that estimate, the floorplan
check's layer, utilization and center-region rules passed (center region 54.7% against 65%), and
2.74% of static drop with BIST activity (VSS 19.17 mV, VDD 18.63 mV), the slices taken at their
final BIST power of 67.8 mW. Its clock tree of 22:08 reads, on placement parasitics::

   slow: worst setup slack (ps) -99.4, worst hold slack (ps) 16.4
   slow: all registers 17524, clock arrival mean 659.2 ps, min 635.2, max 693.0, spread 57.8
   fast: worst setup slack (ps) 52.0, worst hold slack (ps) -25.5
   fast: all registers 17524, clock arrival mean 421.5 ps, min 403.2, max 442.8, spread 39.5

and its route stage (13 threads) wrote its global-route database at 22:45::

   hooks: setup before repair, worst -127.3 ps, total -10.2 ns
   hooks: after repair, setup -63.9 ps, hold -37.4 ps
   hooks: 4137 clock nets back on their own routes, 0 with moved pins keep the new one

with 312 gcell edges of overflow (108 on the rebuild of the session before, against the slice of
19:19 and the grid with M8 and M9). Its detailed route started at 22:50 and was not finished in
this session.

IR at the planned bank power
----------------------------

The requirements plan 3.0 mW for each 256x128 macro. The sign-off command adds
``power.macro_mw`` to a macro's Liberty power: a trial on the rebuild's route database
(``signoff run --only power,ir`` with ``macro_mw.fakeram_256x128 = 3.0``) gave each bank 0.68 to
0.73 mW of Liberty power in ``power/instances.tsv`` and 18.54 mW of macro power in all, 12.0 mW
above the six memories' Liberty sum, so every bank stood at 3.7 mW. The slice's workload power
was 35.1 mW and its drop 0.676% (4.73 mV) against the 1.0% share. The slice's configuration
now carries that setting, and the top takes each slice at the power of the slice's own run.

The project's BIST check raises each bank to at least 3.0 mW, the idle pair included. On the
placed slice it reads 0.590% (18.4 mW of memories, 58.8 mW in all, 0.1 transitions a cycle on
every input), against 0.59% before on an older placement with the idle banks at their leakage.

Sign-off on the rebuilt slice
-----------------------------

The slice's whole sign-off run on the rebuild's final (``signoff run -j 6 signoff/tc_slice.toml
--record``, 21:03 to 21:32) ends SIGNOFF OPEN with 24 checks passed::

   PASS  slack        54 of 54 items passed
   OPEN  routing      4 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   16 of 19 items passed
   PASS  mutants      4 of 4 items passed
   SIGNOFF OPEN tc_slice (not signed off): 24 passed; open: routing, lvs, electrical

Setup is +11.4 ps at SS and hold +10.0 ps at FF in func and in bist, now with the select free,
so the select's paths are not the worst; the static drop is 0.676% (4.73 mV) with 18.54 mW of
macros and 35.1 mW in all; routing (103 items, 82 M4 shorts, 45 shorted nets), LVS (3 shorts) and
electrical (3 pins up to 0.3247 ns) read as on the final of 19:19. The own checks
(``make targets-tc_slice``): memory paths 99.2 ps (func) and 51.8 ps (bist), 28 chains of at
most 180 flops, SLVT 0.3%, port registers 30.9 ps off the mean at the clock stage (30 ps bound),
and 1.007% of static drop with BIST activity, every bank at no less than 3.0 mW, against the 1.0%
share, worst in the first logic row above banks 0 and 2 (x 33 um, y 85.6 um).

The mutant check kept three survivors, 15 and 108 as before and 19, which inverts the top bit of
line 73's read counter (set 18, way 1), so that the line reads busy when it is idle. It survives
the testbench of commit c5103ad as well (``--only mutants`` on a clone, 21:33), so it is not due
to the bist run's new ending; the earlier 29 of 30 was drawn on the RTL of commit 1481e77.

The slice's netlist simulations on the rebuild's final (``make -k scan-shift-slice
scan-shift-broken xcheck-slice xcheck-unknown-slice``, 21:34) pass: the scan shift through all 28
chains (``SCAN PASS``), with the broken chain failing as it must (chain 5, 90 of 180 flops seen),
and the four-state run (``XCHECK PASS``), with its forced unknown failing as it must.

Top at this commit
------------------

The route stage's detailed route of 22:50 ended with the session before it. It was started again
at 00:07 on 2026-12-28 from the stage's global-route database (``ROUTE_RESTART=1``, 14 threads,
``TOP_ROUTE_PASSES=4`` and ``TOP_DETAIL_ANTENNA_ROUNDS=0``, so passes 0 to 4 and no antenna
round after them). The database keeps the guides of the stage's last global route, with the
clock nets on their own routes, so the restart went straight to the detailed route. A first
restart at 23:25 with the stage's ten passes was stopped after its first pass (158,602 markers
in 36 minutes), since ten passes would not have ended within the session. The passes of the
bounded restart (``route_restart.log``):

=========== ============ =========
pass        markers      minutes
=========== ============ =========
0           158,602      35
1           76,959       41
2           71,877       31
3           46,925       48
4           41,095       42
=========== ============ =========

No antenna violation was left (``check_antennas``). The stage's summary counts 31,694 markers,
because the router writes at most 10,000 of one type into its report (Short and
Lef58EolKeepOut both stand at 10,000). The final stage (03:31, ``make THREADS=14 views-top``)
reads on its own extraction::

   slow: worst setup slack (ps) -171.4, worst hold slack (ps) -49.8
   fast: worst setup slack (ps) 43.1, worst hold slack (ps) -61.7
   standard cells 85628, area (um2) 14578, utilization of the free area 54.8%
   SLVT 4.5%, LVT 51.6%, RVT 43.8%

The worst setup path is the fill bus from ``u_l2_port/fl_data[452]`` into slice 0, then the return
crossbar's ``pending`` and ``last_slice`` flags into slice 3's entry clock gates (-133.9 ps);
hold misses lie on the ``l2_fill_data`` inputs into the fill entries, which the route stage does
not repair. The top's views stage stopped at first on a make recipe that gave the top no slice
views; the recipe now passes them, and the views were written at 04:01.

The project's own checks on this final (``make -k THREADS=2 targets-tc_top``, 03:37):

=============================== ===================================================================
check                           result
=============================== ===================================================================
utilization (placement)         PASS: 45.5% at the start, 49.3% placed, center region 54.7%
SLVT share                      PASS: 4.5%
memory paths, func              FAIL: -39.0 ps into slot array 4, seven of eight slot arrays short
                                of the 40 ps margin (slot array 0 +30.7 ps)
memory paths, bist              FAIL: the same, and the BIST select's worst path into a memory
                                +28.9 ps (slot array 5), short of the margin; to any endpoint
                                -99.4 ps at ``u_scoreboard/g_queue[12].entry[1]``
scan chains                     PASS: 76 chains, 17,609 flops, longest 234
channels                        FAIL: 59 logic cells between slices 2 and 3, width 10.03 um
static drop with BIST activity  FAIL: 2.740% on VSS, 2.663% on VDD against the 2.0% share,
                                slices at their final BIST power of 67.8 mW
port registers (clock stage)    FAIL: 49.0 ps off the mean (``rst_*``; ``l2_*`` 44.7 ps)
=============================== ===================================================================

The select's worst memory path runs from ``u_bist_ctrl/bist_active`` into slot array 5
(``macro_paths_bist_select.rpt``); its worst path of all enters the scoreboard's queue entries.

Flat timing (``make targets-flat``, slow and fast, 2 threads, 03:37 to 04:08) on the final
netlists of the top (03:31) and the slice (21:00) with extracted SPEF, the BIST select free in
bist:

=============== =================================== =================================
mode, corner    setup / hold (ps)                   across slice edges setup / hold
=============== =================================== =================================
func, slow      -207.2 / -59.2                      -207.2 / +10.0
bist, slow      -207.2 / -59.2                      -207.2 / +10.0
shift, slow     +500.4 / -59.2                      +3,816.4 / +10.0
func, fast      +44.0 / -63.3                       +144.5 / +2.2
bist, fast      +44.0 / -63.3                       +144.5 / +2.2
shift, fast     +701.1 / -63.3                      +4,629.9 / +2.2
=============== =================================== =================================

The worst crossing is the fill bus from ``u_l2_port/fl_data[452]`` into slice 0's fill arbiter
(-207.2 ps), then into slice 1's (-165.7 ps) and the distributor's launch entries into the
slices' lookup queues (-150.4 ps). No endpoint is unconstrained in any mode.

Sign-off of the top at this commit
----------------------------------

The top's whole sign-off run on the final of 03:31 (``signoff run -j 8 signoff/tc_top.toml
--record``, 03:37 to 05:08) ends::

   SIGNOFF FAIL tc_top (not signed off): 20 passed; failed: ir, clocks; open: size, routing, drc,
   lvs, slack, electrical, levels

IR drop (1.417% on VSS, 9.92 mV, against 2.0%, fed over the 61 supply pin shapes of each rail on
M7) and clocks (port skew 34.0 ps, clock skew 64.4 ps, clock slew 58.3 ps) fail only on their
pending rows, which had no miss left under them and are removed. Power is 223.7 mW, each slice
counted at its own 35.11 mW. Slack: setup -171.4 ps at SS on ``u_l2_port/fl_data[452]`` into
slice 0 (1,566 endpoints in func), 3 outputs up to 51.3 ps short, hold -43.3 ps at SS and
-55.6 ps at FF on the ``l2_fill_data`` inputs, -0.7 ps of setup at TT. Routing: 41,256 router
markers, no open net of 87,187. DRC: 3,635 judged markers in 212 of 1,056 windows. LVS: 465
shorts. Electrical: 749 pins over the slew limit at SS, 9 over their capacitance limit. Mutants
96.7% (control 95.0%), survivors 14 and 98 as before. With the slice's run of 21:03,
``make targets-ir-shares`` reads 2.093% on the workload (met) and 3.747% with BIST activity.

``make -k -j3 netlist-sims`` (03:37 to 05:08) on the final netlists of 03:31 and 21:00: the scan
shift passes through all 28 chains of the slice and all 188 of the top (longest 234), and the
broken chain fails as it must; the four-state runs pass at both levels and their forced unknowns
fail as they must; the top BIST from the AHB port passes (result 00000000, no unknown control
output); the fault runs of bits 8, 17 and 29 each show their bit; the no-fault run held to a
wrong expectation (00000100) fails as it must. The scan map document was written again from
these netlists.

.. image:: img/tc_top_final_0336.png

The top's final of 03:31 (the final stage's ``save_image``, scaled to 700 pixels and 64 colors).

.. image:: img/tc_slice_final_2100.png

The rebuild's final of 21:00 (the final stage's ``save_image``, scaled to 700 pixels and 64
colors).
