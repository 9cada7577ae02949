source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set out_dir [file dirname $::env(OUT)]
set reports $out_dir/reports
file mkdir $reports

# level settings
# The margins are those of the route stage. Timing is read from an extraction of the routed wires,
# so they cover only the wires that the router adds to the repaired nets.
set top_layer [expr {$level eq "tc_slice" ? "M5" : "M7"}]
set displacement [expr {$level eq "tc_top" ? {100 20} : {27 27}}]
set setup_margin 10
set hold_margin 10
# The router keeps every wire that the ECO leaves in place, so its passes work on the route stage's
# markers as well as on the changed nets. A pass on the slice takes 4 to 9 minutes.
set tree_iterations 0
set eco_iterations 5
set antenna_rounds 3

read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
hook read

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# parasitics of the routed wires
# Extraction rewrites the routed wires, and a detailed route later in the same session counted
# over 800,000 markers in its first pass on a slice that held 875. Each extraction therefore runs
# in an openroad session of its own, on a database written for it. ASAP7 has one set of
# extraction rules, so both corners read the same extraction.
proc extract_corners {database tag} {
  set spef $::reports/eco_$tag.spef
  exec env IN=$database OUT=$spef openroad -no_init -threads [ord::thread_count] -exit \
    [file join $::pnr_dir extract.tcl] > $::reports/eco_extract_$tag.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {tag} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s %s: worst setup slack (ps) %.1f, worst hold slack (ps) %.1f" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend lines [format "%s: setup TNS (ps) %.1f, slew violations %d, capacitance violations %d" $tag \
    [sta::total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set drc [open $file]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $drc
  }
  return $markers
}

# delay cells that setup pays for
# Hold repair sizes its delay cells on the wires of its own stage. On the routed wires some hold far
# more than their paths need (an HB4xp67 on the slice's reset input left 136 ps of hold slack and
# cost 90 ps of setup in the final of 19:37), so a delay cell on a path within 100 ps of its setup
# limit takes the smallest cell that still meets hold at every corner. The window is wide because
# the repeaters and buffers that this stage adds are timed without wires until its route: in the
# first run with the repeaters, one on the reset input cost 73 ps after the route, behind an
# HB4xp67 that the setup margin alone had not reached (-85.9 ps).
proc downsize_delay_cells {} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max 100 -group_path_count 5000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [$::block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm ne "NULL" && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $cells] {
    set master [[[$::block findInst $name] getMaster] getName]
    regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size vt
    set candidates {}
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      lappend candidates HB${smaller}xp67_ASAP7_75t_$vt
    }
    lappend candidates BUFx2_ASAP7_75t_$vt
    set kept $master
    foreach candidate $candidates {
      replace_cell $name $candidate
      set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $::hold_margin} {
        break
      }
      set kept $candidate
    }
    replace_cell $name $kept
    if {$kept ne $master} {
      puts "eco: $name $master to $kept"
      incr swapped
    }
  }
  puts "eco: [dict size $cells] delay cells on paths within 100 ps of setup, $swapped downsized"
  return $swapped
}

# repeaters on slow routed wires
# repair_design sizes from its own Steiner estimate, and 65 slew misses on wires that the router
# took around the slice's banks stood through it. Every net whose loads miss the slew limit on the
# extracted wires gets a buffer for those loads, halfway between its driver and them.
proc repeat_slow_wires {{tag before}} {
  set report $::reports/eco_slew_$tag.rpt
  report_check_types -max_slew -violators > $report
  set loads {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
  close $source
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  dict for {name iterms} $loads {
    set net [$::block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    set box [[$driver getInst] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $x) / 2.0 / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $y) / 2.0 / $dbu}]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_slew_${tag}_$added -net_name eco_slew_net_${tag}_$added
    incr added
  }
  puts "eco: [dict size $loads] nets with slew misses, $added repeaters"
}

# cells and connections ahead of a round of edits
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc start_round {} {
  set ::placed {}
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::connections {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::connections [$net getName] [net_pins $net]
    }
  }
  hook pre_global_route
  global_route -start_incremental
}

