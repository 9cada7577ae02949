# usage: LEVEL=.. DATABASE=.. STAGE=.. SDC=.. [SPEF=..] REPORT=.. openroad -exit scripts/targets/macro_paths.tcl

source [file dirname [info script]]/database.tcl

# every functional path into and out of a kit memory keeps this much setup slack at the slow corner
set margin 40.0
set expected [dict create tc_slice 6 tc_top 8]

set memories [kit_memories]
if {[llength $memories] != [dict get $expected $level]} {
  refuse "found [llength $memories] kit memories, the level holds [dict get $expected $level]"
}

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set ::worst_path $path
    }
  }
  return $slack
}

note [format "%-34s %-20s %12s %12s" memory master "into (ps)" "out of (ps)"]
set failures {}
set least ""
set memory_inputs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
      lappend memory_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    refuse "$name has [llength $inputs] data inputs and [llength $outputs] outputs in the timing graph"
  }

  set into [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
  set into_path $::worst_path
  set out [worst [find_timing_paths -through $outputs -path_delay max -group_path_count 1]]
  set out_path $::worst_path
  if {$into eq "" || $out eq "" || $into > 1e6 || $out > 1e6} {
    refuse "$name has an unconstrained side (into '$into', out of '$out')"
  }
  note [format "%-34s %-20s %12.1f %12.1f" $name [[$inst getMaster] getName] $into $out]

  foreach side {into out} path [list $into_path $out_path] slack [list $into $out] {
    if {$least eq "" || $slack < [lindex $least 0]} {
      set least [list $slack $name $side $path]
    }
    if {$slack < $margin} {
      lappend failures "$name $side [format %.1f $slack]"
    }
  }
}

# the worst of them in full
lassign $least slack name side path
note "\nworst: $name, $side, [format %.1f $slack] ps"
set detail [file rootname $::env(REPORT)]_worst.rpt
if {$side eq "into"} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  report_checks -to $pins -path_delay max -format full_clock_expanded -digits 1 > $detail
} else {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  report_checks -through $pins -path_delay max -format full_clock_expanded -digits 1 > $detail
}
note "path in $detail"

# paths that the BIST select launches
# Its case analysis in the func mode removes them, and the bist mode times them: into the memories,
# and to the logic that the select stops and frees.
set select [get_cells -quiet {u_bist/active* u_bist_ctrl/bist_active*}]
if {[llength $select] == 0} {
  refuse "no BIST select register found"
}
set select_detail [file rootname $::env(REPORT)]_select.rpt
set into_memories [find_timing_paths -from $select -to $memory_inputs -path_delay max -group_path_count 1]
if {[llength $into_memories] == 0} {
  note "BIST select: no timed path into a memory in this mode"
} else {
  set select_slack [get_property [lindex $into_memories 0] slack]
  note [format "BIST select: worst path into a memory %.1f ps" $select_slack]
  if {$select_slack < $margin} {
    lappend failures "select into [get_full_name [get_property [lindex $into_memories 0] endpoint]] [format %.1f $select_slack]"
  }
  report_checks -from $select -to $memory_inputs -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $select_detail
  set to_logic [find_timing_paths -from $select -path_delay max -group_path_count 1]
  note [format "BIST select: worst path to any endpoint %.1f ps, at %s" [get_property [lindex $to_logic 0] slack] \
    [get_full_name [get_property [lindex $to_logic 0] endpoint]]]
  report_checks -from $select -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $select_detail
  note "select paths in $select_detail"
}

verdict [expr {[llength $failures] == 0}] \
  [format "worst memory path slack %.1f ps against the %.0f ps margin, %d sides short %s" \
    $slack $margin [llength $failures] [lrange $failures 0 7]]
