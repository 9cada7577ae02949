set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set utilization 0.54

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# kit memories by master and name
set banks {}
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {u_bank(\d)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {u_tag(\d)} [$inst getName] -> index]} {
    dict set tags $index $inst
  }
}
if {[dict size $banks] != 4 || [dict size $tags] != 2} {
  error "floorplan: found [dict size $banks] data banks and [dict size $tags] tag arrays, expected 4 and 2"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set tag_master [[dict get $tags 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# keep-outs
# A halo of four rows keeps cells clear of the pin escapes. Back edges meet their neighbor's
# halo or the slice edge, so no row is left behind a macro.
set halo 1.08

# height: the block's outline, in whole rows
# The block is 4.5 times as long as it is tall. With the synthesized areas of both levels (about
# 5,300 um2 of cells in a slice, 12,700 um2 in the top) that gives an outline about 150 um tall.
# The core stands a row in from the north and south edges and four sites in from the east and
# west edges, so the rails keep their vias and stop short of the slice's boundary.
set die_height [expr {556 * $row_height}]
set core_bottom $row_height
set core_side [expr {4 * $site_width}]
set core_top [expr {$die_height - $row_height}]
set bank_y 1.272
set bank_top [expr {$bank_y + $bank_height + $halo}]

# width from the starting utilization
# Free area is the core less macros and their halos. Taps are estimated at five a row (end caps
# of two or three segments and one tap) and counted exactly after insertion.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set rows [expr {round(($core_top - $core_bottom) / $row_height)}]
set tap_estimate [expr {$rows * 5 * $tap_area}]
set core_height [expr {$core_top - $core_bottom}]
set blocked [expr {4 * ($bank_width + 2 * $halo) * ($bank_top - $core_bottom) \
                   + 2 * ($tag_width + 2 * $halo) * ($tag_height + 2 * $halo)}]
set free_target [expr {($cell_area + $tap_estimate) / $utilization}]
set die_width [expr {ceil(($free_target + $blocked) / $core_height / (8 * $site_width)) * 8 * $site_width}]
set column [expr {($die_width - 4 * $bank_width - 4 * $halo) / 2}]
# The east column takes 3.24 um from the west one, because the read data of banks 1 and 3 and the
# line counters' nets all climb through its top. At equal widths its vertical tracks ran out there,
# and the global router sent read data across banks 1 and 3 on M4, where the banks' obstruction
# and supply straps shorted them (1,232 router markers after the reroute of 08:24).
set east_widening 3.24
set west_column [expr {$column - $east_widening}]
set east_column [expr {$column + $east_widening}]
puts [format "floorplan: cells %.0f um2, taps about %.0f um2, macros and halos %.0f um2" \
  $cell_area $tap_estimate $blocked]
puts [format "floorplan: die %.3f x %.3f um, bank columns %.2f and %.2f um between pin edges" \
  $die_width $die_height $west_column $east_column]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_side $core_bottom [expr {$die_width - $core_side}] $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# data banks
# Banks face each other in pairs across a shared logic column, so every column is wide enough for
# taps. Their backs meet in the middle and at the slice edges. Banks 0 and 2 share the west column
# and banks 1 and 3 the east one, because the synthesized lane multiplexer first pairs the banks
# that differ in the high select bit (an AO21 of banks 2 and 0, another of banks 3 and 1, then an
# OA222). With 0 and 1 paired instead, both first-level inputs of every bit crossed between the
# columns, 512 read wires against 256 now. The banks stand upside down: read data then leaves at
# their north end, next to the lane multiplexer in the north strip, and write data enters at
# their south end, next to the fill pins. Only address and controls run the length of a column.
# Upside down, the pins meet the M4 tracks when the bank stands 0.024 um off the track pitch.
set bank_x [list \
  $halo \
  [expr {$halo + $bank_width + $west_column}] \
  [expr {$die_width - $halo - 2 * $bank_width - $east_column}] \
  [expr {$die_width - $halo - $bank_width}]]
set bank_orient {R180 MX R180 MX}
set bank_order {0 2 1 3}
foreach position {0 1 2 3} {
  set inst [dict get $banks [lindex $bank_order $position]]
  place_macro -macro_name [$inst getName] -orientation [lindex $bank_orient $position] -exact \
    -location "[snap [lindex $bank_x $position] 0.001] $bank_y"
  $inst setPlacementStatus FIRM
}

# read band
# Nothing routes east-west over the banks, which take M1 to M4, so a lane multiplexer placed in
# one column with inputs from the other pair's bank detours through the north strip and
# overflows the router. Every gate between a bank's read data and the next flop is therefore
# fenced into a band along the bottom of the north strip, where the four banks' words meet. The
# placer keeps every other cell out of the band. It is sized for 25% of the gates' synthesized
# area, because padding, sizing and the buffers that placement adds on their nets filled a band
# sized for 40% to 95%, and its wires then overflowed. The fence itself is drawn after the grid
# (tc_slice_fences.tcl).
set members {}
set frontier {}
dict for {index bank} $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $members $inst]} {
        continue
      }
      dict set members $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set read_area 0.0
dict for {inst flag} $members {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    set read_area [expr {$read_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set tag_x $halo
set band_low [expr {ceil(($bank_top - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set band_west [snap [expr {$tag_x + $tag_width + $halo}] $site_width]
set band_rows [expr {max(4, int(ceil($read_area / 0.25 / ($die_width - $band_west - $core_side) / $row_height)))}]
set band_high [expr {$band_low + $band_rows * $row_height}]
puts [format "floorplan: %d read-path gates (%.0f um2) for %d rows from %.2f um, east of %.2f um" \
  [dict size $members] $read_area $band_rows $band_low $band_west]

# tag arrays: stacked at the west end of the north strip, beside the read band, pins east
# Nothing lies west of them, so no wire has to cross a tag array, and the tag pipeline, miss
# table and counters spread east of them toward the lookup pins. The read band stops at their
# east halo, so the stack starts right above bank 0's halo.
set tag_y [list \
  [expr {ceil(($bank_top + 3 * $halo + $tag_height) / 0.048) * 0.048}] \
  [expr {ceil(($bank_top + $halo) / 0.048) * 0.048}]]
if {[lindex $tag_y 0] + $tag_height + $halo > $core_top} {
  error "floorplan: the tag arrays do not fit in the north strip"
}
foreach index {0 1} {
  set inst [dict get $tags $index]
  place_macro -macro_name [$inst getName] -orientation MY -exact \
    -location "[snap $tag_x $site_width] [lindex $tag_y $index]"
  $inst setPlacementStatus FIRM
}

# rows, end caps and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set taps 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr taps
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
puts [format "floorplan: %d taps (%.0f um2), row area %.0f um2" $taps $tap_total $row_area]
puts [format "floorplan: utilization %.1f%% of the free area, %.1f%% as the tools count it" \
  [expr {100 * ($cell_area + $tap_total) / $row_area}] \
  [expr {100 * ($cell_area + $tap_total + 4 * $bank_width * $bank_height + 2 * $tag_width * $tag_height) \
           / (($die_width - 2 * $core_side) * $core_height)}]]