# legalize and route a round of edits
# Only new and resized cells move: every other cell is locked while they are legalized. The nets
# whose pins changed, or whose cells were resized or moved, lose their wires and are routed again.
# The router keeps every other wire.
proc finish_round {tag iterations} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name]
        && [dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  hook pre_detail_place
  detailed_placement -max_displacement $::displacement
  hook post_detail_place
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed $name]
        || [dict get $::placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  set cleared 0
  dict for {name flag} $changed {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $tag: [dict size $changed] nets changed, $cleared routed nets cleared for the router"
  # No congestion report here: with -end_incremental the router wrote it under a garbled file name.
  global_route -end_incremental -allow_congestion
  if {[dict size $changed] == 0} {
    return 0
  }

  hook pre_detail_route
  route_detailed $tag [expr {min(1, $iterations)}]
  if {$iterations > 1} {
    route_detailed $tag $iterations
  }
  hook post_detail_route
  return [dict size $changed]
}

# detailed route of a round
# The router can stop with DRT-1231 (a pin without access point) on a net that the round did not
# touch, once a later pass rips it up near a changed cell. The net's wire is then cleared and the
# route run again. Its first two passes, which rip up only nets with markers, run as a call of
# their own, so that such a stop loses only the passes after them.
proc route_detailed {tag iterations} {
  set log $::reports/eco_${tag}_route.log
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set command [list detailed_route -output_drc $::reports/eco_${tag}_drc.rpt -droute_end_iter $iterations \
      -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set source [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
    close $source
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $tag: no access point at $pin, wire of [$net getName] cleared"
    }
  }
  error "eco: $tag: the detailed route stopped on DRT-1231 four times"
}

# buffer tree edits
# A level may rebuild branches of the clock tree, or of other buffer trees, that the routed wires
# showed to be late. They are routed before the extraction that the repair reads, so that it
# times their new wires.
set eco_db $::env(OUT)
set tree_db [file rootname $eco_db]_trees.odb
start_round
hook tree_edit
set tree_markers ""
if {[finish_round trees $tree_iterations] > 0} {
  set tree_markers [count_markers $reports/eco_trees_drc.rpt]
  write_db $tree_db
} else {
  set tree_db $::env(IN)
}

extract_corners $tree_db before
set summary [slack_summary before]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

start_round
hook pre_repair

# repair on extracted parasitics
# The HB delay cells serve hold repair only. Free for the slew repair too, one of them stood in a
# BIST address chain as a slew buffer (171 ps, setup -114.3 ps at the final of 18:29).
set_dont_use {HB*xp67_ASAP7_75t_*}
repair_design
repeat_slow_wires
downsize_delay_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
hook post_repair

# ports that reach logic without a buffer
# Scan stitching connects the free scan_in bits after the ports were buffered, and repair may
# take a port's buffer out, so every input is checked once the repair is done. A delay cell
# counts as the port's buffer.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 0 || [[$bterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name eco_${base}_buffer -net_name eco_${base}_net
  puts "eco: $name buffered"
}

set changed [finish_round repair $eco_iterations]
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/eco_repair_drc.rpt -droute_end_iter $eco_iterations -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
write_db $eco_db
set markers [count_markers $reports/eco_repair_drc.rpt]

# timing of the routed result
extract_corners $eco_db after

# delay cells once more on the routed repair
# The repair's own repeaters and buffers were timed without wires, and behind the one on the
# reset input an HB4xp67 took the slice's reset paths to -86.7 ps (eco run of 23:40), so the
# delay cells are checked again on the extraction of the routed result and the cells that change
# get one pass of the router, ahead of the reroute stage's whole schedule.
start_round
if {[downsize_delay_cells] > 0} {
  finish_round late 1
  write_db $eco_db
  extract_corners $eco_db late
} else {
  global_route -end_incremental -allow_congestion
}
lappend summary {*}[slack_summary after]

# a second repair on the routed repair's wires
# The first repair times its repeaters and buffers without wires. With M5 kept off the banks the
# east column's wires ran longer, and the rebuild of 13:21 came out of this stage 144.7 ps short
# of setup on the BIST select into bank 1's address, with 31 slew misses on the extraction of its
# own route. Where that extraction still misses setup or slew, the repair runs once more on it,
# and the nets that it changes get the router's passes.
if {[sta::worst_slack -max] < 0 || [sta::max_slew_violation_count] > 0} {
  start_round
  set_dont_use {HB*xp67_ASAP7_75t_*}
  repair_design
  repeat_slow_wires wires
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set rechanged [finish_round wires $eco_iterations]
  if {$rechanged > 0} {
    write_db $eco_db
    set markers [count_markers $reports/eco_wires_drc.rpt]
    extract_corners $eco_db wires
  }
  lappend summary {*}[slack_summary wires]
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_after.rpt

set report [open $reports/eco_summary.rpt w]
puts $report [format "level %s" $level]
puts $report [join $summary \n]
if {$tree_markers ne ""} {
  puts $report [format "tree edits routed, detailed route violations %d" $tree_markers]
}
puts $report [format "nets changed %d, detailed route violations %d" $changed $markers]
close $report
puts [exec cat $reports/eco_summary.rpt]
