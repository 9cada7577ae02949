source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# level settings
# Slices route M1 to M5, the top adds M6 and M7. A slice packs its logic 25 points over its
# utilization. Spread thinner, unrelated logic fills the bank columns and stretches the north
# strip's paths (-224 against -199 ps, no overflow either way). Without the site of padding on
# each side, global routing overflowed half as much again (9,837 against 6,602 gcell edges). The
# top, whose buses crowd M6 and M7 over the slices, keeps 10 points. At the top, repair_design
# drops long-wire buffers over the slices, where there are no rows, so they may move up to 100 um
# (61 um seen) to the nearest channel or region.
set top_layer [expr {$level eq "tc_slice" ? "M5" : "M7"}]
set spread [expr {$level eq "tc_slice" ? 0.25 : 0.10}]
set padding 1
set displacement [expr {$level eq "tc_top" ? {100 20} : {27 27}}]
# M4 and M5 stayed under a third used while M2 and M3 overflowed, so the upper layers are derated
# less to draw the long wires up.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set setup_margin 60

read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
hook read

# scan flops stay sizable, so only the platform's other exclusions hold
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
  if {$layer eq $top_layer} {
    break
  }
}

# free area, for the density and the report
proc free_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
  }
  return $area
}
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return $area
}

# global placement
remove_buffers
buffer_ports
set density [expr {min(0.90, [cell_area] / [free_area] + $spread)}]
hook pre_global_place
global_placement -timing_driven -routability_driven -density $density -pad_left $padding \
  -pad_right $padding
hook post_global_place

# one tie cell for each load, beside it
# Synthesis leaves one tie cell for every constant, and at the top a single TIEHI held 513
# write-mask pins across the center region at a 0.87 ns slew.
foreach vt {R L SL} {
  foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
    set lib_cell [lindex [get_lib_cells -quiet */${cell}_ASAP7_75t_$vt] 0]
    if {$lib_cell ne ""} {
      set library [get_name [get_property $lib_cell library]]
      repair_tie_fanout -separation 0 $library/${cell}_ASAP7_75t_$vt/$pin
    }
  }
}

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/fanout_split.tcl

# electrical and setup repair
# The margin covers the detours that global routing adds to the placement estimate.
estimate_parasitics -placement
hook pre_repair
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -repair_tns 100
hook post_repair

# legal placement
hook pre_detail_place
if {[catch {detailed_placement -max_displacement $displacement} message]} {
  write_db [file rootname $::env(OUT)]_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose
hook post_detail_place

# supplies of cells added by repair and stitching
global_connect
write_db $::env(OUT)

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# paths into and out of the memories, which the SDC bounds 40 ps inside the period
set memory_inputs {}
set memory_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend memory_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend memory_outputs $pin
    }
  }
}
set memory_slack {}
foreach {side pins} [list into $memory_inputs out_of $memory_outputs] {
  if {[llength $pins] == 0} {
    continue
  }
  if {$side eq "into"} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  }
  dict set memory_slack $side [get_property [lindex $paths 0] slack]
  if {$side eq "into"} {
    report_checks -to $pins -path_delay max -group_path_count 5 -digits 1 > $reports/place_memory_$side.rpt
  } else {
    report_checks -through $pins -path_delay max -group_path_count 5 -digits 1 > $reports/place_memory_$side.rpt
  }
}

set worst [sta::worst_slack -max]
set total_negative [sta::total_negative_slack -max]

# congestion from a global route estimate, and slack on its wires
file delete $reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $reports/place_congestion.rpt
set overflow 0
set congested 0
# the router writes the report only when some gcell edge overflows
if {[file exists $reports/place_congestion.rpt]} {
  set report [open $reports/place_congestion.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
      incr congested
    }
  }
  close $report
}
estimate_parasitics -global_routing
set worst_routed [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/place_setup_global_route.rpt

# summary
set summary [open $reports/place_summary.rpt w]
puts $summary [format "level %s" $level]
puts $summary [format "worst setup slack (ps) %.1f" $worst]
puts $summary [format "total negative slack (ps) %.1f" $total_negative]
puts $summary [format "worst setup slack on global-route wires (ps) %.1f" $worst_routed]
puts $summary [format "global route overflow %d in %d congested gcell edges" $overflow $congested]
dict for {side slack} $memory_slack {
  puts $summary [format "worst memory path %s, slack under the SDC's memory bound (ps) %.1f" \
    [string map {_ " "} $side] $slack]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $summary [format "standard cells (um2) %.0f, free area (um2) %.0f, macros (um2) %.0f, core (um2) %.0f" \
  [cell_area] [free_area] $macro_area $core_area]
puts $summary [format "utilization of the free area %.1f%%" [expr {100 * [cell_area] / [free_area]}]]
puts $summary [format "utilization as the tools count it %.1f%%" \
  [expr {100 * ([cell_area] + $macro_area) / $core_area}]]
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set counted [tcl::mathop::+ {*}[dict values $flavors]]
puts $summary [format "instances %d, standard cells %d, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
  [llength [$block getInsts]] $counted \
  [expr {100.0 * [dict get $flavors SL] / $counted}] \
  [expr {100.0 * [dict get $flavors L] / $counted}] \
  [expr {100.0 * [dict get $flavors R] / $counted}]]
close $summary
puts [exec cat $reports/place_summary.rpt]

# layout picture
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
set hidden {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -width 2400 {*}$hidden [file rootname $::env(OUT)].png
