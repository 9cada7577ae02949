Top placement: buffer trees after global placement
==================================================

On the old netlist the placement scripts of commit 44ad667 reach -577.6 ps, where the run of
00:21 reached -310.1 ps (see Top placement after the scoreboard refill change). The loss comes
from global placement, not from a corner, a derate, the fanout split or the constraints. At
00:21 the placer's divergence check reverted its last timing-driven pass and stopped there, so the
buffer trees of that pass fitted the final cell positions. Today the placer goes on spreading
after the pass, and the post-placement ``repair_design`` only patches the trees that no longer fit.
Rebuilding every buffer tree on the final placement, before repair, halves the total negative
slack before setup repair on the current netlist.

Comparison of the two databases
-------------------------------

The database of 00:21 (``build/tc_top/place.odb`` of 01:30, the same file as
``build/tc_top/analysis/place1.odb``) and ``build/tc_top_rtl/baseline/place.odb`` were read in one
OpenROAD session each, with the slow and fast libraries, the flow constraints and the slice view
of 23:52 (``build/tc_top_views``) that both runs had used, and timed on placement parasitics.
Both sessions give the recorded figures again.

Both runs started from the same floorplan database (the two files are identical) and read both
corners. Their logs agree line for line up to the first routability pass of global placement,
including the first timing-driven pass at iteration 247 (7,012 buffers on 2,007 nets), so the
netlist, libraries and constraints were the same as far as the placer saw them. The first
difference is the congestion estimate of that routability pass (6,392 against 6,147 overflow).
It follows from the layer adjustments, which were 0.25 on M2 to M7 at 00:21 and are 0.15 on M4 to
M7 today. The 00:21 run already used the displacement limit of 100 by 20 um. No net had more than
1,000 loads after global placement in either run, so ``fanout_split.tcl`` inserted nothing.

.. list-table::
   :header-rows: 1

   * - figure (old netlist, slow corner, placement parasitics)
     - 00:21
     - baseline
   * - global placement ends at iteration
     - 1,684 (revert)
     - 2,019
   * - overflow at the end of global placement
     - 0.193
     - 0.099
   * - slew violations found by the ``repair_design`` after it
     - 75
     - 1,745
   * - buffers inserted by that ``repair_design``
     - 352 on 74 nets
     - 4,141 on 1,650 nets
   * - WNS / TNS before setup repair (ps / ns)
     - -591.6 / -297.8
     - -1,057.8 / -594.7
   * - WNS / TNS after legal placement (ps / ns)
     - -310.1 / -287.8
     - -577.6 / -575.2
   * - half-perimeter wire length of signal nets (um)
     - 1,199,198
     - 1,525,593
   * - buffers
     - 15,327
     - 18,934
   * - standard-cell area (um2)
     - 11,951
     - 13,046

The path to ``u_scoreboard/queue_count[2]`` shows where the time goes. Split by kind, the cells
of the synthesized netlist take about the same time in both databases, while the buffers and
wires take 302 ps more in the baseline:

=================================== ========= =========
``queue_count[2]`` path (ps)        00:21     baseline
=================================== ========= =========
netlist cells                       596.3     567.0
buffers added by placement          355.0     529.8
wires (pin to pin)                  209.5     337.1
arrival                             1,160.7   1,433.6
=================================== ========= =========

