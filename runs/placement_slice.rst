Slice placement
===============

The slice was placed twice on the netlist synthesized at 16:06 (MSHR_ENTRIES 16, 40,836 cells),
with scan flops swapped in before placement and chains stitched after global placement
(``make place-slice``). The floorplan puts the four banks in one row along the south edge with
a logic column between each pair's pin edges, and the tag arrays and control logic in the north
strip.

Congestion
----------

The first run left 8,831 overflowing edges in 4,731 global-route cells, most in the north strip and
at the mouths of the bank columns, where every east-west net of the slice crosses above the banks'
M1 to M4 blockage. The second run kept the read-path gates (the lane multiplexers and the return
register) in a fence of rows just above the banks and moved the tag arrays to the west end of the
north strip. Overflow fell to zero.

==================================== ============ ============
figure                               18:34 run    20:01 run
==================================== ============ ============
worst setup slack (ps)               -185         -199
worst setup slack, global route (ps) -257         -298
global route overflow (edges)        8,831        0
utilization of the free area         56.9%        56.7%
utilization as the tools count it    68.8%        68.8%
SLVT share                           6.9%         5.4%
==================================== ============ ============

Timing
------

The worst paths run from the tag arrays' read data, or from the registered lookup line, through the
compare and the miss-table decision into the 256-entry line-counter increment::

  u_tag0/u_macro/rdata_out[36] (fakeregfile_64x64)   239.8
  u_tag_pipe ... 4-way compare                        455.0
  u_miss_table ... hit, replay and join decision      621.2
  u_line_counters/u_increment_decoder ...             825.7
  u_line_counters/counts[191] D                      1062.8   slack -271.4 (842 ps bound)

The counter-at-15 test reads the counter through a 256-way multiplexer behind the compare, and the
increment decodes the set and way behind it again. The fix under way moves the increment to the
cycle after the compare from a registered one-hot index, reads the set's four counters a cycle
early, and precomputes the MSHR line match from the registered lookup. Its effect is not yet
measured at placement.

Clean build of commit 0bffcf4
-----------------------------

The third run synthesized the slice afresh at MSHR_ENTRIES 8 with the first part of the cycle-4
restructure (the set's counters read a cycle early, the increment applied from a registered row),
and placed it with the tag arrays two halos apart so that they fit the outline (``make
place-slice``, 4 threads, 9 minutes 42 seconds).

==================================== ============
figure                               0bffcf4 run
==================================== ============
standard cells (um2)                 4,940
worst setup slack (ps)               +1
worst setup slack, global route (ps) -832
global route overflow (edges)        5,547 (M2 3,097, M3 1,579)
utilization of the free area         52.6% (53.6% at the start)
utilization as the tools count it    66.9%
scan chains                          28, longest 180 flops
==================================== ============

The register-to-register paths now close on placement parasitics, but the global route detours
around congestion in the north strip, and the new paths from the registered row through the
256-way counter decoder carry nets of several hundred picoseconds::

  u_line_counters/pending_row[7] CLK                     0.0
  u_line_counters/u_increment_decoder/_420_/Y (NOR2x1)   568.9
  u_line_counters/_21754_/Y (AND3x1)                    1493.7
  u_line_counters/set_counts[15] D                      1685.0   slack -831.8

The decoder's outputs fan out across the whole north strip, because the 1,024 counter flops are
spread over it. The next run must keep the counters and their decoder together (a fence or a
bank of counters per way) and relieve M2 and M3 in the north strip before the restructure can be
judged. The floorplan target check (``scripts/check_floorplan.tcl``) passed all seven items on this
database, and the supply check passed after ``global_connect`` was added at the end of placement.

.. image:: img/tc_slice_place_0bffcf4.png

Completed restructure
---------------------

With the rest of the restructure (outcomes of cycle 4 built from flops, the victim's zero test
registered for all four ways, one-hot queue pointers), synthesis timing at SS with ideal wires went
from -455 ps to +102 ps on the worst path and from -589 ns to 0 of total negative slack, for 3.7%
more cells (38,926). Placement gave +0.5 ps and no negative slack, because the placement stage
repairs only to zero; a private repair to a 60 ps margin of the same database reached +60.6 ps by
resizing 40 cells. On global-route wires it read -322 ps with 8,270 overflowing edges, the worst
paths running from the bank read data to the return register around the congestion. Congestion,
not logic depth, now limits the slice.

Not run: the clock tree, routing and every check after placement.
