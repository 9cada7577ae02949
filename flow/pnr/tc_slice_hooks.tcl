# slice geometry from the placed memories
# The two logic columns lie between the pin edges of the bank pairs, and the north strip starts a
# halo above the banks. Nothing can cross a bank east-west below the strip, because the banks take
# M1 to M4 and M5 runs north-south.
proc tc_slice_geometry {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_bank(\d)} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set edges {}
  set top 0
  dict for {index inst} $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      dict set edges $index [$box xMin]
    } else {
      dict set edges $index [$box xMax]
    }
    set top [expr {max($top, [$box yMax])}]
  }
  set west [lsort -integer [list [dict get $edges 0] [dict get $edges 2]]]
  set east [lsort -integer [list [dict get $edges 1] [dict get $edges 3]]]
  set halo [expr {round(1.08 * $dbu)}]
  dict create banks $banks edges $edges west $west east $east strip [expr {$top + $halo}] halo $halo \
    column {0 west 2 west 1 east 3 east}
}

proc tc_slice_side {geometry x y} {
  if {$y >= [dict get $geometry strip]} {
    return north
  }
  foreach side {west east} {
    lassign [dict get $geometry $side] low high
    if {$x >= $low && $x <= $high} {
      return $side
    }
  }
  return bank
}

# detailed route passes
# The stage stops after 7 passes, which left thousands of markers on the congested slice. With the
# congestion relieved, the router is let run until it converges or reaches 15 passes.
proc tc_slice_read {} {
  set ::route_iterations 14
}

# bank logic in its own column
# Global placement put the gates that form a bank's clock enable beside the other column's bank,
# where the BIST select reaches them, so each of their nets crossed two banks. They are moved to
# their bank's column at the same height and legalized there.
proc tc_slice_post_global_place {} {
  set geometry [tc_slice_geometry]
  set block [ord::get_db_block]

  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank(\d)/} [$inst getName] -> index] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set side [dict get $geometry column $index]
    if {[tc_slice_side $geometry $x $y] eq $side} {
      continue
    }
    lassign [dict get $geometry $side] low high
    set halo [dict get $geometry halo]
    set x [expr {[dict get $geometry edges $index] == $low ? $low + 3 * $halo : $high - 4 * $halo}]
    set y [expr {min($y, [dict get $geometry strip] - 3 * [dict get $geometry halo])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "hooks: $moved bank gates moved to their own column"
}

# nets that span both columns
# A net with loads in both columns takes the shortest tree straight across the banks, where no
# layer runs east-west, and the routers overflow there or detour at the column's height. The
# loads in the column away from the driver are given a buffer of their own in the north strip
# above that column, just clear of the read band, so the net reaches them from the north. Clock
# nets are left to the tree.
# The buffer is sized for the wire down the column, one step per 30 um to its farthest load: a
# BUFx4f that drove the fill enable 65 um down a column took 511 ps on global-route wires.
proc tc_slice_split_crossings {} {
  set geometry [tc_slice_geometry]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set masters [lmap name {BUFx4f BUFx6f BUFx12f} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
  set halo [dict get $geometry halo]
  set above [expr {[dict get $geometry strip] + 2 * $halo}]
  set band [$block findRegion bank_read]
  if {$band ne "NULL"} {
    foreach box [$band getBoundaries] {
      set above [expr {max($above, [$box yMax] + $halo)}]
    }
  }
  set split 0
  set sizes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {west {} east {}}
    set clock 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
      }
      set side [tc_slice_side $geometry $x $y]
      if {[$iterm isOutputSignal]} {
        set driver $side
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
          set clock 1
        }
        if {$side in {west east}} {
          dict lappend loads $side $iterm
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [tc_slice_side $geometry [$box xMin] [$box yMin]]
      }
    }
    if {$clock || [llength [dict get $loads west]] == 0 || [llength [dict get $loads east]] == 0} {
      continue
    }
    foreach side {west east} {
      if {$side eq $driver} {
        continue
      }
      lassign [dict get $geometry $side] low high
      set x [expr {($low + $high) / 2}]
      set reach 0
      foreach iterm [dict get $loads $side] {
        lassign [$iterm getAvgXY] found load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $above))}]
      }
      set master [lindex $masters [expr {min(2, int($reach / (30.0 * $dbu)))}]]
      while {[$block findInst "column_${side}_${split}_buffer"] ne "NULL"} {
        incr split
      }
      set branch [odb::dbNet_create $block "column_${side}_${split}_net"]
      set buffer [odb::dbInst_create $block $master "column_${side}_${split}_buffer"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach iterm [dict get $loads $side] {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $above
      $buffer setPlacementStatus PLACED
      dict incr sizes [$master getName]
      incr split
    }
  }
  puts "hooks: [tcl::mathop::+ 0 {*}[dict values $sizes]] column buffers for nets that span both columns ($sizes)"
  global_connect
}

