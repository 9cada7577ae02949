Top placement
=============

The first placement of the top (``make place-top``, 20:10) stopped in detailed placement::

  [INFO DPL-0035]  u_return_xbar/g_arrival\[3\].g_entry\[1\].entry_data\[0\]\[81\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

The top's own netlist holds 77,907 cells and 18,157 flops, about 2.4 times the specification's
planned 32,000 cells, and the return crossbar's registers and write multiplexers could not be
legalized in the center region. The crossbar change (only the two oldest entries of each slice
compete for the lanes) and the scoreboard restructure must land before the top is placed again.
No timing or congestion figure exists for the top yet.

Second placement
----------------

The second run (22:44) placed the same first netlist against views of the placed slice, not the
routed one, and reached legal placement in 40 minutes on 4 threads. Its global route was stopped
before it finished, so no overflow or global-route slack exists.

==================================== ==========
figure                               22:44 run
==================================== ==========
worst setup slack, any path (ps)     -740 (scan_out ports)
worst on the rst_n bound (ps)        -532
worst in the clk group (ps)          -167 (u_l2_port, ms_credit)
into / out of the slot arrays (ps)   -325 / +262
into / out of the slice pins (ps)    -502 / -282
utilization, free area at the start 44.4%
utilization, center region placed    55.0%
scan chains                          48, longest 385 flops
==================================== ==========

The longest chain is over the 300-flop limit, so TOP_SCAN_CHAINS must rise to at least 61 for
the top's 18,151 flops. The outline in this run is 683.9 x 150.7 um (4.5 to 1): at the 54%
starting utilization a 128 um tall slice would be 134 um wide and the block 6.1 to 1. The center
region came out 157.7 um wide from its flop count and the east end 26.4 um from the fill buffer's
3,054 flops. These figures precede the top's area cut and rest on an unrouted slice view.

.. image:: img/tc_top_place.png
