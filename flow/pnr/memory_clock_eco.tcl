source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set out_dir [file dirname $::env(OUT)]
set reports $out_dir/reports
file mkdir $reports

# A memory's clock gate that hangs on a gated leaf net is moved to the nearest leaf that the
# gate's clock reaches through buffers alone, and only the nets that change are routed again.
# The clock tree stage places memory clocks this way since it was mended; this stage mends a
# database routed before that, in which 14 of the top's 16 slot-array gates hung on the clocks of
# return entries and scoreboard waves.
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 1}]

read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
hook read

set_routing_layers -signal M2-M7 -clock M4-M7

# the final stage's fill comes out, and goes back in when that stage runs again
remove_fillers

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

# memory clock gates and the clock that they take
set root [[$block findBTerm clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        dict set gates [$gate getName] $gate
      }
    }
  }
}

# ungated leaf nets of the registers, with the registers' places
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

global_route -start_incremental
set judged {}
set moved 0
set touched {}
dict for {name gate} $gates {
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  if {[buffered_from $old $root]} {
    continue
  }
  lassign [$gate getLocation] x y
  set nearest ""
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
    error "eco: no ungated leaf for $name"
  }
  foreach driver [$nearest getITerms] {
    set buffer [$driver getInst]
    if {[$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set nearest [[$buffer findITerm A] getNet]
    }
  }
  $pin disconnect
  $pin connect $nearest
  dict set touched [$old getName] $old
  dict set touched [$nearest getName] $nearest
  puts "eco: $name/CLK from [$old getName] to [$nearest getName]"
  incr moved
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "eco: $moved memory clock gates moved, [dict size $touched] nets to route again"
if {$moved == 0} {
  error "eco: no memory clock gate hangs on a gated leaf"
}

# The reconnected netlist can be simulated ahead of the route.
if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(ECO_NETLIST)
  puts "eco: netlist written to $::env(ECO_NETLIST), no route"
  exit
}

detailed_route -output_drc $reports/memory_clock_eco_drc.rpt -droute_end_iter $passes -verbose 1
write_db $::env(OUT)
