source [file dirname [info script]]/pin_slots.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# data banks and their pin edges
set bank_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                  [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                  [$inst getOrient]]
  if {$master eq "fakeram_256x128" && [regexp {u_bank(\d)} [$inst getName] -> index]} {
    dict set bank_boxes $index $edges
  }
}

# center-facing edge: lookup, control, fill control, miss and return on M4
# Only the north strip is open on M4, because data bank 3 stands against this edge. Lookups
# sit at the north end and returns at the south end, as the top's distributor and return
# crossbar do.
set strip_low [expr {[lindex [dict get $bank_boxes 3] 3] + 1.08}]
set center_pins [port_bits {lk_* ctl_* fl_* ms_* rt_*} [port_bits fl_data]]
set center_pins [lreverse $center_pins]
set slots [edge_slots M4 east $strip_low [expr {$die_height - 0.5}] 2]
if {[llength $slots] < [llength $center_pins]} {
  set slots [edge_slots M4 east $strip_low [expr {$die_height - 0.5}] 1]
}
place_pins_on_slots $center_pins M4 east $slots

# fill data on M5 along the south edge, bank b's word beside bank b's logic column
# A bank's half of its column runs from its pin edge to the middle of the column.
foreach index [lsort [dict keys $bank_boxes]] {
  lassign [dict get $bank_boxes $index] west east
  set orient [lindex [dict get $bank_boxes $index] 4]
  set facing {}
  dict for {other box} $bank_boxes {
    if {$orient in {R0 MX} && [lindex $box 1] <= $west} {
      lappend facing [lindex $box 1]
    } elseif {$orient in {MY R180} && [lindex $box 0] >= $east} {
      lappend facing [lindex $box 0]
    }
  }
  if {$orient in {R0 MX}} {
    set low [expr {($west + [tcl::mathfunc::max {*}$facing]) / 2}]
    set high $west
  } else {
    set low $east
    set high [expr {($east + [tcl::mathfunc::min {*}$facing]) / 2}]
  }
  set word {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend word "fl_data\[[expr {128 * $index + $bit}]\]"
  }
  place_pins_on_slots $word M5 south [edge_slots M5 south $low $high 1]
}

# clock, reset and test on M5 at the middle of the north edge
set north_pins [concat [port_bits scan_in] [port_bits {clk rst_n test_mode scan_en}] [port_bits scan_out]]
set half_span [expr {[llength $north_pins] * 0.096 * 0.6 + 1.0}]
place_pins_on_slots $north_pins M5 north \
  [edge_slots M5 north [expr {$die_width / 2 - $half_span}] [expr {$die_width / 2 + $half_span}] 2]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place in the floorplan"
  }
}