# Only the place stage splits. The later stages legalize after their last repair, so a buffer
# added there would go unsized and untimed.
proc tc_slice_pre_detail_place {} {
  if {[file rootname [file tail $::env(OUT)]] eq "place"} {
    tc_slice_split_crossings
  }
}

# clock arrival at each register's clock pin, in ps, by corner
proc tc_slice_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  set ::tc_slice_sta_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::tc_slice_sta_pins $iterm $pin
    dict for {corner seconds} $corners {
      dict set arrivals $iterm $corner [expr {$seconds * 1e12}]
    }
  }
  return $arrivals
}

proc tc_slice_mean {arrivals corner} {
  set sum 0.0
  dict for {iterm corners} $arrivals {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  expr {$sum / [dict size $arrivals]}
}

proc tc_slice_pin_arrival {iterm corner} {
  foreach candidate [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $candidate lib_pin_name] eq [[$iterm getMTerm] getName]} {
      set pin $candidate
    }
  }
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times clk $corner] * 1e12}
}

# registers on port paths
# Sign-off counts every register that a port reaches through logic, at any depth, rst_n included:
# the reset is synchronous at the slice's flops, so each flop with a reset is on rst_n's port path.
# Traced through eight gates without rst_n, the set held 933 registers and sign-off's 2,582; the
# 145 registers over the port-skew bound in the final of 00:54 were all outside it.
proc tc_slice_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk scan_en test_mode} || [string match scan_* $name]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {![dict exists $registers $inst] || $input} {
              dict set registers $inst [expr {$input ? "input" : "output"}]
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $registers
}

