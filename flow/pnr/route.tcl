source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# level settings
# Slices route M1 to M5, the top adds M6 and M7. Repair on global-route wires keeps a small
# setup margin, since extraction has so far read better than the global-route estimate. The
# detailed router stops after 6 passes. On the congested slice a pass takes 10 to 14 minutes on
# eight threads, and the markers fell from 30,628 to 7,590 over the first four, so what the later
# passes leave is for the routed database's ECO.
set top_layer [expr {$level eq "tc_slice" ? "M5" : "M7"}]
set displacement [expr {$level eq "tc_top" ? {100 20} : {27 27}}]
# M4 and M5 stayed under a third used while M2 and M3 overflowed, so the upper layers are derated
# less to draw the long wires up.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set setup_margin 20
set hold_margin 10
set antenna_rounds 3
set route_iterations 6

read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
hook read

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
  if {$layer eq $top_layer} {
    break
  }
}

# A restart (ROUTE_RESTART set) reads the global-route database that an earlier run of this stage
# wrote and goes straight to the detailed route.
set restart [info exists ::env(ROUTE_RESTART)]
set global_setup ""
set global_hold ""
if {!$restart} {
  # global route
  # The slice still overflows about 7,000 gcell edges, most of them over the banks, where the router
  # counts no M5 capacity. The detailed router is left to find room there, so congestion does not
  # stop the stage, and the overflow is reported instead.
  hook pre_global_route
  global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $reports/route_congestion.rpt \
    -verbose
  hook post_global_route

  # repair on global-route wires
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/route_setup_before_repair.rpt
  hook pre_repair
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  hook post_repair
  global_route -start_incremental
  hook pre_detail_place
  detailed_placement -max_displacement $displacement
  hook post_detail_place
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
  check_placement -verbose
  global_connect

  # antennas
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 3
    check_placement -verbose
  }

  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/route_setup_global_route.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold_global_route.rpt
  set global_setup [sta::worst_slack -max]
  set global_hold [sta::worst_slack -min]

  # global-route database, for restarts of the detailed route
  write_db [file rootname $::env(OUT)]_global.odb
}


# detailed route
hook pre_detail_route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
hook post_detail_route

if {![info exists detail_antenna_rounds]} {
  set detail_antenna_rounds $antenna_rounds
}
for {set round 0} {$round < $detail_antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(OUT)

# summary
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
}
set summary [open $reports/route_summary.rpt w]
puts $summary [format "level %s" $level]
if {!$restart} {
  puts $summary [format "worst setup slack on global-route wires after repair (ps) %.1f" $global_setup]
  puts $summary [format "worst hold slack on global-route wires after repair (ps) %.1f" $global_hold]
}
puts $summary [format "detailed route violations %d" $markers]
close $summary
puts [exec cat $reports/route_summary.rpt]
