# buffer trees rebuilt on the final placement
# Global placement keeps the buffer trees of its timing-driven passes, built while cells still
# moved, and repair_design only mends their slew and length misses. Rebuilt for slack on the
# placed cells, they halve the total negative slack before setup repair.
proc tc_top_pre_repair {} {
  rsz::fully_rebuffer NULL
}

# congestion estimate in bounded time
# With the stage's 30 congestion passes the top's estimate had not ended after 45 minutes, each
# pass slower than the last. The next global route, the estimate's, gets 6 passes, as the route
# stage does.
proc tc_top_post_detail_place {} {
  rename ::global_route ::tc_top_place_global_route
  proc ::global_route args {
    set index [lsearch -exact $args -congestion_iterations]
    if {$index >= 0} {
      lset args [expr {$index + 1}] 6
    }
    rename ::global_route ""
    rename ::tc_top_place_global_route ::global_route
    uplevel 1 [list ::global_route {*}$args]
  }
}

# The fill register stage stood fixed in its column through global placement. Released, it can be
# sized and legalized with the rest. The inverter behind each register's QN joins it there: in the
# first placement with the column, 30 of the 512 stood 50 to 320 um away, one of them in the west
# end, and the fill bit to slice 3 ran there and back.
proc tc_top_post_global_place {} {
  set released 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![regexp {^u_l2_port/(fl_data|u_fill_gate/)} [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus PLACED
    incr released
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set inverter [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match INV* [[$inverter getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inverter setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      incr moved
    }
  }
  puts "hooks: $released fill stage cells released after global placement, $moved output inverters moved beside them"
  tc_top_return_port_home
  # The recall is off unless asked for: with it, the first detailed-route pass of the run of 10:31
  # left 148,223 violations, against 64,703 with the return entries in the end regions.
  if {[info exists ::env(TOP_RECALL_ENDS)] && $::env(TOP_RECALL_ENDS)} {
    tc_top_recall_from_ends
  }
}

# return port, slot BIST, scoreboard and request port in the center region
# Global placement of 09:20 put 141 of the return port's cells, 28 of its output registers among
# them, in the west end beside slice 0's return entries. The copy of their clock gate there took
# its enable from the core reset through the center region and missed by 297 ps after the tree.
# That of 13:55 put parts of the slot BIST's compare tree there, which then ran from the return
# registers to the west end and back three times (-241 ps). That of 22:38 put 1,579 of the
# scoreboard's cells and 122 of the request port's there, and the clock stage then moved wave
# registers into their gates' region, away from that logic: the route stage's global route
# overflowed 149,772 gcell edges over slice 1. These units' cells in an end region are mirrored
# into the center region about the two slices, ahead of repair and legalization.
# Mirrored at their own distance, the 1,855 cells of the placement of 02:56 landed in the center
# region's first 19.6 um, over cells that global placement had put there: cell area filled 92% of
# the rows from x 260 to 270 um below y 50 um (25 to 35% beside them), and the detailed route of
# 06:44 left 1,196 of its 3,347 markers there, on scoreboard nets on M2 to M4. TOP_HOME_SPREAD
# stretches the distance into the center region by its factor, which keeps the cells' order. At 3
# the densest bin fell from 90% to 65% (placement of 08:12), but after the clock tree the route
# stage's global route read -165.0 ps from the scoreboard's in-flight wave registers into the
# return port's tags, against -100.1 ps at 1, and overflowed 157 gcell edges against 121, so the
# factor stays 1 until a detailed route has judged it.
proc tc_top_return_port_home {} {
  set spread [expr {[info exists ::env(TOP_HOME_SPREAD)] ? $::env(TOP_HOME_SPREAD) : 1}]
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tc_slice" && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      dict set slices $index [$inst getBBox]
    }
  }
  set west_edge [[dict get $slices 0] xMin]
  set east_edge [[dict get $slices 3] xMax]
  set center_low [[dict get $slices 1] xMax]
  set center_high [[dict get $slices 2] xMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_(ret_port|slot_bist|scoreboard|req_port)/} [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $west_edge} {
      $inst setLocation [expr {$center_low + $spread * ($west_edge - $x - $width)}] $y
    } elseif {$x >= $east_edge} {
      $inst setLocation [expr {$center_high - $spread * ($x - $east_edge) - $width}] $y
    } else {
      continue
    }
    incr moved
  }
  puts "hooks: $moved return port, slot BIST, scoreboard and request port cells moved from the end regions into the center region"
}

# logic of the center region drawn into the die's end regions
# Slice 0's pins face its channel with slice 1, and slice 3's its channel with slice 2. With the
# channels kept plain, the rows nearest those pins are the end regions' (110 um off, against
# 121 um to the center region), and global placement of 00:27 put the return crossbar's back
# entries of slices 0 and 3 there (1,084 and 1,070 flops), so that their buses ran from the
# slice's pins to the die's end and back over two slices to the center region, and their clock
# gates were split by region. The floorplan counts them in the center region. After global
# placement every cell in an end region that belongs to neither end's units moves into the center
# region, mirrored about the region's edge and spread over the near half of it above the slot
# arrays, so that the cells keep their order; repair and legalization follow. The ports' buffers stay.
proc tc_top_recall_from_ends {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tc_slice" && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
      dict set slices $index [$inst getBBox]
    }
  }
  set west_edge [[dict get $slices 0] xMin]
  set east_edge [[dict get $slices 3] xMax]
  set center_low [[dict get $slices 1] xMax]
  set center_high [[dict get $slices 2] xMin]
  set core [$block getCoreArea]
  # Each end's cells spread over the near half of the center region, above the slot arrays. In
  # strips 24 um wide they stood at 95% of the rows (route of 08:22), and spread over the slot
  # arrays' band too, they were legalized into the few rows around the arrays, whose M4 then
  # overflowed (placement of 08:41).
  set strip [expr {($center_high - $center_low) / 2}]
  set band_low 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
    }
  }
  set band_low [expr {$band_low + round(2 * 0.27 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set band_scale [expr {double([$core yMax] - $band_low) / ([$core yMax] - [$core yMin])}]
  set west_scale [expr {double($strip) / ($west_edge - [$core xMin])}]
  set east_scale [expr {double($strip) / ([$core xMax] - $east_edge)}]
  set recalled {west 0 east 0}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(input|output)\d+$} $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $west_edge && ![regexp {^u_(ahb_regs|bist_ctrl|reset_sync)/} $name]} {
      set x [expr {$center_low + round($west_scale * ($west_edge - $x - $width))}]
      dict incr recalled west
    } elseif {$x >= $east_edge && (![regexp {^u_l2_port/} $name] || [regexp {^u_l2_port/fl_(data|entry)} $name])} {
      set x [expr {$center_high - round($east_scale * ($x - $east_edge)) - $width}]
      dict incr recalled east
    } else {
      continue
    }
    set y [expr {$band_low + round($band_scale * ($y - [$core yMin]))}]
    $inst setLocation $x $y
  }
  puts "hooks: [dict get $recalled west] cells recalled from the west end and [dict get $recalled east] from the east end into the center region"
}