proc tc_slice_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# memory clocks ahead of their registers
# The kit memories hold their write data 50 ps after the clock. Hung one level above a register
# leaf, a bank's gated clock arrived about 60 ps after the fill register that drives its write
# data, so each of the 512 write-data bits took four hold buffers at the foot of a column. Each
# memory's clock gate is placed beside the memory's clock pin and hung higher in the tree, a level
# at a time, until the memory's clock leads the mean register arrival at the fast corner by the
# lead, less the tolerance. A level is about 20 ps there. Setup into a memory loses as much as
# its clock gains, so the lead is kept small.
proc tc_slice_memory_clocks {lead tolerance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set arrivals [tc_slice_arrivals]
  set target [expr {[tc_slice_mean $arrivals fast] - $lead}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach macro_clock [$inst getITerms] {
      if {![$macro_clock isInputSignal] || [[$macro_clock getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set gate [[tc_slice_driver [$macro_clock getNet]] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      lassign [$macro_clock getAvgXY] found x y
      set offset [expr {[[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 < $x ? 2 * $dbu : -4 * $dbu}]
      $gate setLocation [expr {$x + $offset}] $y
      set gate_clock [$gate findITerm CLK]
      for {set step 0} {$step < 6} {incr step} {
        estimate_parasitics -placement
        set arrival [tc_slice_pin_arrival $macro_clock fast]
        if {$arrival <= $target + $tolerance} {
          break
        }
        set source [tc_slice_driver [$gate_clock getNet]]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
          break
        }
        set upper [[[$source getInst] findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper
      }
      puts [format "hooks: %s/%s at %.1f ps (fast), target %.1f, on %s" [$inst getName] \
        [[$macro_clock getMTerm] getName] [tc_slice_pin_arrival $macro_clock fast] $target \
        [[$gate_clock getNet] getName]]
    }
  }
}

# port registers near the mean arrival
# Port budgets count from the mean clock arrival. The fill and lookup registers sit at the ends of
# long branches and arrived 25 to 50 ps late, which cost hold buffers on every fill bit and broke
# the 30 ps bound. A leaf whose port registers arrive more than the late bound after the mean is
# hung one level higher, and a leaf whose port registers arrive more than the early bound ahead of
# it gets a delay buffer in front of those registers.
# A buffer takes hung leaves only up to the load cap, the latest leaves first. Without a cap the
# rule hung 35 leaves on one level-3 buffer (41 loads) in the tree of 00:54; routed, that buffer
# took 66 ps against its siblings' 40, and every register below it came late (port skew 73.6 ps).
proc tc_slice_port_clocks {early late cap} {
  set registers [tc_slice_port_registers]
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [tc_slice_arrivals]
    set means [dict create]
    foreach corner {slow fast} {
      dict set means $corner [tc_slice_mean $arrivals $corner]
    }
    set leaves {}
    dict for {inst direction} $registers {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || ![dict exists $arrivals $clock]} {
        continue
      }
      dict lappend leaves [[$clock getNet] getName] [list $clock $direction]
    }
    set lifts {}
    set delays {}
    dict for {name members} $leaves {
      set net [[ord::get_db_block] findNet $name]
      set worst_late -1e9
      set worst_early 1e9
      foreach member $members {
        lassign $member clock direction
        foreach corner {slow fast} {
          set offset [expr {[dict get $arrivals $clock $corner] - [dict get $means $corner]}]
          set worst_late [expr {max($worst_late, $offset)}]
          set worst_early [expr {min($worst_early, $offset)}]
        }
      }
      set source [tc_slice_driver $net]
      if {$worst_late > $late && $source ne "NULL"} {
        set buffer [$source getInst]
        set parent [tc_slice_driver [[$buffer findITerm A] getNet]]
        if {[string match BUF* [[$buffer getMaster] getName]] && $parent ne "NULL" \
              && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
          lappend lifts [list [$buffer findITerm A] [[[$parent getInst] findITerm A] getNet] $worst_late]
        }
      } elseif {$worst_early < -$early} {
        lappend delays [list $name [lmap member $members {dict get $::tc_slice_sta_pins [lindex $member 0]}]]
      }
    }

    set loads {}
    set kept {}
    foreach lift [lsort -real -decreasing -index 2 $lifts] {
      lassign $lift input upper
      if {![dict exists $loads $upper]} {
        set count 0
        foreach iterm [$upper getITerms] {
          incr count [$iterm isInputSignal]
        }
        dict set loads $upper $count
      }
      if {[dict get $loads $upper] >= $cap} {
        continue
      }
      dict incr loads $upper
      $input disconnect
      $input connect $upper
      lappend kept $lift
    }
    set lifts $kept
    # Delay buffers go in only once no leaf moves, on the parasitics just estimated, because
    # insert_buffer refuses parasitics made stale by the moves (EST-0104).
    if {[llength $lifts] == 0} {
      foreach delay $delays {
        lassign $delay name pins
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
          -buffer_name port_delay -net_name port_delay_net
      }
    }
    set lifted [llength $lifts]
    set delayed [expr {$lifted ? 0 : [llength $delays]}]
    puts "hooks: port clocks, round $round: $lifted leaves hung higher, $delayed delayed"
    if {$lifted == 0} {
      break
    }
  }
  set arrivals [tc_slice_arrivals]
  foreach corner {slow fast} {
    set mean [tc_slice_mean $arrivals $corner]
    set offsets {}
    dict for {inst direction} $registers {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [dict exists $arrivals $clock]} {
        lappend offsets [expr {[dict get $arrivals $clock $corner] - $mean}]
      }
    }
    puts [format "hooks: %s: mean %.1f ps, port registers %d from %.1f to %.1f ps off the mean" $corner $mean \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# The memory clocks are hung first, because their gates load the upper tree and slow the
# branches below them by up to 15 ps.
proc tc_slice_post_cts {} {
  tc_slice_memory_clocks 10 6
  tc_slice_port_clocks 22 10 10
}

# delay cells for hold
# The platform bars the HB delay cells with every other x0.67 cell. Freed for hold repair, one of
# them replaces two to four BUFx2 on a short path, which keeps the foot of each column, where
# the fill bits arrive, from filling up with hold buffers.
proc tc_slice_free_delay_cells {} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
}

proc tc_slice_pre_cts_repair {} {
  tc_slice_free_delay_cells
}

proc tc_slice_pre_repair {} {
  tc_slice_free_delay_cells
}

# global routing over the memories
# With M5 as its top layer, the global router blocks the memories on M5 as well as on M1 to M4,
# though only M1 to M4 are taken (5,300 overflowing edges over and beside the banks in the
# route of 06:22). With M6 named as the top layer and given no capacity, it counts M5 over the
# memories as the detailed router sees it. M6 stays the top's: the few guides that still end on
# it are moved down to M5 before the layers are set back for detailed routing.
# The layers stay up to M6 through repair and the incremental route after legalization. Set back
# before them, the nets that repair touched were rerouted without M5 over the banks, and one
# column buffer's net went round the east end of the slice (198 um for 65 um, -436 ps).
proc tc_slice_pre_global_route {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M6 1.0
}

# clock nets on their first route
# The incremental route after repair rips up nets in the overflowing gcells, clock nets among
# them. It sent the clock root 319 um for a span of 89 um and dropped its rule, and registers
# below it were clocked up to 110 ps later (-270 ps setup, -113 ps hold on global-route wires
# against +21.7 ps after repair). The clock nets' guides are kept after the first route, and
# every clock net whose pins have not moved gets them back before the detailed route.
proc tc_slice_clock_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    {*}[[$iterm getInst] getLocation]}]
}

proc tc_slice_post_global_route {} {
  set ::tc_slice_clock_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested]}]
      dict set ::tc_slice_clock_guides [$net getName] [list [tc_slice_clock_pins $net] $guides]
    }
  }
}

