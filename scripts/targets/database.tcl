# usage: source from a target check, with LEVEL, DATABASE and REPORT set, and SDC, STAGE and SPEF for timing

set level $::env(LEVEL)
set database $::env(DATABASE)
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

# A check that cannot run ends here, with exit code 2 and its reason as the verdict.
proc refuse {reason} {
  note "FAIL: cannot judge, $reason"
  close $::report
  exit 2
}

proc verdict {ok text} {
  note [expr {$ok ? "PASS: $text" : "FAIL: $text"}]
  close $::report
  exit [expr {$ok ? 0 : 1}]
}

set inputs [list $database]
if {$level eq "tc_top"} {
  lappend inputs $::env(SLICE_LEF) $::env(SLICE_LIB)
}
foreach input $inputs {
  if {![file readable $input]} {
    refuse "$input is missing"
  }
}
note "level $level, database $database"

# one corner, the slow one, unless the caller names another
if {![info exists ::env(TIMING_CORNER)]} {
  set ::env(TIMING_CORNER) slow
}
source flow/pnr/libraries.tcl
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc kit_memories {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^fake(ram|regfile)_} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {![info exists ::env(SDC)]} {
  return
}

# parasitics, then the mode's constraints
# Routed wires without a SPEF are extracted here with the platform's rules. Before routing the
# wires are estimated from placement, and every figure of the run says so.
source $platform/setRC.tcl
set stage $::env(STAGE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    refuse "$spef is missing"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$routed} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted in this run from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement, not extracted"
}

if {![file readable $::env(SDC)]} {
  refuse "$::env(SDC) is missing"
}
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set clocks [expr {$stage in {cts route final} ? "propagated" : "ideal, no clock tree yet"}]
note "stage $stage, constraints $::env(SDC), clocks $clocks"
note "parasitics $parasitics"
