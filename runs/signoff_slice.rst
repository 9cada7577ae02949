Slice sign-off run
==================

The slice was not routed in this session (Slice clock tree and routing), so the sign-off command
ran on the clock-tree database, ``build/tc_slice/cts.odb``, with no GDS. It ran whole, every check
in every mode, with 6 jobs::

  signoff run -j 6 signoff/tc_slice.toml -D odb=build/tc_slice/cts.odb --out build/checks/full-tc_slice

Its verdict was ``SIGNOFF FAIL`` after 6 minutes. The checks that judge the layout or its
parasitics could not run, because nothing was routed. The early run on the same database
(``signoff run --early``) passed all five of its checks.

=========== ======= ===================================================================
check       result  cause
=========== ======= ===================================================================
lock        pass
design      pass
bench       pass    888 quads per kilocycle, hit latency 13 cycles, BIST 10,278 cycles
coverage    fail    lines and branches at 100%, so the pending row must go
mutants     error   the workload fails on the RTL as Yosys reads it (lane 1 data 0)
gatesim     fail    bist_fault and reset_sweep fail on both netlists (u_slice0.u_bank1)
size        pass    38,926 synthesized cells
equiv       pass
rtl         pass    compared with scan_en and test_mode low
structure   fail    constant outputs ms_entry[3], ms_entry[4], ms_entry[5]
crossings   pass
placement   pass
macros      pass
grid        pass
routing     fail    no routed net
antenna     n/a     the kit has no antenna rules
power, ir   error   extraction found no routed net
drc, lvs    error   no GDS
timing      error   corners, parasitics, slack, clocks, electrical, sdc, constrained and
                    exceptions all stopped at the extraction
record      error   runs/signoff.csv has no row for tc_slice
=========== ======= ===================================================================

The early run judged the constraints of all three modes on this database::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          29 of 29 items passed
  figures: timed_endpoints=33656 exceptions=8 excepted_endpoints=0

Not judged in this run: slack, clock skew at the port registers, electrical limits, power, IR
drop, DRC and LVS. The port-register spread (30.9 ps at the slow corner, 27.7 ps at the fast one
on placement parasitics) is the clock-tree stage's own figure, not sign-off's.

Whole run on the routed slice
-----------------------------

The whole run was repeated at 06:26 with ``--record`` on the final database of 06:22 (routed
with 6,607 markers left, filled, GDS merged), in ``build/checks/final-tc_slice`` with 8 threads::

   SIGNOFF FAIL tc_slice (not signed off): 14 passed; failed: power, ir, corners, parasitics,
   clocks, sdc, constrained, exceptions, record; open: routing, drc, lvs, slack, electrical

The nine failed checks passed on their items and failed only because their pending rows had
nothing left under them, so those rows were removed. gatesim (24 of 24) and mutants passed with
the fault-package and lane-field fixes.

============================ ==================================================================
check                        result
============================ ==================================================================
slack                        setup -90.2 ps at SS in func and bist (53 endpoints, -1.58 ns),
                             +86.4 ps at TT, +152.4 ps at FF; hold -5.7 ps at FF on one scan
                             path; shift met (+5.83 ns)
clocks                       pass; clock skew 64 ps, port skew 34 ps
ir                           pass; 0.40% (2.8 mV) with the workload
power                        pass; 23.1 mW with the workload, 0.80 mW leakage
electrical                   slew over 0.32 ns on 86 pins at SS; scan_in[0] and scan_in[2]
                             unbuffered
