Top RTL changes from the placement reports
==========================================

The placement of the scoreboard refill change (see Top placement after the scoreboard refill
change) ended at -433.0 ps of setup slack against the target of -45 ps. Its database
(``build/tc_top_rtl/place.odb``) was read again with the slice views of 06:22
(``build/slice_views_0622``), at the slow corner on placement parasitics, to take the worst path
into each group of endpoints. The slice's new Liberty asks 372 ps of setup on ``fl_valid``, so the
fill valid path reads -512.0 ps there, against -399.0 ps in that record. The sections below take
these groups in turn.

===================================================== ========== ==========================
endpoint group, worst path                            slack (ps) cause
===================================================== ========== ==========================
``u_slice0/fl_valid``                                 -512.0     fill dispatch, then 700 ps
                                                                 of wire from the east end
``u_scoreboard/queue_count``, from ``ret_ready``      -433.0     ``port_free`` unregistered
``u_slice0/fl_data``                                  -429.2     fill register to slice 0
``u_scoreboard/staged_slot``, from ``queue_head``     -362.4     two wave-table lookups
``u_scoreboard`` queue, from ``staged_slot``          -364.5     128-way decode of
                                                                 ``last_of``
``u_distributor`` launch entries                      -357.0     cycle 1 (compares, steering,
                                                                 FIFO write, wire)
``u_scoreboard/source_valid``                         -351.6     completion chain
``u_scoreboard/open``                                 -350.7     completion chain
``u_scoreboard/done``                                 -339.0     completion chain
``u_l2_port/fl_data``                                 -333.7     fill dispatch to the center
``u_scoreboard/slot_free``, from ``bist_active``      -284.6     acceptance through the
                                                                 distributor
===================================================== ========== ==========================

Return port
-----------

``tc_ret_port`` computed ``port_free = !ret_valid | ret_ready``. ``ret_ready`` arrives 364 ps
into the cycle by its port budget, and ``port_free`` decided in the same cycle whether the read
data was dropped, which fed ``consumed``, ``push`` and the queue count::

   456.3 v u_ret_port/_0608_/Y (OR2x6_ASAP7_75t_SL)          port_free
  1296.9 v u_scoreboard/queue_count[5]$_SDFF_PN0_/D
         -433.0 slack (VIOLATED)

The port now has its register and one skid entry. ``port_free`` is the inverted valid bit of the
skid entry, a flop: a quad whose data arrives while the skid entry is empty always has a place,
whatever ``ret_ready`` does in that cycle. ``ret_ready`` reaches only the port's own valid bits and
the register's clock gate. The skid entry loads every quad that arrives behind a full register,
so its clock gate does not see ``ret_ready`` either.

A dropped read was re-staged in the old scoreboard, and the read issued in the cycle of the drop
was thrown away. With a registered ``port_free`` that costs a cycle when ``ret_ready`` rises, after
the skid entry's quad has left, so a wave could show a gap with ``ret_ready`` high from its first
quad. The scoreboard now reads a dropped quad's slot again in the same cycle, ahead of the staged
quad, and leaves the staging register as it was. The ``after`` register and the stale read flag
are gone. The port register and the skid entry leave in two consecutive cycles when ``ret_ready``
rises, and the re-read quad follows in the next.

Last bit of the staged quad
---------------------------

The queue took its refill decision from ``last_of`` at ``staged_slot``, a 128-way decode and
multiplexer (-364.5 ps). The last bit now travels with the slot number: each slot's link to the
next quad keeps that quad's last bit, each wave entry keeps whether its first quad is its last,
and ``staged_last`` is loaded with ``staged_slot`` from the same multiplexers. ``last_of`` is no
longer needed and went away, so the slot table has the same 128 last bits, written with the link
instead of the slot. ``refill``, ``consumed`` and ``push`` now start from flops.

Queue head
----------

Staging from the return queue looked up the head's wave in the queue and then the wave's first
slot in the wave table (-362.4 ps into ``staged_slot``). A queue entry now holds the wave's first
slot and its last bit beside the wave. In the first placement both were looked up from the
registered source wave, and the pick of a source then led through that lookup, the slot decode
and the 128-way link multiplexer into ``staged_slot`` (-482.6 ps, from ``wave_first``). They are
now looked up from the registered wave of the lane write and registered with the completion
source, so neither the pick nor the queue head needs a wave-table lookup, and the slot arrays'
read address loses one as well.

