# usage: LEVEL=tc_slice|tc_top BUILD=build/LEVEL [DATABASE=X.odb] [ONLY="CHECK ..."] openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set passed 0
set failed 0
set judged {}

# DATABASE replaces the placed database (the final one, say), and ONLY keeps the named checks.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/place.odb"}]
set only [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]

proc result {ok name detail} {
  global passed failed only
  if {$only ne "" && $name ni $only && $name ni {files package}} {
    return
  }
  dict set ::judged $name 1
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed only
  foreach name $only {
    if {![dict exists $::judged $name]} {
      puts "FAIL $name: no such check"
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc um {value} {
  expr {$value / 1000.0}
}

foreach path [list $build/floorplan.odb $database] {
  if {![file exists $path]} {
    result 0 files "$path is missing"
    finish
  }
}

# limits
set package [read [open rtl/tc_pkg.sv]]
foreach name {SLICE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
    result 0 package "tc_pkg has no $name"
    finish
  }
  set limit($name) $value
}
set chain_target [expr {$level eq "tc_slice" ? $limit(SLICE_SCAN_CHAINS) : $limit(TOP_SCAN_CHAINS)}]
set chain_limit 300
set starting_utilization 54.0
set center_utilization_limit 65.0
set halo 1.08
set top_layer [expr {$level eq "tc_slice" ? 5 : 7}]

proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  [$db getChip] getBlock
}

proc row_area {block {x_low -1e12} {x_high 1e12}} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max([$box xMin], $x_low)}]
    set high [expr {min([$box xMax], $x_high)}]
    if {$high > $low} {
      set area [expr {$area + ($high - $low) * double([$box dy]) / 1e6}]
    }
  }
  return $area
}

proc cell_area {block {x_low -1e12} {x_high 1e12}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center >= $x_low && $center <= $x_high} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / 1e6}]
    }
  }
  return $area
}

proc macros {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set floorplan [block_of $build/floorplan.odb]
set block [block_of $database]
set die [$block getDieArea]

# utilization, both ways
set macro_area 0.0
foreach inst [macros $floorplan *] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / 1e6}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set start_cells [cell_area $floorplan]
set start_free [row_area $floorplan]
set start [expr {100 * $start_cells / $start_free}]
set tools [expr {100 * ($start_cells + $macro_area) / $core_area}]
if {$level eq "tc_slice"} {
  result [expr {abs($start - $starting_utilization) <= 1.0}] utilization \
    [format "starting %.1f%% of the free area (target %.0f%%), %.1f%% as the tools count it" \
      $start $starting_utilization $tools]
} else {
  result 1 utilization [format "starting %.1f%% of the free area, %.1f%% as the tools count it" $start $tools]
}
set placed [expr {100 * [cell_area $block] / [row_area $block]}]
result [expr {$placed <= 75.0}] placed_utilization [format "%.1f%% of the free area after placement" $placed]

# keep-outs: no standard cell inside a macro's halo
set intruders {}
set macro_list [macros $block *]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_list {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo * 1000 + 1 && [$box xMin] < [$keepout xMax] + $halo * 1000 - 1 &&
        [$box yMax] > [$keepout yMin] - $halo * 1000 + 1 && [$box yMin] < [$keepout yMax] + $halo * 1000 - 1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] keepouts \
  "[llength $intruders] cells inside the $halo um halos [lrange $intruders 0 4]"

