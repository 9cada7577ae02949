# detailed route passes and antenna rounds
# With M6 counted over the slices the global route is nearly clean, so the router gets passes 0 to
# 10 (its last pass index, -droute_end_iter, is TOP_ROUTE_PASSES, 10 unless set) and one antenna
# round, which bounds the stage's time.
# A pass of the whole top takes 25 to 45 minutes and up to 39 GB on 14 threads, so
# TOP_ROUTE_PASSES, TOP_ANTENNA_ROUNDS and TOP_DETAIL_ANTENNA_ROUNDS can bound a run by hand.
proc tc_top_read {} {
  set ::route_iterations [expr {[info exists ::env(TOP_ROUTE_PASSES)] ? $::env(TOP_ROUTE_PASSES) : 10}]
  set ::antenna_rounds [expr {[info exists ::env(TOP_ANTENNA_ROUNDS)] ? $::env(TOP_ANTENNA_ROUNDS) : 1}]
  # Each antenna round after the detailed route routes the whole top again, so it is bounded apart.
  set ::detail_antenna_rounds [expr {[info exists ::env(TOP_DETAIL_ANTENNA_ROUNDS)] ? \
    $::env(TOP_DETAIL_ANTENNA_ROUNDS) : $::antenna_rounds}]
  set ::tc_top_register_cells {DFF* SDF* DHL* DLL*}
  # After the incremental route that follows repair, the clock nets go back on their own routes.
  rename ::global_route ::tc_top_route_global_route
  proc ::global_route args {
    set status [catch {uplevel 1 [list ::tc_top_route_global_route {*}$args]} result options]
    if {$status == 0 && "-end_incremental" in $args && [info exists ::tc_top_clock_routes]} {
      tc_top_restore_clock_routes
    }
    return -options $options $result
  }
}

# clock nets on routes of their own
# The tree is balanced on placement parasitics. In the global route of 20:47, where the clock nets
# were routed among the signals, the scoreboard's and the return port's trees came 100 to 161 ps
# later than on placement parasitics, the return crossbar's about 50 ps later, and setup read
# -313.1 ps before repair (-82.8 ps after the tree). Routed alone on the same placement, with the
# signal nets set aside for the run, every gate's tree came within -26 to +5 ps of its placement
# arrival (probe of 00:36 on the repaired placement of 22:27). The clock nets are therefore routed
# first and alone, and their routes are kept as the router's segments and as guides. After each
# later global route (the whole top's, and the incremental one after repair) every clock net
# whose pins have not moved is put back on them, in the router, whose routes timing reads, and in
# the guides, which the detailed router reads. A clock net whose pins moved keeps its new route.
proc tc_top_clock_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    {*}[[$iterm getInst] getLocation]}]
}

proc tc_top_route_clocks_alone {} {
  set block [ord::get_db_block]
  set aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    $net setSpecial
    lappend aside $net
  }
  set status [catch {global_route -allow_congestion} result options]
  foreach net $aside {
    $net clearSpecial
  }
  if {$status} {
    return -options $options $result
  }
  set file [file rootname $::env(OUT)]_clocks.segments
  write_global_route_segments $file
  set segments {}
  set stream [open $file]
  set name ""
  set text ""
  foreach line [split [read $stream] \n] {
    if {$name eq ""} {
      if {[string trim $line] ne ""} {
        set name $line
        set text ""
      }
    } elseif {$line eq ")"} {
      dict set segments $name "$name\n$text)\n"
      set name ""
    } else {
      append text $line \n
    }
  }
  close $stream
  set ::tc_top_clock_routes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![dict exists $segments [$net getName]]} {
      continue
    }
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested]}]
    dict set ::tc_top_clock_routes [$net getName] [list [tc_top_clock_pins $net] [dict get $segments [$net getName]] \
      $guides]
  }
  puts "hooks: [dict size $::tc_top_clock_routes] clock nets routed alone, [llength $aside] signal nets set aside"
}