proc tc_slice_clock_guide_length {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach guide [$net getGuides] {
        set length [expr {$length + max([[$guide getBox] dx], [[$guide getBox] dy])}]
      }
    }
  }
  expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc tc_slice_restore_clock_guides {} {
  set block [ord::get_db_block]
  set before [tc_slice_clock_guide_length]
  set restored 0
  dict for {name saved} $::tc_slice_clock_guides {
    lassign $saved pins guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength $guides] == 0 || [tc_slice_clock_pins $net] ne $pins} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
    incr restored
  }
  puts [format "hooks: %d of %d clock nets on their first guides, clock guides %.0f um, were %.0f um" $restored \
    [dict size $::tc_slice_clock_guides] [tc_slice_clock_guide_length] $before]
}

proc tc_slice_pre_detail_route {} {
  if {[info exists ::tc_slice_clock_guides]} {
    tc_slice_restore_clock_guides
  }
  set_routing_layers -signal M2-M5 -clock M4-M5
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} {
        continue
      }
      set via [$guide getViaLayer]
      if {$via eq "NULL" || $via eq $m6 || [$via getRoutingLevel] > 5} {
        set via $m5
      }
      odb::dbGuide_create $net $m5 $via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr moved
    }
  }
  puts "hooks: $moved route guides moved from M6 to M5"
}

# clock branches across the banks
# The tree builder clusters by distance and does not see that no layer crosses the banks below the
# north strip. Its routed branches from one column to the other climb to the strip and come down
# again, about 140 um for 45 um in its estimate, and the registers below them were clocked up to
# 125 ps after the mean (routed slice of 16:25), and so were the strip's branches fed from below
# them. Each clock buffer that lies below such a crossing and outside its driver's column (in the
# other column or in the strip) is hung on the nearest buffer of the same tree level in its own
# region that lies below none, so that every path keeps its number of stages. A buffer whose
# region has no such buffer stays: a
# twin buffer given to the east column's lower half was routed round the congested column top
# (180 um, 137 ps), later than the branch it replaced.
proc tc_slice_route_length {geometry from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set from_side [tc_slice_side $geometry $from_x $from_y]
  set to_side [tc_slice_side $geometry $to_x $to_y]
  set strip [dict get $geometry strip]
  if {$from_side in {west east} && $to_side in {west east} && $from_side ne $to_side} {
    return [expr {2 * $strip - $from_y - $to_y + abs($from_x - $to_x)}]
  }
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

proc tc_slice_clock_columns {} {
  set geometry [tc_slice_geometry]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # tree levels of the buffers from the clock port, and the buffers below a crossing
  set levels {}
  set crossed {}
  set frontier [list [list [[$block findBTerm clk] getNet] "" 0]]
  for {set level 1} {[llength $frontier] > 0} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net driver above
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [dict exists $levels $inst] || $output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        dict set levels $inst $level
        set below $above
        if {$driver ne ""} {
          lassign [$driver getLocation] driver_x driver_y
          lassign [$inst getLocation] x y
          if {[tc_slice_route_length $geometry [list $driver_x $driver_y] [list $x $y]]
              > abs($driver_x - $x) + abs($driver_y - $y)} {
            set below 1
          }
        }
        dict set crossed $inst $below
        lappend next [list [$output getNet] $inst $below]
      }
    }
    set frontier $next
  }

  # Only buffers that clock no register take a moved branch, so that no leaf drives another.
  set branches {}
  set places {}
  dict for {inst level} $levels {
    set branch 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
          && ![string match ICG* [$master getName]]} {
        set branch 0
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set places $inst [list $x $y [tc_slice_side $geometry $x $y]]
    if {$branch} {
      dict set branches $inst 1
    }
  }

  set moves {}
  dict for {driver level} $levels {
    lassign [dict get $places $driver] driver_x driver_y driver_side
    if {$driver_side ni {west east} || ![dict get $crossed $driver]} {
      continue
    }
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $levels $load]} {
        continue
      }
      lassign [dict get $places $load] x y side
      if {$side eq $driver_side || $side ni {west east north}} {
        continue
      }
      set best ""
      set best_length [tc_slice_route_length $geometry [list $driver_x $driver_y] [list $x $y]]
      set length $best_length
      dict for {other flag} $branches {
        lassign [dict get $places $other] other_x other_y other_side
        if {[dict get $levels $other] != $level || $other_side ne $side || [dict get $crossed $other]} {
          continue
        }
        set other_length [tc_slice_route_length $geometry [list $other_x $other_y] [list $x $y]]
        if {$other_length < $best_length} {
          set best $other
          set best_length $other_length
        }
      }
      if {$best ne ""} {
        lappend moves [list $iterm $best $length $best_length]
      }
    }
  }

  foreach move $moves {
    lassign $move iterm best length best_length
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "hooks: %s hung on %s, %.0f um for %.0f um" [[$iterm getInst] getName] [$best getName] \
      [expr {$best_length / double($dbu)}] [expr {$length / double($dbu)}]]
  }
  puts "hooks: [llength $moves] clock buffers hung in their own region"
}