Completion chain
----------------

The lane counts (``open``), the completion sources and ``done`` all started with the 128-way
lookup of the written slot's wave, followed by the wave decode, the lane count of each wave, the
compare with ``open`` and the completion source::

    127.0 v u_return_xbar/_28051_/Y (INVx3_ASAP7_75t_R)      event_slot[10]
    589.0 v u_scoreboard/place27993/Y (BUFx6f_ASAP7_75t_L)
   1202.6 ^ u_scoreboard/open[1][47]$_SDFF_PN0_/D
          -350.7 slack (VIOLATED)

The wave of each written lane is now looked up and registered in the cycle after the slot write
(cycle 9 of the hit pipeline), and the counts and completion follow in cycle 10. This costs one
cycle of hit latency and one of miss latency.

Distributor
-----------

The distributor did the six line compares, the merge, the steering, the room check, the issue
FIFO write and the launch in cycle 1, and the launch registers of the far slices add up to 300 ps
of wire::

    321.1 ^ u_req_port/_2021_/Y (AO32x1_ASAP7_75t_L)        quad_line[78]
    596.7 v u_distributor/_05958_/Y (AND2x2_ASAP7_75t_L)      line compare
    919.6 v u_distributor/_06995_/Y (OA21x2_ASAP7_75t_R)
   1216.3 v u_distributor/g_slice[0].launch_entry[43]$_DFF_P_/D
          -357.0 slack (VIOLATED)

The merge and steering results now go into a merge register (cycle 0), and the issue stage
(cycle 1) starts from flops: room, acceptance, slot and wave allocation, the FIFO write and the
launch. The request port dequeues into the merge register whenever it is empty or its quad is
taken. An invalidate holds the merge register's quad, as the request port holds its own, and
``lookups_empty`` counts that quad except during an invalidate, so a BIST still waits for it. The
acceptance no longer passes the compares, which also shortens the path from ``bist_active``
through the acceptance into ``slot_free``. This costs one cycle of hit latency.

Fill dispatch
-------------

