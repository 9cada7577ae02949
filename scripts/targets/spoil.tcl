# usage: KIND=slvt|utilization|macro|channel|chain|clock|grid IN=X.odb OUT=Y.odb openroad -exit scripts/targets/spoil.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kind $::env(KIND)

proc move {inst dx} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] $y
  $inst setPlacementStatus $status
  puts "spoil: [$inst getName] moved by $dx um"
}

# first scan flop behind a scan_in port, through buffers
proc first_flop {port} {
  set queue [list [[$::block findBTerm $port] getNet]]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "spoil: no scan flop behind $port"
}

switch $kind {
  slvt {
    # every cell that has an SLVT twin takes it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    puts "spoil: $swapped cells swapped to SLVT"
  }
  utilization {
    # every second row removed, so the free area halves
    set removed 0
    foreach row [$block getRows] {
      if {[incr index] % 2 == 0} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    puts "spoil: $removed rows removed"
  }
  macro {
    # one kit memory 400 um away from its logic
    foreach inst [$block getInsts] {
      if {[string match fake* [[$inst getMaster] getName]]} {
        move $inst 400.0
        break
      }
    }
  }
  channel {
    # a plain channel widened by 14 um: between slices 0 and 1 at the top, in a slice the one in its
    # middle, where two banks stand back to back
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$inst getName] eq "u_slice0"} {
        move $inst -14.0
      } elseif {[[$inst getMaster] getName] ne "tc_slice" && [$block findInst u_slice0] eq "NULL" &&
                [$box xMin] + [$box xMax] > 2 * $middle} {
        move $inst 14.0
      }
    }
  }
  chain {
    # scan_in[1]'s chain hung behind the last flop of scan_in[0]'s chain
    set tail [[[[[$block findBTerm {scan_out[0]}] getNet] get1stITerm] getInst] findITerm A]
    set head [first_flop {scan_in[1]}]
    $head disconnect
    $head connect [$tail getNet]
    puts "spoil: [[$head getInst] getName] now follows the end of chain 0"
  }
  clock {
    # a request or lookup port register taken off the clock tree onto the clock port's net
    set port [expr {[$block findBTerm req_valid] ne "NULL" ? "req_valid" : "lk_valid"}]
    set flop ""
    set queue [list [[$block findBTerm $port] getNet]]
    for {set i 0} {$i < [llength $queue] && $flop eq ""} {incr i} {
      foreach iterm [[lindex $queue $i] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          set flop $inst
          break
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    puts "spoil: [$flop getName] clocked straight from the clk port"
  }
  grid {
    # two of every three VDD straps on the level's top supply layer removed, with their pins
    # A wider spacing leaves the rails of some 20 um bank columns without a strap.
    set top_layer [expr {[$block findInst u_slice0] ne "NULL" ? "M7" : "M5"}]
    set straps {}
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
          lappend straps [list [$box xMin] $box]
        }
      }
    }
    set kept {}
    set index 0
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap x box
      if {[incr index] % 3 == 1} {
        lappend kept [list [$box xMin] [$box xMax]]
      } else {
        odb::dbSBox_destroy $box
      }
    }
    foreach bpin [[$block findBTerm VDD] getBPins] {
      set box [$bpin getBBox]
      set covered 0
      foreach span $kept {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set covered 1
        }
      }
      if {!$covered} {
        odb::dbBPin_destroy $bpin
      }
    }
    puts "spoil: [expr {[llength $straps] - [llength $kept]}] of [llength $straps] VDD straps on $top_layer removed"
  }
  default {
    error "spoil: unknown kind $kind"
  }
}

write_db $::env(OUT)
