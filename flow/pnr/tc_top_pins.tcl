source [file dirname [info script]]/pin_slots.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# the center region lies between slice 1 and slice 2
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tc_slice" && [regexp {u_slice(\d)} [$inst getName] -> index]} {
    dict set slice_boxes $index [$inst getBBox]
  }
}
set center_low [expr {[[dict get $slice_boxes 1] xMax] / double($dbu) + 1.0}]
set center_high [expr {[[dict get $slice_boxes 2] xMin] / double($dbu) - 1.0}]
set middle [expr {($center_low + $center_high) / 2}]

# requests on M5 along the north edge over the center region
place_pins_on_slots [port_bits req_*] M5 north [edge_slots M5 north $center_low $center_high 2]

# returns on M5 along the south edge under the center region
# Lanes 0 and 2 stand under the west pair of slot arrays, lanes 1 and 3 under the east pair,
# and the return controls between them.
set lane_data {}
foreach lane {0 1 2 3} {
  set bits {}
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend bits "ret_data\[$bit\]"
  }
  dict set lane_data $lane $bits
}
set controls [port_bits ret_* [port_bits ret_data]]
set control_half [expr {[llength $controls] * 0.048 + 0.5}]
place_pins_on_slots [concat [dict get $lane_data 0] [dict get $lane_data 2]] M5 south \
  [edge_slots M5 south $center_low [expr {$middle - $control_half}] 1]
place_pins_on_slots $controls M5 south \
  [edge_slots M5 south [expr {$middle - $control_half}] [expr {$middle + $control_half}] 1]
place_pins_on_slots [concat [dict get $lane_data 1] [dict get $lane_data 3]] M5 south \
  [edge_slots M5 south [expr {$middle + $control_half}] $center_high 1]

# L2 on M4 along the east edge, requests to the north and fills below
# The fill valid, id and credit stand between the fill data and the requests, at the height of
# the fill order logic. At the edge's south end, l2_fill_valid ran 270 um to that logic and missed
# by 125 ps after the tree of 10:15.
set l2_pins [concat [lreverse [port_bits l2_fill_data]] [port_bits {l2_fill_id l2_fill_valid l2_fill_credit}] \
  [lreverse [port_bits l2_req_*]]]
place_pins_on_slots $l2_pins M4 east [edge_slots M4 east 0.5 [expr {$die_height - 0.5}] 2]

# AHB, clocks, resets and test on M4 along the west edge
set west_pins [lreverse [port_bits {ahb_* fab_clk fab_rst_n clk rst_n test_mode scan_en scan_in scan_out}]]
place_pins_on_slots $west_pins M4 west [edge_slots M4 west 0.5 [expr {$die_height - 0.5}] 2]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place in the floorplan"
  }
}
