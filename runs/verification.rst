Mutants, coverage and gate-level simulation
===========================================

Mutants on the RTL as Yosys reads it
------------------------------------

The mutant check runs the bench on the RTL after Yosys has read it and written it back. With no
mutant on, the workload run failed at both levels in the first wave::

   BENCH FAIL at 246.794 ns (cycle 272): wave 0 quad 0 lane 1 (line a780ea4602 word 0):
   data 00000000000000000000000000000000, expected 5fc9a5f5a397b4954e7dc92fd069266a

Waves of the RTL run and of the Yosys-read design first differ at 55,904 ps in
``u_lookup_queue.u_lookup_beat_split.first_beat`` (0x0c9 against 0x001) with equal inputs.
``tc_beat_split`` and ``tc_miss_table`` write two-bit lane fields at a computed position, which
Yosys writes as a part-select whose start can be negative (``_450_[$signed(_009_) +: 20]`` with a
start of -2 or -4). Verilator 5.046 reads such a select as starting at bit 0. Over all 4,096
inputs of ``tc_beat_split`` the Yosys-written Verilog mismatches the RTL in 3,584 cases under
Verilator and in none under Icarus, and the synthesized gates match in both, so the layouts are
not affected.

The fields are now written at constant indices, selected by the position. Yosys's miter and SAT
prove ``tc_beat_split`` equal to its old form, and 1,874 of 1,874 equivalence points of
``tc_miss_table`` are proven. The clock gates, first suspected, play no part.

================================ ============================ ==============================
figure                           before (commit 196bef9)       after (CI on a clean clone of
                                                               commit 188ecd0)
================================ ============================ ==============================
tc_slice mutants, all            not run (workload fails)      29 of 30, 96.7%
tc_slice mutants, control        not run                       19 of 20, 95%
tc_top mutants, all              not run (workload fails)      28 of 30, 93.3%, 2 equivalent
tc_top mutants, control          not run                       18 of 20, 90%, 1 equivalent
================================ ============================ ==============================

