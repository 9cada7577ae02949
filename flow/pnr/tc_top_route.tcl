# detailed route passes and antenna rounds
# With M6 counted over the slices the global route is nearly clean, so the router gets ten passes
# and one antenna round, which bounds the stage's time.
# A first pass of the whole top takes 35 minutes and 36 GB, and the second one was at a fifth after
# 13 minutes, so TOP_ROUTE_PASSES and TOP_ANTENNA_ROUNDS can bound a run by hand.
proc tc_top_read {} {
  set ::route_iterations [expr {[info exists ::env(TOP_ROUTE_PASSES)] ? $::env(TOP_ROUTE_PASSES) : 10}]
  set ::antenna_rounds [expr {[info exists ::env(TOP_ANTENNA_ROUNDS)] ? $::env(TOP_ANTENNA_ROUNDS) : 1}]
  # Each antenna round after the detailed route routes the whole top again, so it is bounded apart.
  set ::detail_antenna_rounds [expr {[info exists ::env(TOP_DETAIL_ANTENNA_ROUNDS)] ? \
    $::env(TOP_DETAIL_ANTENNA_ROUNDS) : $::antenna_rounds}]
}

# global route
# Over a slice the abstract blocks M1 to M5, so M6 carries every east-west wire there and M7 every
# north-south one. Neither is derated, since the top's cells put little local wiring on them. A
# region adjustment of 0.15 on M6 outside the slices gave the router five times M6's resources
# (-401.83% reduction), so the adjustment is left at 0 over the whole die. The router gets 15
# congestion passes (6 left 6,786 of overflow in the route of 10:18) and writes its report, and
# the overflow that is left is for the detailed router.
proc tc_top_pre_global_route {} {
  tc_top_drop_leaf_ndr
  foreach layer {M6 M7} {
    set_global_routing_layer_adjustment $layer 0
  }
  global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $::reports/route_congestion.rpt \
    -verbose
  tc_top_skip_next global_route
}

# clock rules only on the trunk
# The tree builder gives each tree's root nets double spacing. With the center region's trees
# crowded, the global router of 07:25 disabled that rule one net per round of its overflow passes
# (GRT-0273), 16 rounds in 55 minutes against 3 before, so only the trunk and tap nets keep it.
proc tc_top_drop_leaf_ndr {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match clk_t* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "hooks: double spacing taken off $dropped clock nets below the taps"
}

# repair in bounded time on global-route wires
proc tc_top_pre_repair {} {
  tc_top_skip_next repair_timing 2
}

# Hold repair on global-route wires had not ended its first pass over 11,516 endpoints after 30
# minutes, so hold is left to the clock tree stage's repair and to the routed database.
proc tc_top_post_repair {} {
  set minutes [expr {[info exists ::env(TOP_SETUP_MINUTES)] ? $::env(TOP_SETUP_MINUTES) : 10}]
  set ::env(TOP_HOLD_REPAIR) 0
  tc_top_repair $minutes 0 $::hold_margin
}

# restart from the global-route database
# That database keeps no route guides (DRT-0626 on a restart), so a restart routes globally once
# more on its repaired placement.
proc tc_top_pre_detail_route {} {
  tc_top_wait_for_memory
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      return
    }
  }
  tc_top_drop_leaf_ndr
  foreach layer {M6 M7} {
    set_global_routing_layer_adjustment $layer 0
  }
  global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $::reports/route_congestion.rpt \
    -verbose
}

# memory for the detailed route
# Its first pass takes about 40 GB at the top. On a shared machine TOP_DETAIL_WAIT_GB holds the
# stage here until that much memory is available.
proc tc_top_wait_for_memory {} {
  if {![info exists ::env(TOP_DETAIL_WAIT_GB)]} {
    return
  }
  set started [clock seconds]
  while 1 {
    set meminfo [open /proc/meminfo]
    set text [read $meminfo]
    close $meminfo
    regexp {MemAvailable:\s+(\d+)} $text -> available
    if {$available >= $::env(TOP_DETAIL_WAIT_GB) * 1048576} {
      break
    }
    after 60000
  }
  puts "hooks: waited [expr {([clock seconds] - $started) / 60}] minutes for $::env(TOP_DETAIL_WAIT_GB) GB of memory"
}
