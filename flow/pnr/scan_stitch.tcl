set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_limit 300

proc is_tie {inst} {
  string match CORE_TIE* [[$inst getMaster] getType]
}

# free chain ports
# A scan_in bit that drives nothing and a scan_out bit that only a tie cell drives belong to
# this level. At the top the other bits already run to the slices.
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set net [$bterm getNet]
  set loads 0
  set drivers 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![is_tie [$iterm getInst]]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  if {$direction eq "in" && $loads == 0} {
    dict set chain_inputs $index $bterm
  } elseif {$direction eq "out" && $drivers == 0} {
    dict set chain_outputs $index $bterm
  }
}
set chain_count [dict size $chain_inputs]
if {$chain_count == 0 || [lsort -integer [dict keys $chain_inputs]] ne [lsort -integer [dict keys $chain_outputs]]} {
  error "scan: free scan_in bits [dict keys $chain_inputs] do not match free scan_out bits [dict keys $chain_outputs]"
}

# clock of each scan flop, traced back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {set pin} else continue
      }]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next eq "NULL"} {
      return unknown
    }
    set net $next
  }
  return unknown
}

# Hilbert order over the die keeps each chain's flops together
proc hilbert_index {x y} {
  set index 0
  for {set s 512} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set domains {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set clock [dict get $roots $clock_net]
  if {$clock eq "unknown"} {
    error "scan: clock of [$inst getName] does not trace to a port"
  }
  lassign [$inst getLocation] x y
  set grid_x [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
  set grid_y [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
  dict lappend domains $clock [list [hilbert_index $grid_x $grid_y] $inst]
}

# chains per clock, in proportion to its flops
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
}
set shares {}
set assigned 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(double($chain_count) * [llength $flops] / $flop_count))}]
  dict set shares $clock $share
  incr assigned $share
}
while {$assigned < $chain_count} {
  set fullest ""
  set longest 0
  dict for {clock flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$length > $longest} {
      set longest $length
      set fullest $clock
    }
  }
  dict incr shares $fullest
  incr assigned
}
if {$assigned > $chain_count} {
  error "scan: [dict size $domains] clocks need more than $chain_count chains"
}

# Within a chain, the flops of one clock gate follow each other, in the order in which the gates
# first appear along the curve. Taken in plain curve order, the top's chains stepped between the
# fill buffer's gated trees at almost every flop, and hold repair put 7,730 buffers on those scan
# inputs, 4,717 of them in the 16 um east end.
proc by_clock_net {flops} {
  set grouped {}
  foreach flop $flops {
    dict lappend grouped [[[$flop findITerm CLK] getNet] getName] $flop
  }
  concat {*}[dict values $grouped]
}

# cut each clock's ordered flops into its chains
set chains {}
dict for {clock flops} $domains {
  set ordered [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set share [dict get $shares $clock]
  for {set c 0} {$c < $share} {incr c} {
    set first [expr {$c * [llength $ordered] / $share}]
    set last [expr {($c + 1) * [llength $ordered] / $share - 1}]
    # an over-long chain is still stitched, so the rest of the run can be judged, and the
    # floorplan check fails on it
    if {$last - $first + 1 > $chain_limit} {
      puts "scan: a $clock chain of [expr {$last - $first + 1}] flops is over the limit of $chain_limit"
    }
    lappend chains [list $clock [by_clock_net [lrange $ordered $first $last]]]
  }
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}

# Stitching: SI takes the previous flop's QN, so every SDFH inverts the shifted data. A chain
# never ends on a synchronizer's first stage, which must drive its second stage alone.
set map [open [file dirname $::env(OUT)]/scan_chains.tsv w]
puts $map "# scan chains of [$block getName], written by flow/pnr/scan_stitch.tcl after global placement"
puts $map "# each SDFH flop inverts the shifted data (QN only)"
puts $map "chain\tscan_in\tscan_out\tclock\tposition\tflop"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set ports [lsort -integer [dict keys $chain_inputs]]
foreach chain $chains port $ports {
  lassign $chain clock flops
  set scan_in [dict get $chain_inputs $port]
  set scan_out [dict get $chain_outputs $port]
  set forward [expr {[distance [lindex $flops 0] $scan_in] + [distance [lindex $flops end] $scan_out]}]
  set backward [expr {[distance [lindex $flops end] $scan_in] + [distance [lindex $flops 0] $scan_out]}]
  if {$backward < $forward} {
    set flops [lreverse $flops]
  }
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    puts $map "$port\t[$scan_in getName]\t[$scan_out getName]\t$clock\t$position\t[$flop getName]"
    incr position
  }

  # the RTL's tie on scan_out gives way to a buffer from the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set ties [lmap iterm [$tied getITerms] {
      if {[is_tie [$iterm getInst]]} {$iterm getInst} else continue
    }]
    if {[llength $ties] == [llength [$tied getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  set port_net [$block findNet [$scan_out getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_out getName]]
  } else {
    set port_net [odb::dbNet_create $block "[$scan_out getName]_chain"]
  }
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
}
close $map
puts "scan: $flop_count flops in $chain_count chains, clocks [dict keys $shares], chains per clock [dict values $shares]"
