RTL freeze
==========

The RTL is frozen at commit cdb76fd. Later changes to ``rtl/`` need a reason from a report, a
review or a failing test, named in their commit.

Last changes
------------

============================================ ================================================================
change                                       reason
============================================ ================================================================
slice checks start once reset has been seen  sign-off's gate-level bench on the top's synthesized netlist
(commit cdb76fd, simulation only)            failed all 48 runs on ``one_head`` at the first clock edge,
                                             judging the power-up state of the slices' reset copy; all 48
                                             pass with the change, and the synthesized netlist is unchanged
slice assertion during BIST (commit          an unknown-id fill in mid-BIST stopped the bench on
d1b6780, simulation only, and a comment in   ``no_lookup_during_bist``, though the interface drops such a
``tc_l2_port``)                              fill at any time; the new assertion states what a BIST
                                             guarantees. The top's netlist differs from the one before only
                                             in source-line attributes, and the slice's rebuild from it
                                             repeated the earlier clock tree (+17.3 ps) and global route
                                             (1,757 edges of overflow, -175.2 ps after repair) to the tenth
                                             of a ps
============================================ ================================================================

Changes that the earlier runs seemed to call for, and that were not made:

- A register copy of the fill bus for the west slices, or the bus in two 256-bit beats. The
  route of 22:18 lost 544.8 ps on the fill bus to slice 0 because the placer had drawn all 512
  fill registers into the east end, next to the fill buffer, 600 um from slice 0's fill pins
  (``runs/signoff_top.rst``). With the register stage placed in the center region, as the
  specification's floorplan section has it, the worst fill paths after the clock tree of 00:52
  are -215.0 ps to slice 3, on bits whose output inverter the placer still put up to 320 um
  away. The global route of 01:20 on that placement overflows 878 gcell edges, most of them in
  the center region and the channels, and little over the inner slices, where the two-beat bus
  would relieve M6. The placement stage now moves the inverters beside their registers.
- Earlier enables for the return entries' clock gates. Their worst paths after the clock tree
  (-209.3 ps) run to copies of the gates that the trunk script split off for return-entry
  registers of slices 0 and 3 that the placer had put in the die's end regions. They are a
  placement matter first.
- Carrying the wave number through the slice (design review row g). A quad whose four lines
  fall in one slice returns in 17 cycles, which the specification counts as contention, so the
  hit-latency target is met as specified.

Outline
-------

The slice is 111.456 x 150.120 um, from the 54% starting utilization on the synthesized netlist
(53.7% of the free area), and the top die is 652.320 x 150.660 um, from the slices, the two
10 um channels and the center and end regions sized by their units' cell area at 55%. Both are
in the specification's floorplan section.
