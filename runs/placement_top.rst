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
