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
# sized and legalized with the rest.
proc tc_top_post_global_place {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_l2_port/(fl_data|u_fill_gate/)} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "hooks: $released fill stage cells released after global placement"
}
