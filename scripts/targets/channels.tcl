# usage: LEVEL=.. DATABASE=.. REPORT=.. openroad -exit scripts/targets/channels.tcl

source [file dirname [info script]]/database.tcl

# A plain channel holds no cells beyond repeaters, taps and fill. Neighboring slices must have one
# between them, and every plain channel between two macros of one kind (slices, banks, tag arrays,
# slot arrays) is held to the specification's 12 um. A gap between macros of different kinds
# belongs to a region and is listed only.
set limit 12.0
set plain_pattern {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] < 2} {
  refuse "the database holds [llength $macros] macros"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Two macros face each other across a channel when their spans overlap on the other axis and no
# third macro stands in the gap within that overlap.
proc channel {first second axis} {
  set a [$first getBBox]
  set b [$second getBBox]
  if {$axis eq "x"} {
    lassign [list [$a xMax] [$b xMin] [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]] \
      low high across_low across_high
  } else {
    lassign [list [$a yMax] [$b yMin] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}]] \
      low high across_low across_high
  }
  if {$high < $low || $across_high <= $across_low} {
    return {}
  }
  foreach other $::macros {
    if {$other eq $first || $other eq $second} {
      continue
    }
    set box [$other getBBox]
    if {$axis eq "x"} {
      set inside [expr {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $across_low && [$box yMin] < $across_high}]
    } else {
      set inside [expr {[$box yMax] > $low && [$box yMin] < $high && [$box xMax] > $across_low && [$box xMin] < $across_high}]
    }
    if {$inside} {
      return {}
    }
  }
  list $low $high $across_low $across_high
}

# cells whose centers lie in the gap
proc contents {axis low high across_low across_high} {
  set repeaters 0
  set logic 0
  foreach inst $::cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$axis eq "y"} {
      lassign [list $y $x] x y
    }
    if {$x > $low && $x < $high && $y > $across_low && $y < $across_high} {
      if {[regexp $::plain_pattern [[$inst getMaster] getName]]} {
        incr repeaters
      } else {
        incr logic
      }
    }
  }
  list $repeaters $logic
}

set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

note [format "%-28s %-28s %5s %10s %10s %8s  %s" "west or south" "east or north" axis "width um" "length um" logic kind]
set failures {}
set widest_plain 0.0
set count 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    foreach axis {x y} {
      set span [channel $first $second $axis]
      if {[llength $span] == 0} {
        continue
      }
      lassign $span low high across_low across_high
      lassign [contents $axis $low $high $across_low $across_high] repeaters logic
      set width [um [expr {$high - $low}]]
      set alike [expr {[[$first getMaster] getName] eq [[$second getMaster] getName]}]
      set both_slices [expr {$alike && [[$first getMaster] getName] eq "tc_slice"}]
      set kind [expr {$logic == 0 ? "plain" : "logic"}]
      if {!$alike} {
        append kind ", not judged"
      }
      if {$alike && $logic == 0 && $width > $limit} {
        lappend failures "[$first getName] to [$second getName] [format %.2f $width] um"
      }
      if {$both_slices && $logic > 0} {
        lappend failures "[$first getName] to [$second getName] holds $logic logic cells"
      }
      if {$alike && $logic == 0} {
        set widest_plain [expr {max($widest_plain, $width)}]
      }
      incr count
      note [format "%-28s %-28s %5s %10.2f %10.2f %8d  %s" [$first getName] [$second getName] $axis \
        $width [um [expr {$across_high - $across_low}]] $logic $kind]
    }
  }
}
if {$count == 0} {
  refuse "no two macros face each other"
}

verdict [expr {[llength $failures] == 0}] \
  [format "%d channels, widest plain one between alike macros %.2f um (limit %.0f um), %d faults %s" \
    $count $widest_plain $limit [llength $failures] [lrange $failures 0 5]]