The fill buffer at the east end chose the fill to send and drove ``fl_valid`` and the center
register stage of ``fl_data`` in the same cycle. The ``fl_valid`` flop sat at the east end, and
the slice wants ``fl_valid`` 372 ps before its own clock::

     75.3 ^ u_l2_port/fl_valid[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    835.3 v u_slice0/fl_valid (tc_slice)
          -512.0 slack (VIOLATED)

The fill to send is now chosen a cycle ahead, from the buffer and the slice credits as they will
stand after the current send, and held one-hot in ``send_fill``. The fill bus multiplexer and
``fl_valid`` start from that register, so the path into each ``fl_valid`` flop is one gate and a
wire, and the flop can stand near its slice. A fill arriving in the current cycle is not yet a
candidate, which costs every fill one cycle.

The first placement of these changes showed the limit of that. With nothing deep ahead of them,
the shared ``fl_entry`` and ``fl_data`` registers went to the east end, next to their drivers,
500 um from slice 0, and the slice asks 228 ps of setup on ``fl_entry``::

     43.3 ^ u_l2_port/fl_entry[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    413.9 v u_l2_port/_06864_/Y (INVx5_ASAP7_75t_SL)
   1180.8 v u_slice1/fl_entry[0] (tc_slice)
          -712.9 slack (VIOLATED)

Each slice now has its own copy of the entry number, loaded only by that slice's fills, so each
copy can stand by its slice as ``fl_valid`` can. The 512-bit ``fl_data`` register stays shared, so
the register stage needs a placement region in the center region (see What was not checked).

Return port multiplexer
-----------------------

In the first placement the skid entry's valid bit selected all 512 data multiplexers ahead of
the port register, through 600 ps of wire (-418.8 ps into ``ret_data[64]``). Each lane now has its
own select flop, set with the skid entry only for a lane that the quad uses. A lane that the
quad does not use may take the slot arrays' data, because the interface leaves its data
unspecified, and that keeps the four flops apart in synthesis.

Latency
-------

The hit pipeline now numbers the acceptance as cycle -1, so that the slice's cycles (tag read in
3, compare in 4) keep the numbers that the miss handling and the model checking use.

============================================== ========== =========
figure                                         before     after
============================================== ========== =========
hit latency, lines of one or two lanes         12         14
hit latency, a line of three or four lanes     13         15
``l2_fill_valid`` to F                         3          4
``l2_fill_valid`` to ``ret_valid``, one miss   17         19
one-quad miss wave, acceptance to return       145        148
============================================== ========== =========

The limit is 16 cycles. No register can be added on the slice crossings any more.

Bench
-----

The bench held the old hit pipeline (12 and 13 cycles) and the old fill path (17 cycles from
``l2_fill_valid`` to ``ret_valid``), so its latency run stopped at its first case::

   BENCH FAIL at 306.333 ns (cycle 337): hit latency of one line, one lane: 14 cycles, expected 12

Its expected values are now 14, 15 and 19. Its gap check, which reported a missing ``ret_valid``
inside a wave only when ``ret_ready`` had been high since the wave's first quad, now fails on any
cycle without ``ret_valid`` after a transfer inside a wave, which the interface now requires. The
reference model's self-test expects 14, 15 and 148 cycles, and passes (19 of 19). Its stated
workload gives 914 quads per kcycle (917 before).

``signoff run -j 3 signoff/tc_top.toml --only lock,design,bench --out build/checks/bench-top-s3``
passed all 12 runs::

   PASS  bench        16 of 16 items passed, 68 s
   figures: bench_quads_per_kcycle=888 ... bench_quads_per_kcycle_four_lines=705
            bench_hit_latency_cycles=15 bench_bist_cycles=10281

With ``ret_ready`` held low the block keeps 134 quads (128 slots, the port register and the skid
entry, three quads in the request port and one in the merge register), the top of the bench's
range of 130 to 134.

The new last-bit path has no Yosys proof. The bit moved from the slot entry to the link and wave
entries, so the two designs hold different state, and their equivalence rests on the slot
table's invariants (a staged slot is never written again while it is staged), which an
induction over matched signals does not find. The bench checks the bit instead: every returned
quad's ``ret_last`` and ``ret_quad`` are compared with the bench's own wave, and every quad read
from the staging register carries ``staged_last`` to ``ret_last``. A copy of the project with the
bench's three expected values changed was run on two deliberately wrong versions of the RTL of
the first placement, and both failed as they should.

============================================== ============ ==========================================
wrong version                                  runs failed  first failure
============================================== ============ ==========================================
``staged_last`` loaded with 0 from the link    12 of 12     ``wave 0 quad 7: ret_last 0`` (workload)
``port_free`` tied high (no skid room check)   6 of 12      ``wave 0 quad 2: ret_lane_valid 0101,
                                                            expected 1111`` (backpressure)
============================================== ============ ==========================================

Synthesis
---------

``make BUILD=build/h_rtl synth-top THREADS=3`` gave 64,868 cells and 17,615 flops for the final
RTL, against 62,799 and 16,470 for the netlist of the refill change. The first netlist of these
changes, before the fill entry copies, the per-lane selects, the registered first slots and the
``fills_empty`` change, had 64,540 cells and 17,561 flops, and the second, without the
``fills_empty`` change, 64,819.

============================ ========== ========== ==========
unit                         refill     first      final
============================ ========== ========== ==========
``u_ret_port``               1,157      2,942      2,965
``u_scoreboard``             18,457     18,574     19,100
``u_distributor``            6,785      6,853      6,974
``u_l2_port``                6,921      6,969      7,061
``u_return_xbar``            23,377     23,098     22,660
top level                    62,799     64,540     64,868
============================ ========== ========== ==========

The skid entry is most of the growth (552 flops and their multiplexers). The return crossbar,
whose RTL did not change, moved by 717 cells between the runs. The top was already over the
size check's ceiling of 48,000 cells (1.5 times the planned 32,000), and these changes add 3.3%.

Placement
---------

The netlist was placed with the Makefile's environment and 3 threads (``make BUILD=build/h_rtl
place-top THREADS=3`` with the views in ``build/slice_views_0622``), three times: the first netlist
of these changes (``build/h_rtl/run1``), the second without the ``fills_empty`` change
(``build/h_rtl/run2``) and the final one (``build/h_rtl/run3``). Each stage was stopped in the
global route after the database and the timing reports were written. The figures come from the
databases at the slow corner on placement parasitics, read with the same views as the column of
the refill change, whose database was timed again with them.