# buffer trees of the input ports
# Repair after placement left port trees that run away from the port and back. The fill enable
# entered at the east edge, went to a buffer 66 um west, down the west column and up again, and
# reached the east column's buffer after 253 um and three buffers (-182 ps at fl_valid). A buffer
# of a port's tree whose wire path from the port buffer is over three times its distance to it is
# hung on the port buffer's net. The tree's buffers do not invert, so every load keeps its value.
proc tc_slice_port_trees {} {
  set geometry [tc_slice_geometry]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $port_net eq "NULL"
        || [$port_net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$port_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set root_place [$root getLocation]
    set frontier [list [list $root 0]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach entry $frontier {
        lassign $entry driver path
        set driver_place [$driver getLocation]
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
              || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
          }
          set place [$inst getLocation]
          set length [expr {$path + [tc_slice_route_length $geometry $driver_place $place]}]
          set root_length [tc_slice_route_length $geometry $root_place $place]
          if {$driver ne $root && 3 * $root_length < $length} {
            $iterm disconnect
            $iterm connect $root_net
            puts [format "hooks: %s hung on %s, %.0f um for %.0f um" [$inst getName] [$root getName] \
              [expr {$root_length / double($dbu)}] [expr {$length / double($dbu)}]]
            set length $root_length
            incr moved
          }
          lappend next [list $inst $length]
        }
      }
      set frontier $next
    }
  }
  puts "hooks: $moved port tree buffers hung on their port's buffer"
}

# column buffers fed from their own column
# The place stage hangs a net's loads in the far column on a buffer at that column's top, so that
# the net crosses in the north strip. Later repair buffers the net on its Steiner tree, which runs
# straight across the banks; legalized, those repeaters carry it along the strip south of the banks
# and into the far column from below. The column buffer then stands at the end of a climb and a
# descent: in the rebuild of 16:46 the BIST bank-pair select reached bank 2's clock gate from 43 um
# up the west column through its column buffer at 94 um and back down to 16 um (-102.3 ps), and
# 15 of the 38 column buffers were fed from inside their own column. Such a buffer is moved to the
# middle of its driver and its loads, inside the column, and legalized there.
proc tc_slice_column_feeds {} {
  set geometry [tc_slice_geometry]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^column_(west|east)_\d+_buffer$} [$inst getName] -> side]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[tc_slice_side $geometry $driver_x $driver_y] ne $side} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] == 0} {
      continue
    }
    set load_x 0.0
    set load_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round(($driver_x + $load_x) / 2.0)}]
    set y [expr {round(($driver_y + $load_y) / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "hooks: %s moved from (%.1f, %.1f) to (%.1f, %.1f), between %s and %d loads" [$inst getName] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [[$driver getInst] getName] [llength $loads]]
    incr moved
  }
  puts "hooks: $moved column buffers fed from their own column moved toward their loads"
}

proc tc_slice_tree_edit {} {
  tc_slice_clock_columns
  tc_slice_port_trees
  tc_slice_column_feeds
}
