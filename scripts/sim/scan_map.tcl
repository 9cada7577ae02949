#!/usr/bin/env tclsh
# usage: tclsh scripts/sim/scan_map.tcl trace LEVEL NETLIST STITCH_MAP OUTDIR [SLICE_OUTDIR]
#        tclsh scripts/sim/scan_map.tcl break NETLIST FLOP OUT

source [file join [file dirname [info script]] map_common.tcl]

# net names as one form: escaped names lose the backslash and the closing space
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

# a connection as a list of bits, most significant first
proc net_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} {
    return [list [net_name $text]]
  }
  set bits {}
  foreach part [split [string range $text 1 end-1] ","] {
    lappend bits [net_name $part]
  }
  return $bits
}

proc canonical {net} {
  global alias
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  return $net
}

# Every statement of a flat netlist is read, and one that fits no known form stops the run,
# so that a connection is never missed silently.
proc parse_netlist {path} {
  global module ports instances assigns
  set text [read_file $path]
  set module ""
  array set ports {}
  set instances {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {(?n)^\s*//.*$} $statement ""]]
    regsub {^endmodule\s*} $statement "" statement
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
      if {$module ne ""} {
        fail "$path holds more than one module ($module, $name): a flat netlist is needed"
      }
      set module $name
    } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      set ports([net_name $name]) [list $direction $high $low]
    } elseif {[regexp {^(wire|reg|supply0|supply1|tri)\s} $statement]} {
      continue
    } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      lappend assigns [list [net_bits $left] [net_bits $right]]
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin $connection
      }
      lappend instances [list $master [net_name $name] $pins]
    } else {
      fail "unparsed statement in $path: [string range $statement 0 120]"
    }
  }
  if {$module eq ""} {
    fail "no module in $path"
  }
}

proc port_range {name} {
  global ports module
  if {![info exists ports($name)]} {
    fail "$module has no port $name"
  }
  lassign $ports($name) direction high low
  if {$high eq ""} {
    fail "port $name of $module is not a bus"
  }
  return [list $high $low]
}

# the next scan stops after a net: flops through SI, slice chains and scan_out ports,
# found through buffers and inverters
proc next_stops {net parity depth} {
  global loads buffer_out inverter_out port_bit
  if {$depth > 64} {
    fail "scan path through more than 64 buffers at net $net"
  }
  set stops {}
  if {[info exists port_bit($net)]} {
    lappend stops [list port $port_bit($net) $parity]
  }
  if {![info exists loads($net)]} {
    return $stops
  }
  foreach load $loads($net) {
    lassign $load kind inst pin
    switch $kind {
      flop {
        lappend stops [list flop $inst $parity]
      }
      slice {
        lappend stops [list slice $inst $parity $pin]
      }
      buffer {
        lappend stops {*}[next_stops $buffer_out($inst) $parity [expr {$depth + 1}]]
      }
      inverter {
        lappend stops {*}[next_stops $inverter_out($inst) [expr {!$parity}] [expr {$depth + 1}]]
      }
    }
  }
  return $stops
}