routing                      2,046 shorts and the router's markers by rule
drc                          353 markers beyond a stock block, at the bank pin edges
lvs                          141 shorts (traced from the cells' pins; ASAP7 has no LVS deck)
============================ ==================================================================

The worst setup path runs from ``u_lookup_queue/port_valid`` to the line counters'
``compare_counts``, a north-strip path that the detours around the congested column tops
lengthen. None of these figures is clean sign-off, because the route itself is not.

Whole run on the slice routed at 16:25
--------------------------------------

The slice was routed again at 16:25 (Slice clock tree and routing, Column buffers and the route
after repair) with 875 router markers left after 15 passes. Its eco stage did not finish, so the
final stage filled and extracted the route stage's database and merged its GDS at 18:55, and the
three timing views followed. The whole run, every check in every mode, started at 18:58 with 6
jobs and took 19 minutes::

   signoff run -j 6 signoff/tc_slice.toml --out build/checks/signoff-slice

   SIGNOFF FAIL tc_slice (not signed off): 21 passed; failed: drc, clocks, record; open: routing,
   lvs, slack, electrical

drc fails only because its pending row has nothing left under it. The deck ran its 258 rules on
39 of the 192 windows and found no marker beyond the 11 classes that stock blocks break too
(11,880 markers, not judged). record fails because ``runs/signoff.csv`` still holds the figures
of 06:26.

=========== ======= ========================================================================
check       result  figures
=========== ======= ========================================================================
bench       pass    888 quads per kilocycle, hit latency 15 cycles, BIST 10,281 cycles
gatesim     pass    24 of 24
mutants     pass
equiv, rtl  pass    compared with scan_en and test_mode low
power       pass    23.4 mW with the workload, 0.81 mW leakage
ir          pass    0.42% (2.96 mV)
routing     open    338 shorted nets; 973 markers by rule, 830 of them M4 shorts
drc         fail    no marker beyond a stock block's classes; the pending row must go
lvs         open    12 shorts (traced from the cells' pins; ASAP7 has no LVS deck), 0 opens
slack       open    see below
clocks      fail    port skew 101 ps at SS, 94 ps at TT, 89 ps at FF (limit 45.45 ps) in func
                    and bist; clock slew and tree pass
electrical  open    slew over 0.32 ns on 158 pins at SS, 126 at TT, 123 at FF, in every mode
record      fail    hit latency, cell area, setup slack and wire length differ from the
                    recorded run
=========== ======= ========================================================================

lock, design, coverage, size, structure, crossings, placement, macros, grid, corners,
parasitics, sdc, constrained and exceptions pass. antenna, frozen, rebuilt, levels, goals and
faults have nothing to judge.

==================== ========================== ========================== =====================
slack (ps)           func                       bist                       shift
==================== ========================== ========================== =====================
setup, SS            -169.6 (294 endpoints)     -169.6 (323 endpoints)     met
setup, TT            -83.0 (256 endpoints)      -83.0 (256 endpoints)      met
setup, FF            -42.7 (141 endpoints)      -42.7 (141 endpoints)      met
hold, FF             -6.9 (2 endpoints)         -6.9 (2 endpoints)         -6.9 (2 endpoints)
==================== ========================== ========================== =====================

The worst setup path at SS runs from ``u_line_counters/counts[776]`` to
``u_line_counters/compare_counts[11]``. Its launch clock arrives 104 ps after the capture clock,
and one AO22x1 takes 398 ps behind a 0.89 ns input slew, the worst slew of the slice. At TT and FF the worst
paths run from ``fl_valid`` to the east column's fill registers (-164.7 ps at SS), through the
column buffer's 194 ps wire down the east column. The hold misses are ``scan_in[3]`` to
``u_fill_arbiter/u_read_queue/entries[3][17]`` and one path inside the miss table. The port
registers of the read queue (``u_fill_arbiter/u_read_queue/entries``) are clocked 101 ps after
the mean at SS, which breaks the port skew bound and the hold of the scan path alike.

This database keeps fewer shorts than that of 06:22 (12 against 141 in the
traced GDS, 338 against 2,046 shorted nets), but setup is 79 ps worse at SS. The eco stage's
repair on the extracted wires (-149.4 ps, hold +10.0 ps) did not reach this database.

The project's own checks of the slice ran afterwards on the same databases,
``make targets-tc_slice TARGET_STAGE=final`` and the slice's netlist simulations (build/targets and
build/sim). The top's parts of ``make targets`` and of the netlist simulations need the top's final
netlist and parasitics, which do not exist yet, so they were not run.

====================================== ======= ===================================================
check                                  result  figure
====================================== ======= ===================================================
starting and placed utilization        pass    53.7% and 52.4% of the free area (target 54%)
SLVT share                             pass    0.5% (limit 35%)
memory paths, func, SS                 pass    91.7 ps against the 40 ps margin
scan chains                            pass    28 chains, 5,034 flops, longest 180 (limit 300)
channels                               pass    widest plain channel 2.16 um (limit 12 um)
static drop with BIST activity         pass    0.856% against the level's 1.0% share
port registers, clock-tree database    fail    35.5 ps from the mean (bound 30 ps): rt_* 35.5,
                                               fl_* 32.4, ms_* 31.4
scan shift through every chain         pass    SCAN PASS on the final netlist
scan shift with chain 5 cut            pass    failed as it must (SCAN FAIL chain 5)
four-state run after reset             pass    XCHECK PASS
four-state run with a forced unknown   pass    failed as it must
====================================== ======= ===================================================

Run on the reroute stage's final of 08:57
-----------------------------------------

The whole run of 09:10 (4 jobs, ``--record``, in ``build/checks/signoff-slice``) took the final
database written from the reroute stage (8 router passes on the eco database of 02:16) and wrote
the slice's rows of ``runs/signoff.csv``::

   SIGNOFF FAIL tc_slice (not signed off): 21 passed; failed: drc; open: routing, lvs, slack,
   clocks, electrical

DRC failed only because its pending row had nothing left to cover: the two M4.S.2 markers of
the eco database are gone, and the row was removed. Against the eco database's run:

======================================== ========================= =========================
figure (sign-off, func)                  eco of 02:16              reroute, final of 08:57
======================================== ========================= =========================
setup SS                                 -75.9 ps, 10 endpoints    -75.0 ps, 10 endpoints
hold FF                                  met                       met (+9.1 ps flow)
port-register skew SS (limit 45.45 ps)   46.7 ps, 6 registers      46.7 ps, 6 registers
slew over 0.32 ns, SS                    84 pins                   84 pins
router markers                           3,585                     1,232
shorted nets (routing check)             346                       329
LVS shorts (traced)                      18                        12
DRC beyond a stock block's classes       2 (M4.S.2)                none
======================================== ========================= =========================

The LVS shorts still join VDD and VSS through bank read data at the banks' M4 pins.

Run on the slice with the wider east column
-------------------------------------------

The whole run of 18:41 (8 jobs, ``--record``, in ``build/checks/signoff-slice``; the run of 09:10
is kept in ``signoff-slice_0910``) took the slice rebuilt with the east column 3.24 um wider
(``runs/eco_slice.rst``, final of 18:29) and rewrote the slice's rows of ``runs/signoff.csv``::

   SIGNOFF OPEN tc_slice (not signed off): 22 passed; open: routing, lvs, slack, clocks,
   electrical

Every failing item stands under its pending row, so the verdict is OPEN rather than FAIL.

======================================== ========================= =========================
figure (sign-off)                        final of 08:57            final of 18:29
======================================== ========================= =========================
setup SS, func and bist                  -75.0 ps, 10 endpoints    -114.8 ps, 9 endpoints
hold FF                                  met                       met (+9.3 ps flow)
port-register skew SS (limit 45.45 ps)   46.7 ps, 6 registers      74.5 ps, 145 registers
slew over 0.32 ns, SS                    84 pins                   72 pins
capacitance over the limit               1 pin                     1 pin
M4 shorts (routing check)                1,081                     313
shorted nets (routing check)             329                       130
LVS shorts (traced)                      12                        1
power with the workload                  23.3 mW                   23.2 mW
======================================== ========================= =========================

The worst setup path runs from ``rst_n`` through an HB4xp67 hold buffer of 256 ps on the reset
input to the bank BIST engine's fail and state registers. The port skew grew with the clock
tree's spread, from 61 to 88 ps at the clock tree stage; the latest port register is
``u_line_counters/counts[791]`` at 331 ps against the mean of 256 ps. The one LVS short joins
VDD and VSS through ``bank_enable[1]`` and ``bank_read_data[160]`` at bank 1.

The run of 20:16 (10 jobs, ``--record``; the run of 18:41 is kept in ``signoff-slice_1841``) took
the final of 19:37, whose eco stage kept the HB cells for hold repair only, and rewrote the
slice's rows of ``runs/signoff.csv``: SIGNOFF OPEN again with 22 checks passed. Setup at SS is
-101.4 ps on 7 endpoints (the same reset input path through an HB4xp67 hold buffer), slew is over
0.32 ns on 67 pins and the capacitance miss is gone. Routing (311 M4 shorts, 129 shorted nets),
LVS (1 short) and port skew (74.3 ps) stand as in the run of 18:41.

The run of 01:18 (8 jobs, ``--record``; the runs of 20:16 and 01:04 are kept in
``signoff-slice_2016`` and ``signoff-slice_0104``) took the final of 00:54, whose eco stage puts
repeaters on slow routed wires and downsizes delay cells on near-critical paths
(``runs/eco_slice.rst``). The slack check passes at every corner and in every mode, so its
pending row was removed (the run of 01:04 had failed only on that row being left in place):
SIGNOFF OPEN with 23 checks passed.

======================================== ========================= =========================
item                                     final of 19:37            final of 00:54
======================================== ========================= =========================
setup SS, func and bist                  -101.4 ps, 7 endpoints    met
hold SS and FF                           met                       met
port-register skew SS (limit 45.45 ps)   74.3 ps, 145 registers    73.6 ps, 145 registers
slew over 0.32 ns, SS                    67 pins                   2 pins (0.335 ns worst)
M4 shorts (routing check)                311                       317
shorted nets (routing check)             129                       139
LVS shorts (traced)                      1                         1
======================================== ========================= =========================

The two slew pins left are ``u_line_counters/u_load_decoder/place3644/A`` and a miss table
register's scan input. The LVS short is the one at bank 1 of the run of 20:16.

.. image:: img/tc_slice_final.png

The slice's final of 00:54 (generated by the final stage's ``save_image``, scaled to 700 pixels
and 64 colors): banks 0, 2, 1 and 3 from west to east along the south edge, the tag arrays in
the west of the north strip, M5 (pink) running north over the banks' columns, the east column
wider than the west one.
