Top placement after the scoreboard refill change
================================================

The worst path of the placement of 00:21 (see Top placement on the cut netlist) ran through the
scoreboard's read engine. It started at a completion source, looked up the wave's first slot,
decoded that slot 128 ways to read its last-quad bit, and only then formed ``refill``,
``consumed`` and ``push``, which feed the return queue's write positions, its count and the clock
gate of every queue entry::

     41.7 v u_scoreboard/source_valid[2]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
    625.7 v u_scoreboard/_17791_/Y (AND5x2_ASAP7_75t_SL)
   1139.0 v u_scoreboard/g_queue[13].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   -310.1   slack (VIOLATED)

Reported with its nets, the path from a wave's first slot passes the slot-array read address
(``slot_read_address``, the current slot) at 368 ps and the same last-bit gate ``_17791_`` at 580
ps on its way to the gate enables.

Changes
-------

``tc_scoreboard`` now computes ``refill`` as ``!staged | (issue & staged_last)``, where
``staged_last`` is the last-quad bit of ``staged_slot``. The old form took the bit of the current
slot, which is the staged slot whenever ``staged`` is high, so the function is the same, but the
pick and the first-slot lookup no longer reach the queue. The return queue entries now load
through an enable on the flop's D input instead of one clock gate per 5-bit entry, which removes
32 of the 399 clock gates. After the clock tree such a gate's enable had to settle ahead of a
branch clocked 200 to 440 ps early (see Top clock tree and global route).

Proofs and bench
----------------

Equivalence was proven with Yosys between the module as committed and the changed one. Each proof
was also run on a deliberately wrong version, which failed as it should. The sequential proof
models the clock gate cell as a latch and an AND gate, turns every clock into data with
``clk2fflogic`` and runs ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2`` and ``equiv_status -assert``.

.. list-table::
   :header-rows: 1

   * - proof
     - method
     - result
   * - committed module against the refill change alone
     - ``equiv_make``, ``equiv_struct``, ``equiv_simple``, ``equiv_induct``, with the clock gate
       cell as a black box
     - 7,470 of 7,470 cells proven
   * - committed module against both changes
     - sequential, as above, ``test_mode`` low
     - 8,014 of 8,014 cells proven
   * - refill as ``!staged | issue``
     - as the first
     - fails on ``refill``
   * - queue entry loaded every cycle
     - as the second
     - 160 cells unproven

The sequential proof holds with ``test_mode`` low. With ``test_mode`` high the old entries were
clocked every cycle and the new ones hold unless loaded, so only capture cycles under test
differ. Scan shift goes through the scan flop's own multiplexer and is the same for both.

``signoff run -j 2 signoff/tc_top.toml --only lock,design,bench --out build/checks/bench-top-rtl``
passed all 12 runs, with the figures unchanged: 888 quads per kcycle, hit latency 13 cycles,
BIST 10,278 cycles.

Synthesis
---------

``make synth-top THREADS=5`` gave 62,799 cells and 16,470 flops, against 60,645 and 16,470 at
00:29. The scoreboard grew from 17,371 to 18,457 cells and the return crossbar from 22,277 to
23,377, although its RTL has not changed since 23:10, so about half of the growth comes from the
synthesis run and not from the change. On the unplaced netlist the scoreboard's lane counters (``open``) moved from -145.9
to -332.8 ps. Placed, they read -350.7 ps, against -364.3 ps for the old netlist.

Placement
---------

The floorplan and placement stages were run by hand with the Makefile's environment and 5
threads on the new netlist (``build/tc_top_rtl``). The generic ``place.tcl`` has changed since
00:21 (60 ps setup margin, fanout splitting, layer adjustments, two corners), so the old netlist
was placed again with the same scripts (``build/tc_top_rtl/baseline``). Both runs were stopped in
the stage's global route, after the database and the timing reports were written, because its
extra iterations took about 2 minutes each. The path figures were read from the databases in
``build/tc_top_rtl/analysis`` at the slow corner on placement parasitics. Today's setup repair
counts a 60 ps margin, which the 00:21 run did not.

