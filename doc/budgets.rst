Slice port budgets
==================

Every port of ``tc_slice`` is registered in the slice and again in the top, so each crossing
between the levels has a whole ``clk`` cycle (909 ps) for one register, one wire and one
register. The budget of a slice port is the part of that cycle spent outside the slice: for an
input, the top register's clock-to-output and the wire up to the slice pin; for an output, the
wire from the slice pin and the top register's setup. The slice closes the rest, less the 27 ps
of setup uncertainty. Budgets count from the mean clock arrival at each level's registers, with
0 ps on the hold side, as at the top.

The same budgets hold for all four slices, so each link is sized for the slice that lies
farthest from its other end.

Distances
---------

The distances follow from the floorplan in the specification (Floorplan). From west to east the
core holds the west end (0 to 20 um), slice 0 (20 to 132), slice 1 (142 to 254), the center
region (254 to 364), slice 2 (364 to 476), slice 3 (486 to 598) and the east end (598 to 614).
Lookup, return, miss and control pins lie on each slice's center-facing edge, at 132, 254, 364
and 486 um. Fill pins lie on the south edge beside each bank's column.

================ ======================================== =========== ========= =========
link             far end in the top                       worst slice manhattan budgeted
================ ======================================== =========== ========= =========
lookup, return   distributor and return crossbar, center  0 and 3     240 um    300 um
fill data        fill register stage, center              0 and 3     330 um    410 um
fill credit      fill dispatch, east end                  0           520 um    650 um
miss             miss buffers, east end                   0           520 um    650 um
control, reset   BIST control and core reset, west end    3           520 um    650 um
test ports       west edge, without a register            3           520 um    650 um
================ ======================================== =========== ========= =========

The Manhattan figure takes a top register in the middle of its region and up to 64 um of
vertical run. The budgeted length adds 25% for detours around the slices' own M5 straps and
the other buses on M6.

Wire timing
-----------

A repeated M6 wire was timed at the slow corner with OpenSTA (``sta -no_init -exit
scripts/wire_delay.tcl``): a DFFHQNx2 LVT launch flop, a BUFx12f repeater about every 100 um,
the platform's M6 resistance and capacitance (11.9 ohm and 0.176 fF per um), a 5% late derate
and a DFFHQNx2 capture flop.

========== ============== ================ ===========================
length     clock to Q     arrival at D     flop to flop, with setup
========== ============== ================ ===========================
20 um      73 ps          73 ps            95 ps
300 um     131 ps         226 ps           249 ps
410 um     119 ps         278 ps           297 ps
650 um     126 ps         391 ps           404 ps
========== ============== ================ ===========================

Budgets
-------

An input's budget is the arrival at the capture pin over the budgeted length, rounded to the
nearest 10 ps. An output's budget is the flop-to-flop time less 60 ps for the slice register's
clock-to-output into the few microns of wire up to its pin (the 20 um row gives 73 ps with its
longer wire), rounded up to the next 10 ps.

=========================================== ====== ======== ========= ===========
ports                                       dir    length   budget    slice share
=========================================== ====== ======== ========= ===========
``lk_valid``, ``lk_line``, ``lk_lanes``,    in     300 um   230 ps    652 ps
``lk_words``, ``lk_slot``, ``rt_credit``
``lk_credit``, ``rt_*``                     out    300 um   190 ps    692 ps
``fl_valid``, ``fl_entry``, ``fl_data``     in     410 um   280 ps    602 ps
``fl_credit``, ``ms_*``                     out    650 um   350 ps    532 ps
``ms_credit``, ``ctl_invalidate``,          in     650 um   390 ps    492 ps
``ctl_bist_start``, ``rst_n``
``ctl_idle``, ``ctl_bist_done``,            out    650 um   350 ps    532 ps
``ctl_bist_fail``, ``ctl_fill_error``
``scan_en``, ``test_mode``, ``scan_in``     in     650 um   390 ps    492 ps
``scan_out``                                out    650 um   350 ps    532 ps
=========================================== ====== ======== ========= ===========

The slice share is 909 ps less 27 ps of uncertainty and the budget. Inside the slice a port
register sits within about 110 um of its pin, which takes under 170 ps by the same table, so
every share leaves the slice more than 300 ps of slack on the port paths.

``rst_n`` is the exception to a register at the slice's port: the slice resets every flop
synchronously from it, so its 492 ps share holds the buffer tree that reaches all of them.
The scan ports have no register in the top, but they carry nothing at the functional period
and are timed there only so that no path is left without a bound.

Clock arrival
-------------

The slice's constraints read the mean arrival from the built tree, so every port delay moves
with the tree. The registers at the ports must therefore lie close to that mean at both corners,
within the sign-off bound for ASAP7 blocks (5% of the period or 30 ps). The slice's clock is one
balanced tree for all 5,034 flops. Each bank's and tag array's clock gate hangs one level above
the leaf net of its nearest register, so that the memories are clocked with the registers and not
on a tree of their own.

Scan shift
----------

In shift mode the top gives every port 3.0 ns of the 10 ns period. The longest top wire to a
slice pin (650 um) adds under 0.4 ns, so every slice port has 3.5 ns in shift mode.

Top budgets
-----------

The top's own ports keep the specification's budgets in every mode, counted from the mean clock
arrival at the registers. The test ports, the resets and the slot arrays need budgets of their
own in the functional and BIST modes and in the flow's constraints, which time every mode at once
with ``scan_en``, ``test_mode`` and the BIST select left free.

======================================== ====================================================
paths                                    bound
======================================== ====================================================
``scan_in`` to the first chain flop      3.0 ns port budget, 11 cycles, hold at the launch
last chain flop to ``scan_out``          3.0 ns port budget, 11 cycles, hold at the launch
``scan_en``, ``test_mode`` (flow only)   3.0 ns port budget, 11 cycles, hold at the launch
resets to the synchronizer clear pins    909 ps, no hold check
resets through the bypass (flow only)    7.0 ns, no hold check
into and out of the slot arrays (flow)   869 ps, which leaves 842 ps less the pin's setup
======================================== ====================================================

The tester drives and samples the test ports only while it shifts, at the 10 ns shift period
with 3.0 ns on every port, so their paths get the shift period as 11 core cycles. In the
functional and BIST modes ``scan_en`` is low, so nothing reads ``scan_in``, and ``scan_out`` shows
a functional flop that nothing samples. Their own 3.0 ns budget there keeps the port delays equal
to the shift mode's. The ``fab_clk`` chain's ports are timed from ``clk`` too, so each hold count
is taken in cycles of the chain flop's clock.

In the functional and BIST modes ``test_mode`` is held low, so ``rst_n`` reaches only the
synchronizers' clear pins. The flow's constraints leave ``test_mode`` free, and there the resets
also reach every flop's synchronous reset through the bypass in ``tc_reset_sync``. Those paths
carry the reset only in test mode, where the tester drives it 3.0 ns into the 10 ns period, and
they are bounded at 7.0 ns. The crossing of the reset itself keeps its one core period.

A maximum delay keeps the clock uncertainty, so the slot-array bound of 909 - 40 = 869 ps leaves
exactly the specification's 40 ps of macro margin beyond the common target of 882 ps. A bound of
842 ps would have asked for 67 ps.

Use
---

The slice's constraints apply these figures in each mode, and its sign-off configuration states
them as the slice's port limits, so the sign-off command holds the constraints to them. They
are not checked against the top's own paths here. The flat timing across both levels is what
confirms that the two halves of each crossing fit in one cycle.