The baseline's path starts on a long wire that ``repair_design`` cut with two ``wire`` buffers
(fanout, capacitance in fF, slew, delay and time in ps)::

     2   23.8   53.1   58.3   58.3 v u_scoreboard/source_wave[3][0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
               135.4   40.9   99.1 v u_scoreboard/wire40928/A (BUFx16f_ASAP7_75t_SL)
               110.1   36.1  201.3 v u_scoreboard/place36398/A (BUFx12f_ASAP7_75t_SL)

From ``_17814_`` to ``_26950_`` (a detour through ``_26905_`` in the west end, present in both
placements) the 00:21 path takes 361.7 ps with six buffers, the baseline 431.1 ps with eleven,
five of them ``wire`` buffers. The scoreboard's cells lie on average 74.7 um from their centre in
the baseline against 65.3 um at 00:21, and the return port's 74.6 against 50.0 um.

Cause
-----

The placer's second timing-driven pass, near 19% overflow, removes and rebuilds the buffer trees
(15,643 buffers removed and 13,122 inserted at 00:21). The wire length then jumps by about a
quarter. At 00:21 the divergence check caught the jump and reverted to iteration 1,684, the state
right after the pass::

   [INFO GPL-0101]    Iter: 1684, overflow: 0.193, keep resizer changes at: 1, HPWL: 1247846211
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0500244, HPWL increase: 27.4427%.
   [WARNING GPL-0999] Revert to iter: 1684 overflow: 0.193 HPWL: 1103167806

With today's layer adjustments the pass came at iteration 1,957, the jump did not trip the check,
and the placer spread the cells for another 62 iterations::

   [INFO GPL-0101]    Iter: 1957, overflow: 0.194, keep resizer changes at: 1, HPWL: 1240016343
         1960 |   0.2581 |  1.591496e+06 |  +28.29% |  3.88e-06 |
   [INFO GPL-1001] Global placement finished at iteration 2019

The trees of the pass no longer fitted the cells, and ``repair_design`` repairs only slew,
capacitance and length, so it added 4,141 buffers where 352 had been enough. The result of 00:21
came from a revert that happened to fire, and no setting that the scripts lost would bring it
back.

Runs on the current netlist
---------------------------

The cause was checked with placements of ``build/tc_top_rtl/floorplan.odb`` (the netlist after the
scoreboard refill change) against the routed slice's views of 06:22
(``build/slice_views_0622``), each in its own folder under ``build/tc_top_study`` with a copy of
the stage scripts that differs from commit 44ad667 in one place. They ran with 1 or 2 threads,
were started by hand with the Makefile's environment, and were stopped once they had given their
figures. The control run uses the scripts unchanged, because the slice views differ from those of
the earlier runs. WNS is in ps and TNS in ns, at the slow corner on placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slew violations after global placement
     - WNS / TNS before repair
     - WNS after repair
     - WNS / TNS after legal placement
   * - control
     - none
     - 1,495
     - -750.7 / -500.3
     - -402.0
     - -418.4 / -516.2
   * - single_pass
     - one timing-driven pass, at 64% overflow
     - 1,604
     - -869.2 / -498.4
     - -438.8
     - -506.4 / -547.4
   * - flat_layers
     - layer adjustment 0.25 on M2 to M7
     - 1,529
     - -719.4 / -481.7
     - stopped
     - stopped
   * - overflow_20
     - global placement stops at 20% overflow
     - 1,554
     - -885.3 / -481.9
     - stopped
     - stopped
   * - overflow_15
     - global placement stops at 15% overflow
     - 1,298
     - -1,061.3 / -624.7
     - stopped
     - stopped
   * - fix
     - buffer trees rebuilt before repair
     - 147
     - -680.4 / -257.0
     - -380.2
     - -402.9 / -333.4

Dropping the second pass removes the jump (1,257,337 um at the end of global placement against
1,395,453) but leaves the trees of the first pass, built at 63% overflow, and is no better. The old
layer adjustments did not trigger the revert on this netlist. Stopping early without the second
pass is no better either, and stopping at 15% overflow ends in the middle of the jump. Only the
rebuilt trees give the signature of 00:21 (147 slew violations, 355 buffers on 78 nets) and half
the total negative slack.

The fix run and a run with the command written straight into ``place.tcl`` (``rebuffer``) gave the
same figures. Global placement of the fix run is identical to the control's, so the two differ by
the rebuild alone:

=========================================== ========== ==========
figure (current netlist)                    control    fix
=========================================== ========== ==========
endpoints below the 60 ps margin            3,834      2,549
worst path into the slot arrays (ps)        -384.4     -342.3
worst path out of the slot arrays (ps)      -233.1     -127.3
``queue_count[2]`` path (ps)                -387.7     -370.0
half-perimeter wire length (um)             1,456,596  1,384,031
standard-cell area (um2)                    13,032     12,498
global route overflow (gcell edges)         40,877     34,754
congested gcell edges                       10,039     10,031
global route wire length (um)               2,096,041  2,017,912
WNS on global-route wires (ps)              -2,286.4   -1,542.6
=========================================== ========== ==========

The worst path in both is ``ret_ready`` through ``port_free`` into the return queue count, which
starts 364 ps into the cycle and which no buffering closes (see Top placement after the
scoreboard refill change). That is why the worst slack gains only 15 ps while the total gains
183 ns. The global-route figures come from the stage's own global route in the fix run and from
the same commands in a separate session on the control's database (``control_grt``), with 30
congestion iterations each. Both routes leave about 10,000 congested edges over the slices, and the
slack on their wires is far below the placement estimate in both.

Fix
---

``flow/pnr/tc_top_hooks.tcl`` gets a ``tc_top_pre_repair`` procedure that calls
``rsz::fully_rebuffer NULL`` in the placement stage, after scan stitching and the fanout split and
before ``repair_design``. The command prints the same table as the rebuild in the placer's
timing-driven pass. Without a pin it rebuilds the trees of every driver for slack (14,442 buffers
removed and 17,002 inserted, a few minutes at 2 threads). The route and ECO stages also call
``hook pre_repair``, so the procedure returns unless the stage writes ``place.odb``. The slice's
placement is not changed. The command is not listed by OpenROAD's ``help``, so it must be checked
again after a tool update.

What was not checked
--------------------

The fix was not run on the old netlist, so the 268 ps of the baseline itself was not measured
again. The slice was not placed with the rebuild. No clock tree, hold or sign-off timing exists for
the fix run, and the total negative slack on global-route wires was read for the control only
(-913.6 ns).

Runs on the final RTL
---------------------

Two more placements were made of the netlist of the top's timing changes (see Top RTL changes from
the placement reports), with 3 threads, from its floorplan in ``build/h_rtl/tc_top`` and the slice
views of 06:22. Each used a copy of the stage scripts with one addition, and was stopped in the
stage's closing global route once the database and reports were written.

