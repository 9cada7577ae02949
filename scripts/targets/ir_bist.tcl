# usage: LEVEL=.. DATABASE=.. [SPEF=..] REPORT=.. [SLICE_REPORT=..] openroad -exit scripts/targets/ir_bist.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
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

# the level's share of the 3% limit, from its locked limits
set sdc constraints/$level.bist.sdc
set limits signoff/$level.limits.toml
set inputs [list $database $sdc $limits]
if {$level eq "tc_top"} {
  lappend inputs $::env(SLICE_LIB) $::env(SLICE_REPORT)
}
foreach input $inputs {
  if {![file readable $input]} {
    refuse "$input is missing"
  }
}
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read [open $limits]] -> share]} {
  refuse "$limits gives no ir_drop_pct"
}

# typical corner, as for the workload's drop
set ::env(CORNER) typical
set supply 0.7
suppress_message STA 1212
source [file dirname [info script]]/corner.tcl
foreach library $corner_libraries {
  read_liberty $library
}
if {$level eq "tc_top"} {
  read_liberty $::env(SLICE_LIB)
}
read_db $database
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    refuse "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement"
}
read_sdc $sdc
note "level $level, database $database, BIST constraints $sdc, typical corner at $supply V"
note "signal parasitics $parasitics"

# BIST activity
# Every engine runs one March operation a cycle. A slice tests banks 0 and 1 first, beside both
# tag arrays, and banks 2 and 3 after, so the first pass is the busier one and is the one taken.
# A single-port macro under test clocks every cycle and an idle one not at all, and each clock pin
# of a 1R1W macro (read or write) takes half the cycles. The logic is mostly idle in BIST, but the
# engines and the read-data compare are not modelled one by one: each input is given 0.1 transitions
# a cycle (INPUT_ACTIVITY) and the timer propagates it, which charges the logic about as much as
# traffic would and bounds it from above.
set input_activity [expr {[info exists ::env(INPUT_ACTIVITY)] ? $::env(INPUT_ACTIVITY) : 0.1}]
set_power_activity -input -activity $input_activity
set clocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[string match fakeregfile* $master]} {
      set activity 1.0
    } elseif {[regexp {(^|/)u_bank[01]/} [$inst getName]]} {
      set activity 2.0
    } else {
      set activity 0.0
    }
    set_power_activity -pins $pin -activity $activity -duty 0.5
    incr clocked
  }
}
if {$clocked == 0} {
  refuse "no memory clock pin found"
}
note "activity: first BIST pass, $clocked memory clock pins set (banks 0 and 1 every cycle, banks 2 and 3 idle, 1R1W pins half the cycles), $input_activity transitions a cycle on every input, propagated"

set power_file [file rootname $::env(REPORT)]_power.rpt
report_power > $power_file
set memories {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memories [get_cells [$inst getName]]
  }
}
report_power -instances $memories > [file rootname $::env(REPORT)]_memories.rpt
set total ""
set macro 0.0
set handle [open $power_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage all]} {
    set total $all
  }
  if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage all]} {
    set macro $all
  }
}
close $handle
if {$total eq "" || ![string is double $total]} {
  refuse "no total in $power_file"
}
set total_mw [expr {$total * 1000.0}]

# data banks at no less than the planned 3.0 mW each, idle ones too
set bank_floor_mw 3.0
set handle [open [file rootname $::env(REPORT)]_memories.rpt]
set memory_lines [split [read $handle] \n]
close $handle
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  set bank_mw ""
  foreach line $memory_lines {
    if {[lindex $line end] eq $name && [string is double -strict [lindex $line end-1]]} {
      set bank_mw [expr {[lindex $line end-1] * 1000.0}]
    }
  }
  if {$bank_mw eq ""} {
    refuse "no power for $name in the memories' report"
  }
  if {$bank_mw < $bank_floor_mw} {
    set_pdnsim_inst_power -inst $name -power [expr {$bank_floor_mw / 1000.0}]
    set total_mw [expr {$total_mw + $bank_floor_mw - $bank_mw}]
    set macro [expr {$macro + ($bank_floor_mw - $bank_mw) / 1000.0}]
  }
  incr banks
}
note [format "%d data banks at no less than %.1f mW each" $banks $bank_floor_mw]

# hardened slices at their own BIST power
set slice_mw 0.0
if {$level eq "tc_top"} {
  if {![regexp {power_mw ([0-9.]+)} [read [open $::env(SLICE_REPORT)]] -> slice_mw]} {
    refuse "$::env(SLICE_REPORT) gives no power_mw"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tc_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    }
  }
  note [format "each slice at its own BIST power, %.2f mW" $slice_mw]
}
note [format "power_mw %.2f, of which kit memories %.2f mW" $total_mw [expr {$macro * 1000.0}]]

# static drop on each rail, fed over the level's top supply pins
set worst 0.0
set failures {}
foreach net {VDD VSS} {
  set voltages [file rootname $::env(REPORT)]_$net.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  if {[catch {analyze_power_grid -net $net -voltage_file $voltages} message]} {
    refuse "analyze_power_grid stopped on $net: $message"
  }
  if {![file readable $voltages]} {
    refuse "analyze_power_grid wrote no $voltages"
  }
  set extreme ""
  set handle [open $voltages]
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    if {$extreme eq "" || $drop > $extreme} {
      set extreme $drop
    }
  }
  close $handle
  if {$extreme eq ""} {
    refuse "no node voltage in $voltages"
  }
  set percent [expr {100.0 * $extreme / $supply}]
  set worst [expr {max($worst, $percent)}]
  note [format "%s drop %.2f mV, %.3f%% of the supply (share %.1f%%)" $net [expr {1000 * $extreme}] $percent $share]
  if {$percent > $share} {
    lappend failures $net
  }
}
note [format "ir_drop_pct %.3f" $worst]

set ok [expr {[llength $failures] == 0}]
note [format "%s: static drop with BIST activity %.3f%% against the level's %.1f%% share%s" \
  [expr {$ok ? "PASS" : "FAIL"}] $worst $share [expr {$ok ? "" : ", over on $failures"}]]
close $report
exit [expr {$ok ? 0 : 1}]
