Top placement on the cut netlist
================================

The top was placed on the netlist that followed the area cut and the raise to 76 top chains
(60,645 cells, 16,470 flops in the synthesized netlist), against views of the placed slice: the
slice's placement database of 23:52, with the trial clock tree that ``flow/pnr/abstract.tcl``
builds, written at the slow corner alone. The slice was not routed, so every figure below is an
estimate on an unrouted slice. The stages were started by hand with the Makefile's own
environment (``LEVEL``, ``IN``, ``OUT``, ``SDC``, ``SLICE_LEF``, ``SLICE_LIB``) and 5 threads,
because the flow constraints are among the synthesis inputs and ``make place-top`` would have
synthesized the top again.

Constraints
-----------

The run of 22:44 had three faults in the flow constraints. The slot-array bound of 842 ps asked
for 67 ps of margin, because a maximum delay keeps the 27 ps of setup uncertainty. It is now
869 ps, and the report shows the required time as the specification's 40 ps beyond the common
target::

   869.00  869.00   max_delay
   -27.00  842.00   clock uncertainty
   -50.00  792.00   library setup time

The 909 ps bound on ``rst_n`` also covered the test-mode bypass in ``tc_reset_sync``, which
reaches every flop's synchronous reset. The bound now ends at the synchronizers' clear pins, and
the bypass paths get 7.0 ns, the shift period less the 3.0 ns port budget. The 300 ps output
budget on ``scan_out`` could not be met from chains that end at the far slices. The test ports
now carry the shift mode's 3.0 ns, and their paths get the shift period as 11 core cycles. The
functional and BIST constraints take the same test-port budget.

Floorplan
---------

The region widths now come from the cell area of each region's units on the scan netlist,
instead of the flop share. The fill register stage (``fl_data``, ``fl_entry``) is counted in the
center region, where it is placed. Soft blockages keep the global placer out of the two channels.

================================= ============= ===============
figure                            22:44 run     this floorplan
================================= ============= ===============
die (um)                          683.9 x 150.7 643.2 x 150.7
center region (um)                157.7         141.3
east end (um)                     26.4          16.3
center cells (um2)                n/a           9,156
utilization of the free area      44.4%         41.7%
================================= ============= ===============

Runs
----

Three placements were run on the same outline. The top was synthesized once more at 00:29 by
another make run, with the same counts, and the second and third placements used that netlist.
The first used the generic placement alone and reached legal placement in 24 minutes. The flow's report section then stopped on a
syntax error in the generic ``place.tcl`` of that moment (``Error: place.tcl, 123 missing
close-bracket``), after the database was written, so its figures come from a separate OpenROAD
session on the same database with the same constraints.

The second fenced the center units into the center region (an inclusive region) at the center's
own density of 0.60. The placer's congestion estimate then read 50,172 overflow on 44% of its
tiles, inflated the cells to a target density of 0.92 and diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The third left out the fence and kept the center's density of 0.59, with a second repair pass
that started with threshold swaps. Its timing-driven passes inserted 3,087 buffers on 1,297 nets
(352 on 74 in the first run), the first repair ended at -392.6 ps on ``u_slice3/fl_data[502]``,
and the second pass made no progress in 7 minutes. It was stopped, and both changes were taken
out again. The first run's database is the one carried to the clock tree.

Timing of the first run
-----------------------

With ideal clocks the slice view counts its arcs from its registers, so the slice pins are timed
as if the top's tree met the view's insertion delay (264 to 298 ps).

================================= ============= ==================
figure                            22:44 run     first run, 00:21
================================= ============= ==================
worst setup slack, any path (ps)  -740          -310.1
total negative slack (ns)         -4,432        -287.8
worst on the reset bounds (ps)    -532          +876.7
worst on ``scan_out`` (ps)        -740          met
into the slot arrays (ps)         -325          -33.1
out of the slot arrays (ps)       +262          +563.9
into the slice pins (ps)          -502          -34.1
on global-route wires (ps)        n/a           -333.7
global route overflow             n/a           22,817
SLVT share of the cells           n/a           1.8%
================================= ============= ==================

Slot-array slack is counted under the 869 ps bound, so it already holds the 40 ps margin. The
worst paths are logic inside the scoreboard and the distributor, not wires between regions::

   Endpoint                                      Required Actual Slack
   u_scoreboard/g_queue[13].u_gate/u_icg/ENA        828.9 1139.0 -310.1 (VIOLATED)
   u_scoreboard/queue_count[2]$_SDFF_PN0_/D         856.5 1160.7 -304.1 (VIOLATED)
   u_distributor/lookups_empty$_SDFF_PP0_/D         850.4 1075.0 -224.6 (VIOLATED)

================= ======== =============== ================ =================
unit              worst    endpoints < 0   endpoints < -45  endpoints < -200
================= ======== =============== ================ =================
u_scoreboard      -310.1   650             648              571
u_distributor     -224.6   854             851              21
u_req_port        -208.7   5               5                1
u_l2_port         -159.4   5               3                0
u_return_xbar     -9.1     3               0                0
slices and slots  -34.1    27              0                0
================= ======== =============== ================ =================

The scoreboard path runs from ``source_valid`` through the pick of a completion source, the
32-way lookup of the wave's first slot, the 128-way decode of the current slot and its last-quad
bit, then ``refill``, ``consumed`` and ``push`` into the queue's write position and clock gate
enables. It has about 30 cells, most of them SLVT, and two wires of 84 and 140 ps. The distributor paths
are the cycle-1 work (line compares, steering and the issue FIFO write) in one cycle. Placement
alone cannot close either.

Congestion
----------

Global routing of the first run's database (10 congestion iterations, layer adjustment 0.25)
left 22,817 overflow, 22,313 of it horizontal, nearly all over the slices: 5,981 over slice 0, 8,486
over slice 1, 5,527 over slice 2, 2,287 over slice 3, 316 in the channel between slices 2 and 3
and 218 in the center region. Over a slice only M6 runs east and west, and the congestion report
gives a capacity of 3 on most of the overflowing gcell edges there. The nets whose pins span the middle of each slice were counted
on the placed database.

================= ========= ========= ========= =========
x (um)            80        200       450       570
================= ========= ========= ========= =========
crossing nets     1,141     1,290     1,077     648
================= ========= ========= ========= =========

The fill bus alone is 521 of them over every slice. The specification's remedy, the fill in two
256-bit beats, is an RTL change.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` passed all eight of its checks on the first run's database::

   PASS placed_utilization: 47.4% of the free area after placement
   PASS center_region: 51.9% of the center region's free area after placement (limit 65%)
   PASS scan_chains: 76 chains, 16464 flops, longest 219 (limit 300)

``signoff run -j 5 signoff/tc_top.toml --early build/tc_top/place.odb --out
build/checks/early-tc_top-placed`` ended with SIGNOFF PARTIAL, with lock, placement, exceptions,
sdc and constrained passing. It notes that the slice had no Liberty at the path in the
configuration, so paths into and out of the slices were not judged there, and that the
multicycle paths on the test ports rest on the project's own argument.

What was not checked
--------------------

No run reached -45 ps. Hold was not timed before the clock tree. The scan map
``scan_chains.tsv`` of the first run was overwritten by the third run's and is not in the build
folder, so the chains were traced from the database instead.

The picture shows the first run's floorplan: the slices, the plain channels with their
blockages, the slot arrays and the pin rows. The offscreen viewer drew no standard cells.

.. image:: img/tc_top_place_2.png