The bench runs that killed the last survivors are the invalidate with misses held in L2, the
replacement walk in fills, the 17-cycle miss check in latency, and the loaded victim in races.
The survivors left are slice 15 (it needs more than 16 reads outstanding when a fill tests the
counter) and slice 108 (a replay entry never outlasts the top's four quiet cycles), and top 14,
25, 99 and 110. Top 25 inverts a bit of ``ret_info``'s reset value, which the interface leaves
undefined while ``ret_valid`` is low. Top 14, 99 and 110 were traced to states that no input
reaches.

A read counter's top bit
------------------------

The slice's whole sign-off run of 21:03 on 2026-12-27 kept mutant 19 beside 15 and 108. It
inverts the top bit of line 73's read counter (set 18, way 1) at the flop's output, which the
counter's own next state also reads, so an idle line's count reads 0 and 8 in turn and the low
three bits stay right. It matters only while eight or more reads wait on the line and a fill
waits for that line to drain. It survived the testbench before and after the bist run's new
ending (``--only mutants`` on a clone of commit c5103ad, and on the working tree after the
replacement pass was added to ``bist_fill``).

Return back-pressure cannot hold the slice's reads, since the return crossbar frees a return
credit as it writes the slot array, and hits alone stop at four to six outstanding reads (the
read queue holds four). Only lookups that join a miss reach eight or more, and those are loaded
with the fill and then drain at up to one a cycle. The races run now ends with a case that
resets the core so the set's round-robin pointer is known, walks it to way 1, and fills way 1
with fourteen waiters interleaved with a neighbour line's waiters under two-beat hits, just
ahead of a fill that evicts it; the line then drains at one read in five or six cycles while
that fill waits. An RTL copy with the bit inverted fails the races run with seeds 1 to 11 (at
cycle 10,270 with seed 1, the new case's data check on slice 0, set 18), and the real RTL passes
them. The mutant check on the working tree then read::

   19,all,caught,test=races,"rtl/tc_line_counters.sv:95: u_line_counters.counts[295] inverted ..."
   mutants_percent 96.7, control_mutants_percent 95.0

(``signoff run --only mutants``, 22:07). The case depends on the fill waiting at a count of 10,
two steps above 8; a change to the fill sequence or to the read arbitration can shrink that
margin without failing the run.

Survivors in the slice's BIST
-----------------------------

The top's run of 04:21 (final of 04:20) left 14 and 98, both in the slice's BIST. Top 14 removes
the reset of slice 3's ``ctl_bist_done`` in ``tc_slice_bist``. After a core reset that follows a
finished BIST, the slice keeps done high until the next ``ctl_bist_start``, against the interface
specification (section Slice links), where done and the fail bits hold until the next start or
reset. No port of ``tc_top`` changes: ``tc_bist_ctrl`` waits in BIST_RESTART until every
engine's done has fallen, which the next start brings about in any case, so that state lasts
about three cycles longer and the BIST ends in the same cycle. Copies of the RTL with the
mutation, run through resets, bist, bist_fault, backpressure and reset_sweep from an all-ones and
a random start, passed with every ``tc_top`` port trace equal to the unmutated design's, although
the mutated state was reached (done held through 248 reset cycles). A monitor of the slice
control ports at each slice instance caught the fault in reset_sweep::

   BENCH FAIL at 28144.458 ns (cycle 30962): slice 0: ctl_bist_done high in the cycle after its rst_n was low

It is not part of the bench, because the bench may not reach inside the design::

   fail bench/inside: 28 places where the bench reaches inside the design: tb/tc_tb.sv:228 dut.u_slice3, ...

and the flattened gate-level netlists name the slices ``u_u_slice0`` to ``u_u_slice3``, so the
references do not elaborate there. Top 14 stays a survivor, within the bar. It is a weakness of
the top's bench, which sees the slice's control links only through their effect on the top's
ports.

Top 98 holds ``final_pipe`` of slice 0's bank engine in ``tc_bist_engine`` out of its clear on
reset and start. It is seen at no port, the slice's own included. A final operation issued just
before a slice reset enters the two-stage pipe at the reset's first edge and has left it by the
third, while the reset holds done low, and the shortest core reset is 16 cycles (specification,
section Minimum reset lengths). A start reaches the engine only from ``ctl_bist_start``, which
the top sends to an idle slice whose last BIST has ended, or as the start of the second pass, one
cycle after done and so after the final operation has left the pipe. The pipe is then empty, and
the clear changes nothing. The mutant check's proof from a start of zeros did not finish within
its time, so it counts 98 as a survivor. Both bars are met with them (29 of 30 and 19 of 20).

Coverage
--------

Coverage reads 100% of lines and branches at both levels (1,425 lines and 457 branches at the
top, 664 and 260 in the slice). Three pieces of code that no input reaches are excluded in the
top's configuration, each with its reason. It joined CI with this landing.

Gate-level simulation of the slice
----------------------------------

The whole sign-off run on the slice's clock-tree database failed ``gatesim`` in bist_fault and
reset_sweep on both netlists::

   BENCH FAIL at 9737.556 ns (cycle 10712): BIST with u_slice0.u_bank1 failing:
   read of 00c gave 00000000, expected 00000002 (mask ffffffff)

The fault was never injected. The gate-level check writes the flattened macro instance as one
escaped name with ``u_`` in front (``u_slice0.\u_u_bank1.u_macro``), which the fault package's
path match, comparing letters and digits only, did not find. Every compare of bank 1's lane
matched the RTL run in value and time, so read data timing played no part. The package now
matches whole instance names, with the escaped form and slash separators. The check then passed
24 of 24 items (``signoff run --only gatesim`` on the clock-tree database).

Not run
-------

Mutants and coverage ran on the RTL only. The gate-level check has not run on a routed netlist.