# pin sides
proc pin_side {bterm} {
  set die [[$bterm getBlock] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set side inside
  if {[$box xMax] == [$die xMax]} {set side east}
  if {[$box xMin] == [$die xMin]} {set side west}
  if {[$box yMax] == [$die yMax]} {set side north}
  if {[$box yMin] == [$die yMin]} {set side south}
  list $side [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc check_pins {block rules} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign [pin_side $bterm] side layer x
    set matched 0
    foreach rule $rules {
      lassign $rule pattern want_side want_layers x_low x_high
      if {[regexp $pattern $name]} {
        set matched 1
        if {$side ne $want_side || $layer ni $want_layers || $x < $x_low || $x > $x_high} {
          lappend wrong "$name on $side $layer at [um $x]"
        }
        break
      }
    }
    if {!$matched} {
      lappend wrong "$name has no rule"
    }
    incr count
  }
  result [expr {[llength $wrong] == 0}] pin_sides "$count pins, [llength $wrong] misplaced [lrange $wrong 0 5]"
}

# macro orientation and pin edges facing logic
proc pin_edge_faces_rows {block inst} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edge [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set direction [expr {$orient in {R0 MX} ? -1 : 1}]
  set probe [expr {$edge + $direction * 2000}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$probe > [$row_box xMin] && $probe < [$row_box xMax] &&
        [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

if {$level eq "tc_slice"} {
  set expected {u_bank0 R180 u_bank1 R180 u_bank2 MX u_bank3 MX u_tag0 MY u_tag1 MY}
  set memories [concat [macros $block fakeram_256x128] [macros $block fakeregfile_64x64]]
} else {
  set expected {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}
  set memories [macros $block fakeregfile_128x64]
}
set wrong {}
dict for {name orient} $expected {
  set found 0
  foreach inst $macro_list {
    if {[regexp "(^|\[./\])$name\[./\]" "[$inst getName]/"]} {
      set found 1
      if {[$inst getOrient] ne $orient} {
        lappend wrong "$name is [$inst getOrient], expected $orient"
      }
    }
  }
  if {!$found} {
    lappend wrong "$name missing"
  }
}
foreach inst $memories {
  if {![pin_edge_faces_rows $block $inst]} {
    lappend wrong "[$inst getName] pins face no logic"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
  }
}
result [expr {[llength $wrong] == 0}] macros "[llength $macro_list] macros, [llength $wrong] faults [lrange $wrong 0 5]"

# pins by interface
set die_x_high [$die xMax]
if {$level eq "tc_slice"} {
  set rules {}
  foreach bank [macros $block fakeram_256x128] {
    regexp {u_bank(\d)} [$bank getName] -> index
    set box [$bank getBBox]
    if {[$bank getOrient] in {R0 MX}} {
      set low [expr {[$box xMin] - 12000}]
      set high [$box xMin]
    } else {
      set low [$box xMax]
      set high [expr {[$box xMax] + 12000}]
    }
    for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
      lappend rules [list "^fl_data\\\[$bit\\\]$" south M5 $low $high]
    }
  }
  lappend rules [list {^(lk|rt|ms|ctl|fl)_} east M4 -1e12 1e12]
  lappend rules [list {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} north M5 -1e12 1e12]
} else {
  set slices {}
  foreach inst $macro_list {
    if {[regexp {u_slice(\d)} [$inst getName] -> index]} {
      dict set slices $index [$inst getBBox]
    }
  }
  set center_low [[dict get $slices 1] xMax]
  set center_high [[dict get $slices 2] xMin]
  set rules [list \
    [list {^req_} north {M5 M7} $center_low $center_high] \
    [list {^ret_} south {M5 M7} $center_low $center_high] \
    [list {^l2_} east {M4 M6} -1e12 1e12] \
    [list {^(ahb_|fab_|clk|rst_n|scan_en|test_mode|scan_in|scan_out)} west {M4 M6} -1e12 1e12]]
}
check_pins $block $rules

# center region at the top
if {$level eq "tc_top"} {
  set center [expr {100 * [cell_area $block $center_low $center_high] / [row_area $block $center_low $center_high]}]
  result [expr {$center <= $center_utilization_limit}] center_region \
    [format "%.1f%% of the center region's free area after placement (limit %.0f%%)" $center $center_utilization_limit]
}

# routing layers and supply pins
set max_layer [$block getMaxRoutingLayer]
set high_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_layer} {
        lappend high_shapes "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M$top_layer"} {
        lappend high_shapes "[$bterm getName] supply pin on [$layer getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_shapes "$net_name wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {$max_layer == $top_layer && [llength $high_shapes] == 0}] routing_layers \
  "top routing layer M$max_layer (limit M$top_layer), [llength $high_shapes] shapes above it [lrange $high_shapes 0 3]"

# scan chains, traced through the netlist from each free scan_in
# A register's clock is traced up through buffers, inverters and clock gates to an input port.
# The top's trunk, tap and delay buffers and its gates' trees put 17 and more cells ahead of some
# registers (three chains of the final of 08:15 read as unknown at 16), so the trace goes up to
# 64 cells.
proc clock_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {set pin} else continue
      }]
      if {[$inst findITerm CLK] ne "NULL"} {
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

# The next scan input or scan_out port behind a net, searched through buffers and inverters,
# or else a block pin (a slice's own chain at the top).
proc next_in_chain {net} {
  set queue [list $net]
  set block_pin {}
  for {set i 0} {$i < [llength $queue] && $i < 256} {incr i} {
    set current [lindex $queue $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock]} {
        set block_pin $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  if {$block_pin ne ""} {
    return [list block $block_pin]
  }
  return [list none {}]
}

set chains 0
set longest 0
set faults {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend faults "scan_in\[$index\] unconnected"
    continue
  }
  lassign [next_in_chain $net] kind object
  if {$kind eq "block"} {
    continue
  }
  set length 0
  set clocks {}
  set last ""
  while {$kind eq "flop"} {
    incr length
    dict set chained [$object getName] 1
    dict set clocks [clock_of [[$object findITerm CLK] getNet]] 1
    set last [$object getName]
    lassign [next_in_chain [[$object findITerm QN] getNet]] kind object
    if {$length > 100000} {
      break
    }
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$kind ne "port"} {
    lappend faults "chain from scan_in\[$index\] ends at $kind"
  }
  if {$length > $chain_limit || $length == 0} {
    lappend faults "chain from scan_in\[$index\] holds $length flops"
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain from scan_in\[$index\] mixes clocks [dict keys $clocks]"
  }
  if {[string match *stage1* $last]} {
    lappend faults "chain from scan_in\[$index\] ends on synchronizer stage $last"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    lappend faults "[$inst getName] is not a scan flop"
  }
}
if {$unchained > 0} {
  lappend faults "$unchained scan flops on no chain"
}
if {$chains != $chain_target} {
  lappend faults "$chains chains, tc_pkg declares $chain_target"
}
result [expr {[llength $faults] == 0}] scan_chains \
  "$chains chains, [dict size $chained] flops, longest $longest (limit $chain_limit) [lrange $faults 0 5]"

finish
