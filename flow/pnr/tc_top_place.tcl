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
}
