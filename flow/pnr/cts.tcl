source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# level settings
# Slices route M1 to M5, the top adds M6 and M7. Kit memories leave the tree builder's sinks (see
# below). The hold margin covers the 4 to 6 ps that flat timing adds inside a block.
set top_layer [expr {$level eq "tc_slice" ? "M5" : "M7"}]
set displacement [expr {$level eq "tc_top" ? {100 20} : {27 27}}]
set memory_masters {fakeram_* fakeregfile_*}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L
set setup_margin 40
set hold_margin 8

read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
hook read

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# memory clocks off the tree
# The tree builder gives macros, and clock gates that drive only a macro, a tree of their own, and
# it clocked the banks' and tag arrays' gates 180 ps ahead of the registers. Each memory's clock
# gate (or the memory's clock pin, where no gate drives it) is therefore cut from the clock before
# the tree is built, and hung afterwards one level above the leaf net of the nearest register.
# There, and with the gate sized up from x1 to x4, the memory's clock arrives close to the
# registers'. Hung on the leaf itself with the x1 gate, it came about 150 ps late, and hold repair
# needed 6,937 buffers at the bank inputs, more than the columns could legalize.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set memory 0
  foreach pattern $memory_masters {
    if {[string match $pattern [$master getName]]} {
      set memory 1
    }
  }
  if {!$memory} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^ICGx\d+_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> vt]} {
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
        set iterm [$gate findITerm CLK]
      }
    }
    lappend memory_clocks $iterm
  }
}
set memory_roots {}
foreach iterm $memory_clocks {
  dict set memory_roots $iterm [$iterm getNet]
  $iterm disconnect
}
puts "cts: [llength $memory_clocks] memory clock gates and pins taken off the tree"

# clock tree
hook pre_cts
repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend leaves [concat [$inst getLocation] [list [$clock getNet]]]
    }
  }
}
# A memory's clock is hung only on a leaf that its old clock net reaches through buffers alone.
# Hung on the nearest leaf of any kind, 14 of the top's 16 slot-array gates took the gated clock
# of a return entry or a scoreboard wave, and the final netlist returned zeros.
proc buffered_from {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getId] == [$root getId]} {
      return 1
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

foreach iterm $memory_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set root [dict get $memory_roots $iterm]
  set nearest {}
  set judged {}
  foreach leaf [lsort -real -index 3 [lmap leaf $leaves {
      lassign $leaf leaf_x leaf_y
      list {*}$leaf [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] {
    lassign $leaf leaf_x leaf_y net distance
    set id [$net getId]
    if {![dict exists $judged $id]} {
      dict set judged $id [buffered_from $net $root]
    }
    if {[dict get $judged $id]} {
      set nearest $net
      break
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  foreach driver [$nearest getITerms] {
    set buffer [$driver getInst]
    if {[$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set nearest [[$buffer findITerm A] getNet]
    }
  }
  $iterm connect $nearest
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}
set_propagated_clock [all_clocks]
hook post_cts

# port budgets from the built tree
# The SDC places each port delay at the registers' mean clock arrival once the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_before_repair.rpt

# setup and hold repair
hook pre_cts_repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
hook post_cts_repair

# legal placement
hook pre_detail_place
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
hook post_detail_place

global_connect
write_db $::env(OUT)

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/cts_hold.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# clock arrival at the registers, at each corner
# Registers on port paths must lie close to the mean arrival, which the port budgets count from.
# As sign-off counts them, they are the registers that a port reaches through logic at any depth,
# rst_n included; the test ports are held by case analysis and left out.
set port_registers {}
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
          dict set port_registers [$inst getName] 1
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
set arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set register [[sta::sta_to_db_inst [$pin instance]] getName]
  dict for {corner seconds} $times {
    dict lappend arrivals all,$corner [expr {$seconds * 1e12}]
    if {[dict exists $port_registers $register]} {
      dict lappend arrivals port,$corner [expr {$seconds * 1e12}]
    }
  }
}
set summary [open $reports/cts_summary.rpt w]
puts $summary [format "level %s" $level]
foreach corner $corners {
  puts $summary [format "%s: worst setup slack (ps) %.1f, worst hold slack (ps) %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  foreach group {all port} {
    if {![dict exists $arrivals $group,$corner]} {
      continue
    }
    set values [dict get $arrivals $group,$corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "%s: %s registers %d, clock arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
      $corner $group [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
close $summary
puts [exec cat $reports/cts_summary.rpt]