============================================ ========= ========= ========= =========
figure                                       refill    run 1     run 2     run 3
============================================ ========= ========= ========= =========
worst setup slack, clk (ps)                  -512.0    -712.9    -116.0    -79.0
total negative slack (ns)                    -497.5    -487.9    -0.47     -0.10
violating endpoints, clk group               2,990     3,515     14        2
die width (um)                               645.8     651.5     652.3     652.3
``u_slice0/fl_valid``                        -512.0    -407.3    met       met
``u_scoreboard/queue_count``                 -433.0    -29.8     met       met
``u_slice0/fl_entry``                        -330.6    -661.8    met       met
``u_slice0/fl_data``                         -429.2    -493.7    -116.0    -79.0
``u_scoreboard/staged_slot``                 -362.4    -482.6    met       met
``u_distributor`` launch entries             -357.0    -339.6    met       met
``u_scoreboard/source_valid``                -351.6    -116.5    met       met
``u_scoreboard/open``                        -350.7    -179.0    met       met
``u_scoreboard/done``                        -339.0    -192.6    met       met
``u_l2_port/fl_data``                        -333.7    -305.2    met       met
``u_l2_port/fills_empty``                    -137.5    -340.4    -83.6     met
``u_scoreboard/slot_free``                   -284.6    -373.6    met       met
``ret_data`` outputs                         -359.4    -407.4    met       met
============================================ ========= ========= ========= =========

The 14 endpoints still failing in run 2::

   u_slice0/fl_data[]           -116.0   4   from u_l2_port/fl_data[423]
   u_l2_port/fills_empty         -83.6   1   from l2_fill_valid
   u_slice1/fl_data[]            -61.6   2   from u_l2_port/fl_data[423]
   u_l2_port/fill_older[][]      -24.6   6   from l2_fill_valid
   u_l2_port/fill_valid[]        -12.1   1   from l2_fill_valid

``fills_empty`` took ``l2_fill_valid`` (500 ps into the cycle) through the arrival decode. It now
sees an arrival a cycle later, which the drain allows, because the slice that a fill belongs to
holds its miss entry and is not idle until the fill is installed. The shared ``fl_data`` register
is placed by its drivers, and the slice 0 pins are the farthest.

Run 1 and run 2 differ by far more than their RTL does. Units whose RTL did not change moved by
several hundred picoseconds between them (the return crossbar's credit counts -407.6 ps in run 1
and met in run 2, the core reset into ``u_req_port`` -350.6 ps and met), so only the direction of
each figure is a result of the change, and run 2 is one placement, not a bound.

Run 3 placed the final netlist and ended with two failing endpoints, both on the shared fill
register, whose bit 436 stands 79.0 ps too far from slice 0 and 19.6 ps from slice 1. The target
of -45 ps is therefore missed only by the placement of the ``fl_data`` register stage.

What was not checked
--------------------

No clock tree, global route, overflow figure or hold check exists for these netlists. Coverage
and mutants were run on the final RTL with the changed bench (``signoff run -j 2
signoff/tc_top.toml --only coverage,mutants --out build/checks/covmut-top-s3``): 100% of lines and
branches with the three exclusions, which still each leave out their points, and 29 of 30
mutants caught (96.7%), 19 of 20 in control logic (95%). The lines named above as possibly
unreached (the merge register held by an invalidate, the skid entry's selects for unused lanes)
are therefore reached by the bench. The gate-level simulation and the other sign-off checks were
not run on these netlists.

The hit latency of 15 leaves one cycle to the limit. The ``fl_data`` register stage is not yet
held in the center region by the floorplan or placement scripts.
The BIST compare of the slot arrays reads the port register, which the output pins pull to the
south edge (-417.3 ps into ``u_slot_bist/fail`` in run 1, met in runs 2 and 3).