proc trace_level {level netlist stitch_map outdir slice_outdir} {
  global module ports instances assigns alias loads buffer_out inverter_out port_bit
  parse_netlist $netlist
  if {$module ne $level} {
    fail "$netlist holds $module, not $level"
  }

  # chains of the slice, for the slice instances in the top
  array set slice_chain {}
  if {$level eq "tc_top"} {
    set slice_expect $slice_outdir/chains.expect
    foreach line [split [string trim [read_file $slice_expect]] "\n"] {
      if {[string match "#*" $line]} {
        continue
      }
      if {![regexp {^(\d+)\s+(\d+)\s+([01])$} $line -> index length inversion]} {
        fail "unparsed line in $slice_expect: $line"
      }
      set slice_chain($index) [list $length $inversion]
    }
  }

  # aliases from assign statements
  array unset alias
  array set alias {}
  foreach assign $assigns {
    lassign $assign left right
    foreach to $left from $right {
      if {$to eq "" || $from eq ""} {
        fail "assign of unequal widths in $netlist"
      }
      if {[canonical $to] ne [canonical $from]} {
        set alias([canonical $to]) [canonical $from]
      }
    }
  }

  # scan pins of every cell
  array unset loads
  array set loads {}
  array unset buffer_out
  array unset inverter_out
  array set buffer_out {}
  array set inverter_out {}
  array set flop_out {}
  array set slice_out {}
  set flops {}
  set macros {}
  foreach instance $instances {
    lassign $instance master name pins
    if {[regexp {^SDF} $master]} {
      foreach pin {SI QN} {
        if {![dict exists $pins $pin]} {
          fail "scan flop $name has no $pin connection"
        }
      }
      lappend loads([canonical [net_name [dict get $pins SI]]]) [list flop $name SI]
      set flop_out($name) [canonical [net_name [dict get $pins QN]]]
      lappend flops $name
    } elseif {[regexp {^(BUF|HB)} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
      lappend loads([canonical [net_name [dict get $pins A]]]) [list buffer $name A]
      set buffer_out($name) [canonical [net_name [dict get $pins Y]]]
    } elseif {[regexp {^INV} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
      lappend loads([canonical [net_name [dict get $pins A]]]) [list inverter $name A]
      set inverter_out($name) [canonical [net_name [dict get $pins Y]]]
    } elseif {$master eq "tc_slice"} {
      lappend macros [list $name $master]
      foreach pin {scan_in scan_out} {
        if {![dict exists $pins $pin]} {
          fail "slice $name has no $pin connection"
        }
        set bits [net_bits [dict get $pins $pin]]
        set width [llength $bits]
        if {$width != [array size slice_chain]} {
          fail "slice $name has $width $pin bits, the slice netlist has [array size slice_chain] chains"
        }
        for {set index 0} {$index < $width} {incr index} {
          set net [canonical [lindex $bits [expr {$width - 1 - $index}]]]
          if {$pin eq "scan_in"} {
            lappend loads($net) [list slice $name $index]
          } else {
            set slice_out($name,$index) $net
          }
        }
      }
    } elseif {[regexp {^fake} $master]} {
      lappend macros [list $name $master]
    }
  }

  # chain ports of the level
  array unset port_bit
  array set port_bit {}
  lassign [port_range scan_in] in_high in_low
  lassign [port_range scan_out] out_high out_low
  if {$in_low != 0 || $out_low != 0 || $in_high != $out_high} {
    fail "scan_in\[$in_high:$in_low\] and scan_out\[$out_high:$out_low\] do not pair up"
  }
  set chain_count [expr {$in_high + 1}]
  for {set index 0} {$index < $chain_count} {incr index} {
    set port_bit([canonical "scan_out\[$index\]"]) $index
  }

  # every chain from its scan_in bit to the scan_out bit of the same index
  array set member {}
  set summary {}
  set order [open $outdir/scan_chains.tsv w]
  puts $order "# scan chains of $level traced through $netlist by scripts/sim/scan_map.tcl"
  puts $order "chain\tscan_in\tscan_out\tposition\tflop"
  set expect [open $outdir/chains.expect w]
  puts $expect "# chain flops inversion, traced through $netlist"
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [canonical "scan_in\[$index\]"]
    set parity 0
    set length 0
    set own {}
    set segments {}
    while {1} {
      set stops [next_stops $net $parity 0]
      if {[llength $stops] == 0} {
        fail "chain $index stops at net $net after $length flops"
      }
      if {[llength $stops] > 1} {
        fail "chain $index forks at net $net after $length flops: [lmap stop $stops {lrange $stop 0 1}]"
      }
      lassign [lindex $stops 0] kind name parity pin
      if {$kind eq "port"} {
        if {$name != $index} {
          fail "chain $index from scan_in\[$index\] ends at scan_out\[$name\]"
        }
        break
      }
      if {$kind eq "flop"} {
        if {[info exists member($name)]} {
          fail "flop $name is in chain $member($name) and chain $index"
        }
        set member($name) $index
        puts $order "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$length\t$name"
        lappend own $name
        incr length
        set parity [expr {!$parity}]
        set net $flop_out($name)
      } else {
        if {[info exists member($name,$pin)]} {
          fail "slice chain $name $pin is reached twice"
        }
        set member($name,$pin) $index
        lassign $slice_chain($pin) slice_length slice_inversion
        puts $order "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$length\t$name chain $pin ($slice_length flops)"
        lappend segments "$name chain $pin"
        incr length $slice_length
        set parity [expr {$parity ^ $slice_inversion}]
        set net $slice_out($name,$pin)
      }
    }
    puts $expect "$index $length $parity"
    lappend summary [list $index $length $parity $own $segments]
  }
  close $order
  close $expect

  # a scan flop on no chain
  set loose [lmap flop $flops {if {[info exists member($flop)]} continue else {set flop}}]
  if {[llength $loose] > 0} {
    fail "[llength $loose] scan flops are on no chain, [lindex $loose 0] first"
  }

  # the stitch script's own map, which must list the same flops in the same order
  set clocks {}
  set stitched {}
  set lines [split [string trim [read_file $stitch_map]] "\n"]
  foreach line $lines {
    if {[string match "#*" $line] || [string match "chain\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      fail "unparsed line in $stitch_map: $line"
    }
    lassign $fields chain in out clock position flop
    # the database escapes brackets in names, the netlist does not
    dict set clocks $chain $clock
    dict lappend stitched $chain [string map {"\\\[" "\[" "\\\]" "\]"} $flop]
  }
  set differences 0
  foreach entry $summary {
    lassign $entry index length parity own segments
    set listed [expr {[dict exists $stitched $index] ? [dict get $stitched $index] : {}}]
    if {[llength $own] > 0 && $listed ne $own} {
      incr differences
      puts stderr "scan_map: chain $index differs from $stitch_map ([llength $listed] flops listed, [llength $own] traced)"
    }
  }
  dict for {chain listed} $stitched {
    if {$chain >= $chain_count || [llength [lindex $summary $chain 3]] == 0} {
      incr differences
      puts stderr "scan_map: $stitch_map lists chain $chain, which the netlist does not hold"
    }
  }
  if {$differences > 0} {
    fail "$differences chains differ between $netlist and $stitch_map"
  }

  set table [open $outdir/chains.tsv w]
  puts $table "# chain summary of $level from $netlist, checked against $stitch_map"
  puts $table "chain\tclock\tflops\tinverting\tfirst\tlast"
  foreach entry $summary {
    lassign $entry index length parity own segments
    set clock [expr {[dict exists $clocks $index] ? [dict get $clocks $index] : ""}]
    if {[llength $segments] > 0} {
      set first [lindex $segments 0]
      set last [lindex $segments end]
    } else {
      set first [lindex $own 0]
      set last [lindex $own end]
    }
    puts $table "$index\t$clock\t$length\t$parity\t$first\t$last"
  }
  close $table

  set list [open $outdir/macros.tsv w]
  puts $list "# macro instances of $level in $netlist"
  foreach macro [lsort -index 0 $macros] {
    puts $list [join $macro "\t"]
  }
  close $list

  set lengths [lmap entry $summary {lindex $entry 1}]
  puts "scan_map: $level, $chain_count chains, [llength $flops] scan flops of its own, longest chain\
        [tcl::mathfunc::max {*}$lengths] flops, shortest [tcl::mathfunc::min {*}$lengths], [llength $macros] macros"
}

# a copy of the netlist whose FLOP takes a constant on SI, so that its chain is broken there
proc break_chain {netlist flop out} {
  set text [read_file $netlist]
  set escaped [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $flop] ? "$flop " : "\\$flop "}]
  set start [string first " $escaped" $text]
  if {$start < 0} {
    fail "no instance $flop in $netlist"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} broken]} {
    fail "instance $flop has no SI connection"
  }
  set handle [open $out w]
  puts -nonewline $handle [string replace $text $start $end $broken]
  close $handle
  puts "scan_map: $out has SI of $flop tied low"
}

switch [lindex $argv 0] {
  trace {
    if {[llength $argv] < 5} {
      fail "usage: scan_map.tcl trace LEVEL NETLIST STITCH_MAP OUTDIR \[SLICE_OUTDIR\]"
    }
    lassign [lrange $argv 1 end] level netlist stitch_map outdir slice_outdir
    if {$level eq "tc_top" && $slice_outdir eq ""} {
      fail "the top needs the slice's traced chains"
    }
    file mkdir $outdir
    trace_level $level $netlist $stitch_map $outdir $slice_outdir
  }
  break {
    if {[llength $argv] != 4} {
      fail "usage: scan_map.tcl break NETLIST FLOP OUT"
    }
    break_chain {*}[lrange $argv 1 end]
  }
  default {
    fail "usage: scan_map.tcl trace|break ..."
  }
}
