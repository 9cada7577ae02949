set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo 1.08

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# hardened slices and slot arrays by master and name
set slices {}
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tc_slice" && [regexp {u_slice(\d)} [$inst getName] -> index]} {
    dict set slices $index $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_slot(\d)} [$inst getName] -> index]} {
    dict set slots $index $inst
  }
}
if {[dict size $slices] != 4 || [dict size $slots] != 8} {
  error "floorplan: found [dict size $slices] slices and [dict size $slots] slot arrays, expected 4 and 8"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slot_master [[dict get $slots 0] getMaster]
set slot_width [expr {[$slot_master getWidth] / double($dbu)}]
set slot_height [expr {[$slot_master getHeight] / double($dbu)}]

# height: the slices fill the core, which stands a row in from the north and south edges
set die_height [expr {$slice_height + 2 * $row_height}]
set core_bottom $row_height
set core_top [expr {$die_height - $row_height}]
set core_height [expr {$core_top - $core_bottom}]
set core_side [expr {4 * $site_width}]

# regions from their units' cell area
# Cells are told apart by the unit in their names: the west end takes the AHB registers, the BIST
# control and the reset synchronizers, the east end the L2 port with its fill buffer, and the
# center region the rest. The slot-array BIST engine drives the arrays' pins and the fill register
# stage (fl_data, fl_entry) feeds all four slices, so both are counted in the center region.
# Scan flops are already swapped in. Each region holds its cells at 55% of its free area (beside
# the slot arrays in the center region), with the plan's 20 um west end and 16 um east end as the
# least. The channels between neighboring slices are 10 um.
set density 0.55
set channel 10.0
set slot_channel 12.96
set cells {west 0.0 center 0.0 east 0.0}
set flops {west 0 center 0 east 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$inst getName]
  if {[regexp {^u_(ahb_regs|bist_ctrl|reset_sync)/} $name]} {
    set region west
  } elseif {[regexp {^u_l2_port/} $name] && ![regexp {^u_l2_port/fl_(data|entry)} $name]} {
    set region east
  } else {
    set region center
  }
  dict set cells $region [expr {[dict get $cells $region] + $area}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    dict incr flops $region
  }
}
set slot_blocked [expr {4 * (2 * $slot_width + $slot_channel + 2 * $halo) * ($slot_height + 2 * $halo)}]
set west_end [expr {max(20.0, ceil([dict get $cells west] / $density / $core_height / 0.432) * 0.432)}]
set east_end [expr {max(16.0, ceil([dict get $cells east] / $density / $core_height / 0.432) * 0.432)}]
set center_width [expr {ceil(([dict get $cells center] / $density + $slot_blocked) / $core_height / 0.432) * 0.432}]
dict for {region count} $flops {
  puts [format "floorplan: %s flops %d, cells about %.0f um2" $region $count [dict get $cells $region]]
}
puts [format "floorplan: west end %.3f um, center region %.3f um, east end %.3f um" \
  $west_end $center_width $east_end]

set die_width [expr {$west_end + 4 * $slice_width + 2 * $channel + $center_width + $east_end}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_side $core_bottom [expr {$die_width - $core_side}] $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The slices stand a row up, so the top's M4 tracks move by the same 0.27 um to meet the
# slices' M4 pins and the slot arrays' pins.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {0.012 + fmod($row_height, 0.048)}] -y_pitch 0.048

# slices: 0 and 1 as drawn, 2 and 3 mirrored, so every slice's ports face the center region
# A mirrored slice is moved so that its M5 tracks land on the top's (x + width on 0.024 of the
# 0.048 pitch).
set center_low [snap [expr {$west_end + 2 * $slice_width + $channel}] 0.432]
set center_high [expr {$center_low + $center_width}]
set slice_x [list \
  [expr {floor(($center_low - 2 * $slice_width - $channel) / 0.048) * 0.048}] \
  [expr {floor(($center_low - $slice_width) / 0.048) * 0.048}] \
  [expr {ceil(($center_high + $slice_width - 0.024) / 0.048) * 0.048 + 0.024 - $slice_width}]]
lappend slice_x [expr {ceil(([lindex $slice_x 2] + 2 * $slice_width + $channel - 0.024) / 0.048) * 0.048 \
                       + 0.024 - $slice_width}]
set slice_orient {R0 R0 MY MY}
foreach index {0 1 2 3} {
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -orientation [lindex $slice_orient $index] -exact \
    -location "[format %.3f [lindex $slice_x $index]] $core_bottom"
  $inst setPlacementStatus FIRM
}
set center_low [expr {[lindex $slice_x 1] + $slice_width}]
set center_high [lindex $slice_x 2]
puts [format "floorplan: center region from %.3f to %.3f um" $center_low $center_high]

# slot arrays: two rows of four in the south part of the center region
# Lane k lives in arrays 2k and 2k+1, which face each other across a logic channel, so the
# lane's write and read data meet in one place. Lanes 0 and 1 take the south row.
set slot_y [list [expr {$core_bottom + 0.96}] \
  [expr {$core_bottom + 0.96 + ceil(($slot_height + 2 * $halo) / 0.048) * 0.048}]]
for {set lane 0} {$lane < 4} {incr lane} {
  set row [expr {$lane / 2}]
  set column [expr {$lane % 2}]
  set middle [expr {$center_low + ($center_high - $center_low) * (2 * $column + 1) / 4.0}]
  set pair [list \
    [list [expr {2 * $lane}] MY [expr {$middle - $slot_channel / 2 - $slot_width}]] \
    [list [expr {2 * $lane + 1}] R0 [expr {$middle + $slot_channel / 2}]]]
  foreach array $pair {
    lassign $array index orient x
    set inst [dict get $slots $index]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location "[snap $x $site_width] [lindex $slot_y $row]"
    $inst setPlacementStatus FIRM
  }
}

# rows, end caps and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# utilization by region
proc region_area {x_low x_high} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max([$box xMin] / double($dbu), $x_low)}]
    set high [expr {min([$box xMax] / double($dbu), $x_high)}]
    if {$high > $low} {
      set area [expr {$area + ($high - $low) * [$box dy] / double($dbu)}]
    }
  }
  return $area
}
set free [region_area 0 $die_width]
set center_free [region_area $center_low $center_high]
puts [format "floorplan: free area %.0f um2, center region %.0f um2" $free $center_free]
puts [format "floorplan: utilization %.1f%% of the free area, center region about %.1f%%" \
  [expr {100 * $cell_area / $free}] [expr {100 * [dict get $cells center] / $center_free}]]
