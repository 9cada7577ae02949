# fill drops
# The slices' fill pins stand along their south edges, and one net carried each fill bit to all
# four slices, so the global router ran every bit along the south edge from one slice's pin to its
# neighbour's, in the lowest M6 rows over the channels (route of 16:25: 13,342 gcell edges of
# overflow, most of it below y 25 um at the two channels). Each bit now gets a buffer at the center
# region's edge for the inner slice and one in the channel for the outer slice, at a height of
# its own in the band below the outer slices' link pins. Every bit then runs on M6 at that height
# and drops on M7 to its pins. The buffers stay fixed, and their nets are kept from repair. Kept
# from repair themselves, they stopped the global placer's repair, which cannot buffer a net ahead
# of a kept load (RSZ-3006), so they may be sized, with room for that beside them. The fill
# stage's inverters drive both sides' buffers, about 270 um of wire, and start at x8: as INVx1 they
# took 395 ps on the global-route wires of the placement of 22:05, which the placement's bounded
# repair did not mend.
set drop_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set fill_inverter [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
set drop_top 84.0
set drop_per_row 2

# bits in the order of their fill registers' rows
set drop_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  set net [[$block findITerm "u_slice1/fl_data\[$bit\]"] getNet]
  set order 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set order [lindex [[$iterm getInst] getLocation] 1]
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [[$source getInst] isPlaced]} {
            set order [lindex [[$source getInst] getLocation] 1]
          }
        }
      }
    }
  }
  lappend drop_bits [list $bit $order]
}
set drop_bits [lsort -integer -index 1 [lsort -integer -index 0 $drop_bits]]

# a column of slots between x_low and x_high, two a row, spread over the band's rows
proc drop_slots {x_low x_high count} {
  global block dbu drop_master drop_top drop_per_row
  set width [$drop_master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max($x_low, [$box xMin])}]
    set high [expr {min($x_high, [$box xMax])}]
    if {[$box yMin] < $drop_top * $dbu && $high - $low >= $drop_per_row * ($width + [[$row getSite] getWidth])} {
      lappend rows [list [$box yMin] $row $low $high]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMin] < $drop_top * $dbu} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [expr {double([llength $rows]) / ceil($count / double($drop_per_row))}]
  if {$step < 1.0} {
    error "floorplan: [llength $rows] rows below $drop_top um cannot take $count fill drops"
  }
  set slots {}
  for {set index 0.0} {[llength $slots] < $count && int($index) < [llength $rows]} {set index [expr {$index + $step}]} {
    lassign [lindex $rows [expr {int($index)}]] y row low high
    set site [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + (($low - [[$row getBBox] xMin] + $site - 1) / $site) * $site}]
    set placed 0
    while {$placed < $drop_per_row && $x + $width <= $high} {
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + [$drop_master getHeight] > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $x $y [$row getOrient]]
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [$drop_master getHeight]}]]
        incr placed
        set x [expr {$x + $width + 4 * $site}]
      } else {
        set x [expr {$x + $site}]
      }
    }
  }
  if {[llength $slots] < $count} {
    error "floorplan: [llength $slots] free slots for $count fill drops at x [expr {$x_low / double($dbu)}] um"
  }
  return $slots
}

proc drop_buffer {name net slot} {
  global block drop_master
  set inst [odb::dbInst_create $block $drop_master $name]
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# inner slice from the center region's edge, outer slice from the channel
set strip [expr {round(1.08 * $dbu) + 4 * [$drop_master getWidth]}]
set center_low [[[dict get $slices 1] getBBox] xMax]
set center_high [[[dict get $slices 2] getBBox] xMin]
set channel_west [[[dict get $slices 0] getBBox] xMax]
set channel_east [[[dict get $slices 2] getBBox] xMax]
set drop_columns [list \
  west [list 1 0 [drop_slots $center_low [expr {$center_low + $strip}] 512] \
    [drop_slots $channel_west [expr {$channel_west + $strip}] 512]] \
  east [list 2 3 [drop_slots [expr {$center_high - $strip}] $center_high 512] \
    [drop_slots $channel_east [expr {$channel_east + $strip}] 512]]]
set drops 0
dict for {side column} $drop_columns {
  lassign $column inner outer inner_slots outer_slots
  set index 0
  foreach entry $drop_bits {
    set bit [lindex $entry 0]
    set inner_pin [$block findITerm "u_slice$inner/fl_data\[$bit\]"]
    set outer_pin [$block findITerm "u_slice$outer/fl_data\[$bit\]"]
    set net [$inner_pin getNet]
    if {[$outer_pin getNet] ne $net} {
      error "floorplan: fill bit $bit reaches slices $inner and $outer on different nets"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster $fill_inverter
      }
    }
    set inner_net [drop_buffer fill_drop_${side}_$bit $net [lindex $inner_slots $index]]
    $inner_pin disconnect
    $inner_pin connect $inner_net
    set outer_net [drop_buffer fill_drop_${side}_outer_$bit $inner_net [lindex $outer_slots $index]]
    $outer_pin disconnect
    $outer_pin connect $outer_net
    foreach name [list fill_drop_${side}_$bit fill_drop_${side}_outer_$bit] {
      [$block findNet ${name}_net] setDoNotTouch 1
    }
    incr drops 2
    incr index
  }
}
puts [format "floorplan: %d fill drops below y %.1f um, at x %.2f, %.2f, %.2f and %.2f um" $drops $drop_top \
  [expr {[lindex [dict get $drop_columns west] 2 0 0] / double($dbu)}] \
  [expr {[lindex [dict get $drop_columns west] 3 0 0] / double($dbu)}] \
  [expr {[lindex [dict get $drop_columns east] 2 0 0] / double($dbu)}] \
  [expr {[lindex [dict get $drop_columns east] 3 0 0] / double($dbu)}]]