The first (``build/p2``) rebuilt the buffer trees as above and also moved the 512 flops of the
shared fill register, after global placement, to a strip 16 um wide halfway between the pins of
slices 0 and 3. A placement region for them had first made the global placer diverge
(``GPL-0305``), as a fence of the center region had before. The move made the fill paths worse,
because the buffer chains of the placer's timing-driven passes stayed where they were, by the
register's old place at the east end, and the moved register's paths ran there and back::

   Startpoint: u_l2_port/fl_data[1]$_DFF_P_
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
      825.5   data arrival time (twelve BUFx12f in a row)
     -166.2   slack (VIOLATED)

The second (``build/p3``) rebuilt the buffer trees and changed nothing else, so it differs from
run 3 of that record by the rebuild alone.

============================================ ========= ========= =========
figure (slow corner, placement parasitics)   run 3     ``p2``    ``p3``
============================================ ========= ========= =========
worst setup slack (ps)                       -79.0     -166.2    -55.1
total negative slack (ns)                    -0.10     -22.97    -0.06
violating endpoints, clk group               2         474       2
worst endpoint                               slice 0   slice 0   slice 0
                                             fill data fill data fill data
============================================ ========= ========= =========

In ``p3`` the worst path leaves an SDFHx1 flop of the fill register with a 300 ps slew into 23.4 fF,
which setup repair did not size up before legalization moved its buffers. The target of -45 ps is
missed by 10 ps on that one bus. The fill register's placement and size are the next step at the
top. The rebuild is not yet in the committed placement stage (it ran from a copy of the scripts).