proc tc_top_restore_clock_routes {} {
  set block [ord::get_db_block]
  set kept {}
  set moved 0
  dict for {name saved} $::tc_top_clock_routes {
    lassign $saved pins segments guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [tc_top_clock_pins $net] ne $pins} {
      incr moved
      continue
    }
    dict set kept $name $segments
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
  # The router reads a segment file in place of all its routes, so the clock nets' own segments
  # replace theirs in a file of every net's routes.
  set all [file rootname $::env(OUT)]_all.segments
  set file [file rootname $::env(OUT)]_kept.segments
  write_global_route_segments $all
  set in [open $all]
  set out [open $file w]
  set name ""
  set skip 0
  set written {}
  while {[gets $in line] >= 0} {
    if {$name eq ""} {
      if {[string trim $line] eq ""} {
        continue
      }
      set name $line
      set skip [dict exists $kept $name]
      if {$skip} {
        puts -nonewline $out [dict get $kept $name]
        dict set written $name 1
      } else {
        puts $out $line
      }
      continue
    }
    if {!$skip} {
      puts $out $line
    }
    if {$line eq ")"} {
      set name ""
    }
  }
  close $in
  dict for {name segments} $kept {
    if {![dict exists $written $name]} {
      puts -nonewline $out $segments
    }
  }
  close $out
  read_global_route_segments $file
  file delete $all $file
  puts "hooks: [dict size $kept] clock nets back on their own routes, $moved with moved pins keep the new one"
}

# clock pins held through legalization
# In the route of 02:57 the incremental route after legalization stopped (GRT-0263) on a clock net
# whose registers legalization had moved: the router's routes of the clock nets are those read
# back, not those of its own whole route, and it did not route the moved net again. The cells on
# clock nets are therefore held in place while the repaired placement is legalized, so that no
# clock net changes there.
proc tc_top_pre_detail_place {} {
  set ::tc_top_held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::tc_top_held $inst
      }
    }
  }
  puts "hooks: [llength $::tc_top_held] cells on clock nets held through legalization"
}

proc tc_top_post_detail_place {} {
  foreach inst $::tc_top_held {
    $inst setPlacementStatus PLACED
  }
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
  tc_top_route_clocks_alone
  global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $::reports/route_congestion.rpt \
    -verbose
  tc_top_restore_clock_routes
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
# Repair leaves the registers at their sizes, so that the cells on clock nets can be held through
# legalization: in the route of 04:02 it had sized up two distributor registers, which, held in
# place, overlapped the row-end cells beside them (DPL-0033). Kept from repair altogether (the
# route of 04:46), the registers stopped repair_design, which cannot buffer a net ahead of a kept
# load (RSZ-3006), so the register cells are barred as repair's targets instead.
proc tc_top_pre_repair {} {
  tc_top_skip_next repair_timing 2
  set_dont_use $::tc_top_register_cells
}

# Hold repair on global-route wires had not ended its first pass over 11,516 endpoints after 30
# minutes, so hold is left to the clock tree stage's repair and to the routed database.
proc tc_top_post_repair {} {
  set minutes [expr {[info exists ::env(TOP_SETUP_MINUTES)] ? $::env(TOP_SETUP_MINUTES) : 10}]
  set ::env(TOP_HOLD_REPAIR) 0
  tc_top_repair $minutes 0 $::hold_margin
  unset_dont_use $::tc_top_register_cells
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
}

# restart from the global-route database
# The database keeps the route guides of the stage's last global route, clock nets on their own
# routes, and a restart goes straight to the detailed route on them. A database without guides
# (DRT-0626 on a restart) is routed globally once more on its repaired placement.
proc tc_top_pre_detail_route {} {
  tc_top_wait_for_memory
  if {[info exists ::tc_top_clock_routes]} {
    tc_top_restore_clock_routes
  }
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
