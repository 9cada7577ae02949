Top with the fill stage in the center region
============================================

The top's sign-off run of its route of 22:18 (``runs/signoff_top.rst``) showed the fill bus
registers in the east end, the slot arrays' clock gates on gated clocks, one tie cell on 513 pins
and most of the hold buffers on the ``l2_fill_data`` inputs and on scan inputs between gated
trees. This run takes the same synthesized netlist (64,868 cells, the RTL of commit cdb76fd)
through the project's stages again with the mended flow, in ``/var/cache/jadeite-tc/top6``, against
the views of the slice of 16:25. Placement used 6 threads, the clock tree and route stages 8.

Placement
---------

The floorplan stage places the 512 fill registers and their clock gate two to a row in a column
at the middle of the center region (x 327.9 um), above the slot arrays, fixed through global
placement and released after it. A placement region for them made the global placer count the
region's free area below zero and diverge (GPL-0305). After global placement each tie cell's
loads get their own (521 TIEHI, 76 TIELO), and scan chains take their flops grouped by clock
net.

======================================== =================== ===================
figure (SS, ideal clocks)                placement of 15:57  placement of 00:27
======================================== =================== ===================
worst setup slack (ps)                   -55.1               -142.8
total negative slack (ns)                -0.06               -3.26
fill registers' x (um)                   600 to 652          327.3 to 330.4
======================================== =================== ===================

With ideal clocks the slice's own 174 ps of clock insertion counts against every path into it,
so the fill paths read worse here than after the tree. 482 of the 512 fill registers have their
output inverter within 50 um; 21 stand 50 to 100 um away and 9 about 300 um away, one in the west
end, so that bit runs to the west end and back to slice 3. The placement stage now moves each
inverter beside its register after global placement; that was not run here.

Clock tree
----------

The slot arrays' gates now hang on leaves of ``clk_tap_center_registers``. Hold repair may use
the HB delay cells.

================================================ ============== ==============
figure (placement parasitics)                    tree of 17:12  tree of 00:52
================================================ ============== ==============
worst setup slack before repair, SS (ps)         -270.7         -432.5
worst setup slack after repair, SS (ps)          -169.0         -217.4
total negative slack after repair (ns)           n/a            -26.6
worst hold slack, SS / FF (ps)                   -115.9 / -39.7 +9.0 / -23.3
hold buffers                                     8,311          3,427
register clock arrival spread, SS (ps)           86.8           142.9
================================================ ============== ==============

The worst paths after repair::

   -217.4  u_ret_port/ret_data[204] to u_slot_bist/fail[3]
   -215.0  u_l2_port/fl_data[100] to u_slice3 (inverter 300 um away)
   -209.3  u_return_xbar/pending[0][8] to g_slice[3].g_front[0].u_gate/u_icg
   -174.1  u_l2_port/miss_count[1][1] to u_l2_port/l2_req_data[42]
   -150.7  u_slice0 to u_return_xbar/g_slice[0].g_front[1].entry_data[233]

Before repair the worst were the enables of return-entry clock gates that the trunk script had
split off for registers in the end regions (-725.7 ps). The placer put the return entries of
slices 0 and 3 in the die's end regions (1,084 of slice 0's back-entry flops at x below 25 um,
1,070 of slice 3's above 625 um), outside the center region that the floorplan sized for the
return crossbar.

Global route
------------

With the slices typed as core cells and 6 congestion passes, the global route took 24.5 minutes
and overflowed 878 gcell edges (911 before)::

   M2     703744   327812   46.58%   1 / 0 / 19
   M4     862472   430014   49.86%   2 / 0 / 55
   M6    2521902  1695584   67.23%   3 / 0 / 762
   M7    2395391   409126   17.08%   1 / 1 / 38

M6 carries 67% (48% before), since the fill bus now runs from the east end to the center column
and from there to all four slices. The overflow lies in the center region, in the channels and
over the east half of slice 0 and its channel rather than over the inner slices.
