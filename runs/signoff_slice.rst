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
