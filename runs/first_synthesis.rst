First synthesis
===============

Both levels were synthesized through ORFS at the slow corner (``make synth-slice``, ``make
synth-top``; settings in the flow's synthesis files). The counts come from
``scripts/netlist_cells.tcl`` on the ORFS netlist, and the per-size slice figures from a yosys run
mapped to the ASAP7 RVT SS libraries with each MSHR_ENTRIES value in a copy of the package.

Slice size and MSHR_ENTRIES
---------------------------

=============== ============= ============ ======= ==================
MSHR_ENTRIES    yosys mapped  flops        area    ORFS netlist
=============== ============= ============ ======= ==================
8               28,965        4,879        3,581   37,551 cells
16              31,465        5,289        3,895   40,836 cells
24              33,476        5,701        4,182   not run
=============== ============= ============ ======= ==================

Area is in um2 and counts the six macros' wrappers but not the macros. No value in the allowed range
reaches the 26,000-cell estimate; 8 comes nearest by both counts and is the value in the package.
The ORFS netlist carries about 4,200 buffers from its fanout repair and maps without the early ABC
pass, so it reads 30% above the yosys figure. At 8 entries a miss still finds a free entry in the
stated workload, because each slice sees about 0.02 new misses a cycle for about 135 cycles, or three
entries in use.

Top size
--------

The top's own logic (slices as black boxes, eight slot arrays) came to 77,907 cells and 18,157 flops
in the ORFS netlist against the specification's planned 32,000 cells. A yosys map per unit gave:

===================== ======== =======
unit                  cells    flops
===================== ======== =======
tc_return_xbar        23,333   6,682
tc_scoreboard         16,669   4,703
tc_distributor        5,593    1,189
tc_l2_port            5,394    3,054
tc_ret_port           3,898    1,660
tc_req_port           1,297    633
other units           about 3,900 about 170
===================== ======== =======

The return crossbar's six entries per slice, each competing for the four slot-array lanes, cost
6,500 flops and about 12,000 cells of 36-to-48-way write multiplexers. Two other syntheses of the
same RTL were read for comparison: with the early ABC pass 73,444 cells, and with ABC mapping for
area 85,025 cells. The synthesis settings are therefore not the lever, and the crossbar was changed
so that only the two oldest entries of each slice compete, with the scoreboard restructured.