============================================ ============= ============== ==============
figure                                       00:21 run     old netlist,   new netlist,
                                                           today's        today's
                                                           scripts        scripts
============================================ ============= ============== ==============
worst setup slack (ps)                       -310.1        -577.6         -433.0
total negative slack (ns)                    -287.8        -575.2         -446.8
violating endpoints, clk group               1,544         over 3,000     2,537
WNS before setup repair (ps)                 -591.6        -1,057.8       -804.7
completion source to the queue (ps)          -304.1        -508.5         -171.2
first-slot lookup to the queue (ps)          -262.8        -391.8         no path
``staged_slot`` to the queue (ps)            -105.0        -163.5         -364.5
``ret_ready`` to the queue (ps)              -297.8        -466.6         -433.0
============================================ ============= ============== ==============

On equal scripts the change gains 145 ps of worst slack and 128 ns of total negative slack. The
chain through the pick and the first slot is gone, and the completion sources now reach the
queue at -171 ps. Two paths still miss by far more. The return port's ``port_free`` is
``!ret_valid | ret_ready`` without a register, so ``ret_ready``, which arrives 364 ps into the cycle by
its port budget, reaches ``dropped`` and from there ``consumed``, ``push`` and the queue count::

   456.3 v u_ret_port/_0608_/Y (OR2x6_ASAP7_75t_SL)          port_free
  1296.9 v u_scoreboard/queue_count[5]$_SDFF_PN0_/D
         -433.0 slack (VIOLATED)

That path was already at -297.8 ps at 00:21, behind the chain that this change removed. The other
is the new read of ``last_of`` at ``staged_slot`` (-364.5 ps), a 128-way decode and multiplexer
ahead of the same tail into ``consumed``, ``push`` and the queue. The rest of the worst endpoints after the change:

============================================ ==============
endpoints                                    worst (ps)
============================================ ==============
``u_slice0`` fill valid                      -399.0
``u_scoreboard/staged_slot``                 -362.4
``ret_data`` outputs                         -359.4
``u_distributor`` launch entries             -357.0
``u_scoreboard`` lane counters (``open``)    -350.7
``u_l2_port`` fill data                      -333.7
============================================ ==============

Units that did not change moved by up to 190 ps between the two runs on today's scripts (fill
data in ``u_l2_port`` -520.9 and -333.7 ps), so only the scoreboard's own paths above are
figures of the change. With the old netlist the scripts of today place 268 ps worse than those
of 00:21. Global placement gave the same buffers in both (7,012 on 2,007 nets), and the loss
appears between it and the first setup repair. It was not traced further.

Distributor
-----------

The distributor's cycle-1 path from the request port register to ``lookups_empty`` took 1,075 ps
at 00:21, with the line compares done at about 450 ps and steering and the FIFO write after
them. A register after the compares would leave two stages of about 500 to 600 ps, so the
distributor's endpoints, and the scoreboard's slot and wave allocation behind them (-214.5 and
-239.7 ps at 00:21), would gain about 250 ps. It would cost one cycle of hit latency (14
against the limit of 16) and a change to the specification's hit pipeline table, and it was not
made.

What was not checked
--------------------

No global route, overflow figure or clock tree exists for either run of today. The sequential
proof does not cover ``test_mode`` high. The picture shows the new placement's floorplan. The
offscreen viewer again drew no standard cells.

.. image:: img/tc_top_place_3.png

Setup margin at the top
-----------------------

One more placement of the new netlist ran at 04:31 in ``build/tc_top_exp`` with 3 threads and the
top's setup margin set to 0 in place of 60 ps, by a hook in a copy of the stage scripts, to test
whether the margin caused the loss against the 00:21 script. After setup repair it read
-432.3 ps (TNS -450.0 ns), the same as with the margin, so the margin is not the cause. The run
was stopped after repair, and the hook was not kept.
