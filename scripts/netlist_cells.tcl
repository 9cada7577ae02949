#!/usr/bin/env tclsh
# usage: tclsh scripts/netlist_cells.tcl NETLIST.v [TOP]

# the specification's SLVT limit, as a share of the level's cells
set slvt_limit 35.0

if {[llength $argv] < 1} {
  puts stderr "usage: netlist_cells.tcl NETLIST.v \[TOP\]"
  exit 2
}
set netlist [lindex $argv 0]
if {![file readable $netlist]} {
  puts stderr "netlist_cells: cannot read $netlist"
  exit 2
}

# instances of each module
set handle [open $netlist]
set text [read $handle]
close $handle
set module ""
set modules {}
set used {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
    set module [string trimleft $name "\\"]
    dict set modules $module {}
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {$module eq ""} {
    continue
  }
  if {[regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} {
    if {$master in {input output inout wire reg assign module supply0 supply1}} {
      continue
    }
    set master [string trimleft $master "\\"]
    dict lappend modules $module $master
    dict set used $master 1
  }
}
if {[dict size $modules] == 0} {
  puts stderr "netlist_cells: no module in $netlist"
  exit 2
}

if {[llength $argv] > 1} {
  set top [lindex $argv 1]
} else {
  set top ""
  foreach name [dict keys $modules] {
    if {![dict exists $used $name]} {
      set top $name
    }
  }
}
if {![dict exists $modules $top]} {
  puts stderr "netlist_cells: top module '$top' not found"
  exit 2
}

# leaf cells through the hierarchy
proc count {module counts} {
  upvar 1 modules modules
  foreach master [dict get $modules $module] {
    if {[dict exists $modules $master]} {
      set counts [count $master $counts]
    } else {
      dict incr counts $master
    }
  }
  return $counts
}
set counts [count $top {}]

# classes
set total 0
set flops 0
set buffers 0
set physical 0
set macros {}
set flavors {L 0 R 0 SL 0 SRAM 0}
dict for {master number} $counts {
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
    dict incr macros $master $number
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $number
    continue
  }
  incr total $number
  dict incr flavors $flavor $number
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    incr flops $number
  }
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers $number
  }
}

puts "netlist $netlist, top $top"
puts [format "%-28s %8d" "standard cells" $total]
puts [format "%-28s %8d" "  flip-flops" $flops]
puts [format "%-28s %8d" "  buffers" $buffers]
dict for {flavor number} $flavors {
  if {$number > 0} {
    puts [format "%-28s %8d %6.1f%%" "  ${flavor}VT" $number [expr {100.0 * $number / max(1, $total)}]]
  }
}
puts [format "%-28s %8d" "taps, fill and decap" $physical]
dict for {master number} $macros {
  puts [format "%-28s %8d" $master $number]
}

set share [expr {100.0 * [dict get $flavors SL] / max(1, $total)}]
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT cells are %.1f%% of the level's cells, over %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS: SLVT cells are %.1f%% of the level's cells (limit %.0f%%)" $share $slvt_limit]
