# usage: CORNER=slow|fast MODE=func|bist|shift TOP_NETLIST=.. SLICE_NETLIST=.. TOP_SPEF=.. SLICE_SPEF=..
#        CLOCKS=propagated|ideal REPORT=.. sta -no_init -exit scripts/targets/flat_timing.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc refuse {reason} {
  note "FAIL: cannot judge, $reason"
  close $::report
  exit 2
}

# inputs
set top_sdc constraints/tc_top.$mode.sdc
set slice_sdc constraints/tc_slice.$mode.sdc
foreach input [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $top_sdc $slice_sdc] {
  if {$input eq "" || ![file readable $input]} {
    refuse "input '$input' is missing"
  }
}
# Parasitics estimated from placement are marked in their file name and can never pass.
set estimated [expr {[string match *estimated* $::env(TOP_SPEF)] || [string match *estimated* $::env(SLICE_SPEF)]}]
note "flat timing of tc_top, mode $mode, corner $corner"
note "netlists $::env(TOP_NETLIST), $::env(SLICE_NETLIST)"
note "parasitics $::env(TOP_SPEF), $::env(SLICE_SPEF)[expr {$estimated ? ", ESTIMATED from placement, not extracted" : ""}]"
note "clocks $::env(CLOCKS)"

suppress_msg 1212
source [file dirname [info script]]/corner.tcl

# clock gate views
# The kit's ICG cells have a falling-only CLK to GCLK arc under the condition ENA + !ENA*SE. Once
# case analysis holds ENA or SE at 1 (every gate in shift), OpenSTA takes that condition as true,
# disables the unconditional arc and passes no rising edge, so the gated registers go unclocked. A
# run-time copy of each such view drops the condition.
set liberty_copies [file dirname $::env(REPORT)]/liberty_$corner
set gate_views 0
foreach library $corner_libraries {
  if {[file extension $library] eq ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      file mkdir $liberty_copies
      set library $liberty_copies/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
      incr gate_views $count
    }
  }
  read_liberty $library
}
# The slice is read last, so that its netlist replaces any stub of it in the top's.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design tc_top

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tc_slice"} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 4} {
  refuse "the top holds [llength $slices] slice instances, not 4"
}
if {$gate_views == 0 && [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]] > 0} {
  refuse "the design holds ICG cells, but no clock gate view had its conditional arc"
}
note "$gate_views conditional clock gate arcs dropped in $liberty_copies"

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# constraints: the top's own, then what the slice's constraints set inside the slice
# Only the slice's case analysis on its own pins and its derates on library cells carry over. Its port
# budgets give way to the real top, and its case analysis on ports follows from the top's.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $top_sdc
set carried 0
set handle [open $slice_sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value pattern]} {
    foreach slice $slices {
      set pins [get_pins -quiet $slice/$pattern]
      if {[llength $pins] == 0} {
        refuse "$slice/$pattern from $slice_sdc matches no pin"
      }
      set_case_analysis $value $pins
    }
    incr carried
  } elseif {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr carried
  }
}
close $handle
note "$carried lines of $slice_sdc applied in each slice"

# endpoints that the constraints leave untimed
# They are counted and listed but not judged here, because each level's own run judges its constraints.
set setup_check [file rootname $::env(REPORT)]_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_check
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} [read [set handle [open $setup_check]]] -> unconstrained
close $handle
note "$unconstrained unconstrained endpoints (list in $setup_check)"

# whole design
proc worst {side args} {
  set slack ""
  set ::worst_path ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set ::worst_path $path
    }
  }
  return $slack
}

set setup [worst max]
set hold [worst min]
if {$setup eq "" || $hold eq ""} {
  refuse "no timed path"
}
note [format "\nworst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
note [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set worst_detail [file rootname $::env(REPORT)]_worst.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $worst_detail
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $worst_detail
note "worst setup and hold paths in $worst_detail"

# paths that cross a slice boundary, by interface
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    if {$name ne "clk"} {
      set interface [expr {[regexp {^([a-z0-9]+_)} $name -> prefix] ? "${prefix}*" : $name}]
      dict lappend boundary $interface $pin
    }
  }
}
note [format "\n%-12s %8s %14s %14s" interface pins "setup (ps)" "hold (ps)"]
set crossing_setup ""
set crossing_hold ""
dict for {interface pins} $boundary {
  set interface_setup [worst max -through $pins]
  set interface_hold [worst min -through $pins]
  foreach {name value} [list setup $interface_setup hold $interface_hold] {
    set current [set crossing_$name]
    if {$value ne "" && ($current eq "" || $value < $current)} {
      set crossing_$name $value
    }
  }
  note [format "%-12s %8d %14s %14s" $interface [llength $pins] \
    [expr {$interface_setup eq "" ? "none" : [format %.1f $interface_setup]}] \
    [expr {$interface_hold eq "" ? "none" : [format %.1f $interface_hold]}]]
}
if {$crossing_setup eq "" || $crossing_hold eq ""} {
  refuse "no timed path crosses a slice boundary"
}

set crossing_pins [concat {*}[dict values $boundary]]
set detail [file rootname $::env(REPORT)]_paths.rpt
report_checks -through $crossing_pins -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $detail
report_checks -through $crossing_pins -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $detail
note "\nworst crossing setup slack [format %.1f $crossing_setup] ps, hold [format %.1f $crossing_hold] ps"
note "ten worst crossing paths each way in $detail"
note [format "%-60s %-60s %10s" startpoint endpoint "slack (ps)"]
foreach side {max min} {
  foreach path [find_timing_paths -through $crossing_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    note [format "%-60s %-60s %10.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# clock arrival at the registers of each level, so the skew across each crossing shows
if {$::env(CLOCKS) eq "propagated"} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach slice $slices {
      if {[string match $slice/* $name]} {
        set level $slice
      }
    }
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && abs($late) < 1e6} {
      dict lappend arrivals $level $late
    }
  }
  note ""
  dict for {level values} $arrivals {
    note [format "clk at %-10s registers %6d, mean arrival %.1f ps" $level [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

set met [expr {$setup >= 0 && $hold >= 0}]
set summary [format "mode %s, corner %s: setup %.1f ps, hold %.1f ps, across slice boundaries setup %.1f ps, hold %.1f ps, %d endpoints unconstrained" \
  $mode $corner $setup $hold $crossing_setup $crossing_hold $unconstrained]
if {$estimated} {
  note "FAIL: $summary, on estimated parasitics, which are no sign-off figure"
} elseif {$met} {
  note "PASS: $summary"
} else {
  note "FAIL: $summary"
}
close $report
exit [expr {$met && !$estimated ? 0 : 1}]
