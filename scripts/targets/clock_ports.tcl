# usage: LEVEL=.. DATABASE=.. STAGE=cts|route|final SDC=.. [SPEF=..] REPORT=.. openroad -exit scripts/targets/clock_ports.tcl

source [file dirname [info script]]/database.tcl

if {$stage ni {cts route final}} {
  refuse "the $stage database has no clock tree"
}

# Port budgets count from the mean clock arrival, so every register on a port path must be near it.
# The bound is the tighter of the sign-off command's two ASAP7 figures.
set period 909.0
set bound [expr {min(0.05 * $period, 30.0)}]

# Scan enable and test mode are held by case analysis in the functional mode and carry no path.
# rst_n carries a budgeted input path (its input delay is set against the core clock), and the
# sign-off command counts the registers it reaches, so they are judged too; the fabric reset
# belongs to the fabric clock. A chain's first and last flops are listed but not judged, since the
# scan ports carry nothing at the functional period.
set skipped {clk fab_clk fab_rst_n scan_en test_mode}
set listed {scan_*}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# first registers behind an input port, through combinational cells
proc registers_after {net} {
  set found {}
  set seen {}
  set queue [list $net]
  for {set i 0} {$i < [llength $queue] && $i < 4000} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# last registers ahead of an output port
proc registers_before {net} {
  set found {}
  set seen {}
  set queue [list $net]
  for {set i 0} {$i < [llength $queue] && $i < 4000} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# insertion delay over every register of each clock, clock gates and macros left out
set means {}
set arrivals {}
foreach clock [expr {$level eq "tc_top" ? {clk fab_clk} : {clk}}] {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      refuse "the timer's register pin [get_full_name $pin] is not in the database"
    }
    set inst [$iterm getInst]
    set value [latency $pin]
    if {$value eq "" || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set arrivals [$inst getName] [list $clock $value]
    lappend values $value
  }
  if {[llength $values] == 0} {
    refuse "no register of $clock has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  note [format "%s: %d registers, insertion delay mean %.1f ps, least %.1f, most %.1f, spread %.1f ps" \
    $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# registers on port paths, by interface
set groups {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [regsub {\[.*} $name {}] in $skipped || $net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net]
  } else {
    set registers [registers_before $net]
  }
  set interface [expr {[regexp {^([a-z0-9]+_)} $name -> prefix] ? "${prefix}*" : $name}]
  if {[llength $registers] == 0} {
    # an unread, tied or constant port has no register
    lappend unregistered $name
    continue
  }
  foreach inst $registers {
    dict set groups $interface [$inst getName] 1
  }
}

note [format "\n%-12s %10s %10s %10s %10s  %s" interface registers "least" "most" "off mean" "farthest register"]
set failures {}
set worst 0.0
dict for {interface names} $groups {
  set values {}
  set farthest ""
  foreach inst [dict keys $names] {
    if {![dict exists $arrivals $inst]} {
      refuse "register $inst on $interface has no clock arrival"
    }
    lassign [dict get $arrivals $inst] clock value
    lappend values $value
    set off [expr {abs($value - [dict get $means $clock])}]
    if {$farthest eq "" || $off > [lindex $farthest 1]} {
      set farthest [list "$inst ($clock)" $off]
    }
  }
  lassign $farthest name off
  set judged [expr {$interface ni $listed}]
  note [format "%-12s %10d %10.1f %10.1f %10.1f  %s%s" $interface [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $off $name \
    [expr {$judged ? "" : " (not judged)"}]]
  if {!$judged} {
    continue
  }
  set worst [expr {max($worst, $off)}]
  if {$off > $bound} {
    lappend failures "$interface [format %.1f $off]"
  }
}
if {[llength $unregistered] > 0} {
  note "ports with no register: [llength $unregistered] [lrange $unregistered 0 9]"
}

# clock pins of the hardened slices, as the top's tree reaches them
if {$level eq "tc_top"} {
  foreach pin [get_pins u_slice*/clk] {
    note [format "%s arrival %.1f ps" [get_full_name $pin] [latency $pin]]
  }
}

verdict [expr {[llength $failures] == 0 && [dict size $groups] > 0}] \
  [format "port registers lie within %.1f ps of their clock's mean arrival (bound %.1f ps), %d interfaces over %s" \
    $worst $bound [llength $failures] $failures]
