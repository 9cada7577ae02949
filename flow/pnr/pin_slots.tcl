# Slots for block pins along one die edge: the layer's tracks inside a range, clear of the
# supply straps on that layer, every step tracks.
proc edge_slots {layer edge low high step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {east west}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]

  set blocked {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$edge in {east west}} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }

  set slots {}
  set count 0
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && $count % $step == 0} {
      lappend slots [expr {$track / double($dbu)}]
    }
    if {$free} {
      incr count
    }
  }
  return $slots
}

# Pins in the given order, spread evenly over the slots.
proc place_pins_on_slots {pins layer edge slots} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $pins]
  set available [llength $slots]
  if {$count > $available} {
    error "pins: $count pins for $available slots on the $edge edge ($layer)"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth 0.24
  set inset [expr {$depth / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]]
    switch $edge {
      east  {set location [list [expr {[$die xMax] / double($dbu) - $inset}] $slot]; set size [list $depth $width]}
      west  {set location [list [expr {[$die xMin] / double($dbu) + $inset}] $slot]; set size [list $depth $width]}
      north {set location [list $slot [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $width $depth]}
      south {set location [list $slot [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $width $depth]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# Port bits whose bus name matches each glob pattern in turn, by name and ascending index,
# leaving out the bits listed in skip.
proc port_bits {patterns {skip {}}} {
  set block [ord::get_db_block]
  set bits {}
  foreach pattern $patterns {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $skip || $name in $bits} {
        continue
      }
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index 0
      }
      if {[string match $pattern $base]} {
        lappend members [list $base $index $name]
      }
    }
    foreach member [lsort -index 0 [lsort -integer -index 1 $members]] {
      lappend bits [lindex $member 2]
    }
  }
  return $bits
}
