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
# A detailed-route pass on the whole slice takes 3 to 5 minutes even with few markers, so the ECO
# stops after two. The final stage extracts and times the result.
set eco_iterations 1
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
# ASAP7 has one set of extraction rules, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
proc extract_corners {tag} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  foreach corner $::corners {
    write_spef $::reports/eco_${tag}_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::reports/eco_${tag}_$corner.spef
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

extract_corners before
set summary [slack_summary before]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

# cells and connections before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

hook pre_global_route
global_route -start_incremental
hook pre_repair

# ports that reach logic without a buffer
# Scan stitching connects the free scan_in bits after the ports were buffered, so those bits
# drive a flop's scan input straight from the pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $loads] == 0 || [[$bterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name eco_${base}_buffer -net_name eco_${base}_net
  puts "eco: $name buffered"
}

# repair on extracted parasitics
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
hook post_repair

# Only new and resized cells move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
hook pre_detail_place
detailed_placement -max_displacement $displacement
hook post_detail_place
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets to route again: those whose pins changed, or whose cells were resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set rerouted 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed] nets changed, $rerouted routed nets cleared for the router"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# detailed route of the cleared nets and of the markers left by the route stage
hook pre_detail_route
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
hook post_detail_route
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(OUT)

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
}
set report [open $reports/eco_summary.rpt w]
puts $report [format "level %s" $level]
puts $report [join $summary \n]
puts $report [format "nets changed %d, detailed route violations %d" [dict size $changed] $markers]
close $report
puts [exec cat $reports/eco_summary.rpt]
