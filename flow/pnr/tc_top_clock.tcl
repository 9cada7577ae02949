# trunk cells
# This file runs at the stage's global level, so it leaves the stage's own variables (corners,
# reports, level) alone.
# A slice's registers sit 264 ps (150 ps at the fast corner) behind its clock pin, which its timing
# view leaves out of the clock arrival at the pin. The taps are lined up with that added.
set slice_insertion {slow 264.0 fast 150.0}
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * $::dbu)}
}

# regions along the die, from the slices' outlines
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tc_slice" && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 4} {
  error "clock: found [dict size $slices] slices, expected 4"
}
set core [$block getCoreArea]
set bounds [list [$core xMin]]
foreach index {0 1 2 3} {
  set box [[dict get $slices $index] getBBox]
  lappend bounds [$box xMin] [$box xMax]
}
lappend bounds [$core xMax]
set zones [dict create \
  west [list [lindex $bounds 0] [lindex $bounds 1]] \
  channel01 [list [lindex $bounds 2] [lindex $bounds 3]] \
  center [list [lindex $bounds 4] [lindex $bounds 5]] \
  channel23 [list [lindex $bounds 6] [lindex $bounds 7]] \
  east [list [lindex $bounds 8] [lindex $bounds 9]]]

proc zone_of {x} {
  set nearest ""
  set best inf
  dict for {zone span} $::zones {
    lassign $span low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $zone
    }
  }
  return $nearest
}

proc zone_middle {zone} {
  lassign [dict get $::zones $zone] low high
  expr {($low + $high) / 2}
}

# The center region's sinks are split into a north and a south tap. With one tap over the whole
# region its ungated registers' tree spread them over 56 ps at the slow corner, and the L2 and
# request registers on its latest leaves came 38 ps after the mean (clock stage of 18:14).
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc tap_group {location kind} {
  lassign $location x y
  set zone [zone_of $x]
  if {$zone eq "center"} {
    set zone [expr {$y < $::core_middle_y ? "center_south" : "center_north"}]
  }
  return ${zone}_$kind
}

# buffers on the nearest row site; legalization settles them with the tree
set placed_origins {}
proc place_buffer {name master x y} {
  set best inf
  set chosen ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set right [expr {[$box xMax] - [$master getWidth]}]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set chosen $row
    }
  }
  set box [$chosen getBBox]
  set site [[$chosen getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  # The tree builder lost sinks that stood on one point (copies of gates whose registers
  # interleave), so no two cells placed here share an origin.
  while {[dict exists $::placed_origins "$x [$box yMin]"]} {
    set x [expr {$x + $site}]
  }
  dict set ::placed_origins "$x [$box yMin]" 1
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$chosen getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc place_buffer_move {inst x y} {
  set master [$inst getMaster]
  set best inf
  set chosen ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set right [expr {[$box xMax] - [$master getWidth]}]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set chosen $row
    }
  }
  set box [$chosen getBBox]
  set site [[$chosen getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  while {[dict exists $::placed_origins "$x [$box yMin]"]} {
    set x [expr {$x + $site}]
  }
  dict set ::placed_origins "$x [$box yMin]" 1
  $inst setOrient [$chosen getOrient]
  $inst setLocation $x [$box yMin]
}

# A net named like its buffer cannot stand in a Verilog netlist beside it, so nets take a suffix.
proc drive {driver name loads} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# sinks of the core clock, by region and kind
# The memories' clock gates are already off the clock. Each region gets a tap for its ungated
# registers and one for its clock gates (the center region two of each), each gate with a tree of
# its own behind it. Small gates once drove their registers directly at x4, and the scoreboard's
# slot registers, spread over the center region, saw 133 to 165 ps of clock slew at the slow
# corner (276 ps at TT once routed).
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set groups {}
set gated_nets {}
set registers {}
set gates {}
set gate_registers {}
# A gate whose registers lie in several regions is split into one gate a region, with the same
# enables. Placement spreads the fill register stage over the whole die, next to each slice's fill
# pins, and from a single gate the tree builder ran a 520 ps branch to the west end. A gate first
# moves to its largest share.
set stray_limit 64
set moved_strays 0
set stray_origins {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set stray_origins [$inst getLocation] 1
  }
}
set stray_site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_zone {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      dict lappend by_zone [zone_of [lindex [[$load getInst] getLocation] 0]] $load
    }
  }
  set home [zone_of [lindex [$inst getLocation] 0]]
  set largest $home
  dict for {zone loads} $by_zone {
    if {![dict exists $by_zone $largest] || [llength $loads] > [llength [dict get $by_zone $largest]]} {
      set largest $zone
    }
  }
  if {$largest ne $home && [$inst getPlacementStatus] ne "FIRM"} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load [dict get $by_zone $largest] {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $by_zone $largest]]
    place_buffer_move $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    set home $largest
  }
  dict for {zone loads} $by_zone {
    if {$zone eq $home} {
      continue
    }
    # A copy's enable comes from the gate's own region and is checked ahead of the copy's tree, so
    # a few registers there are moved home instead. Copies of 33 and 19 registers in the end
    # regions missed by 698 and 481 ps before repair (tree of 14:23).
    # They keep their distance from the region's edge, folded into 20 um or the region's width,
    # and never take another cell's origin, since the tree builder loses sinks that stand on one
    # point (one register of the request port lost its clock in the tree of the placement of
    # 22:38). Folded into 20 um, strays for the 19.6 um west end stood left of the die, and the
    # tree builder put 9,947 buffers on each of eight scoreboard gates.
    if {[llength $loads] <= $stray_limit} {
      lassign [dict get $::zones $home] low high
      foreach load $loads {
        set register [$load getInst]
        lassign [$register getLocation] x y
        set width [[$register getMaster] getWidth]
        set first [expr {$low + [um 1] + $stray_site - 1 - ($low + [um 1] - 1) % $stray_site}]
        set last [expr {$high - [um 1] - $width - ($high - [um 1] - $width) % $stray_site}]
        set span [expr {min([um 20], $last - $first + $stray_site)}]
        if {$x < $low} {
          set x [expr {$first + ($low - $x) % $span}]
          set step $stray_site
        } else {
          set x [expr {$last - ($x - $high) % $span}]
          set step [expr {-$stray_site}]
        }
        set x [expr {$x - $x % $stray_site}]
        for {set tries 0} {[dict exists $stray_origins "$x $y"]} {incr tries} {
          if {$tries > ($last - $first) / $stray_site} {
            error "clock: no free origin for [$register getName] in row $y of region $home"
          }
          set x [expr {$x + $step}]
          if {$x > $last} {
            set x $first
          } elseif {$x < $first} {
            set x $last
          }
        }
        dict set stray_origins "$x $y" 1
        $register setLocation $x $y
        incr moved_strays
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set copy [place_buffer [$inst getName]_$zone [$inst getMaster] [expr {round($sum_x / [llength $loads])}] \
      [expr {round($sum_y / [llength $loads])}]]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    foreach load $loads {
      $load disconnect
    }
    set net [odb::dbNet_create $block [$gated getName]_$zone]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $loads {
      $load connect $net
    }
  }
}

puts "clock: $moved_strays registers moved into their gate's region"

# large gates split by position
# A gate's clock pin stands ahead of its whole tree, and its enable is checked there. Behind the
# return port's gate (515 registers) the tree took 260 ps, so the core reset's path into its enable
# missed by 131 ps (tree of 07:21). A gate with more registers than the limit is split along its
# registers' longer extent into gates of at most that many, each beside its share, with the same
# enables. At 128 the gates' taps still stood 220 ps ahead of the registers, and the return
# entries' enables missed by 125 ps after the tree of 10:15.
set gate_limit 64
set split_gates 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $load $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= $gate_limit} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set parts [expr {int(ceil($count / double($gate_limit)))}]
  set size [expr {int(ceil($count / double($parts)))}]
  for {set part 1} {$part < $parts} {incr part} {
    set share [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $share {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set copy [place_buffer [$inst getName]_part$part [$inst getMaster] [expr {round($sum_x / [llength $share])}] \
      [expr {round($sum_y / [llength $share])}]]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block [$gated getName]_part$part]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $share {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
  }
  set share [lrange $loads 0 [expr {$size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $share {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    place_buffer_move $inst [expr {round($sum_x / [llength $share])}] [expr {round($sum_y / [llength $share])}]
  }
  incr split_gates
}
puts "clock: $split_gates gates over $gate_limit registers split by position"

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match ICG* [$master getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    set group [tap_group [list $x $y] gates]
    lappend gated_nets [$gated getName]
    dict set gates [$inst getName] $inst
    foreach load $loads {
      dict set gate_registers [[$load getInst] getName] [$inst getName]
    }
    foreach load $loads {
      dict set registers [[$load getInst] getName] $group
    }
  } else {
    set group [tap_group [list $x $y] registers]
    dict set registers [$inst getName] $group
  }
  dict lappend groups $group $iterm
}
foreach iterms [dict values $groups] {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# trunk
# It runs a few rows below the north edge. Feed buffers carry the clock from the pin to the
# center region, whose buffer drives the west and east halves of the trunk.
# Every wire across a slice is about 115 um long and cannot be repeated, since there are no rows
# over a slice, and its 30 to 70 ps of delay hardly shrinks at the fast corner while the cells'
# delay falls by 40%. Fed from the pin's own feed and from the channel between slices 2 and 3, the
# west and east regions were no wire and four wires out, and came 60 ps apart at the fast corner
# once lined up at the slow one (tree of 11:43). The west and east ends now get a node of their own
# beyond the outer slices, both four wires out. The center region and the inner slices stay on the
# center node, two wires out: fed back from the east channel at four, every register's clock came
# 155 ps later and the clock stage's setup misses doubled (tree of 18:40).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {[[[dict get $slices 0] getBBox] yMax] - 8 * $row_height}]
set center_low [lindex [dict get $zones center] 0]
set center_high [lindex [dict get $zones center] 1]
set pin_y [[$clock_port getBBox] yMin]

set feed_west [place_buffer clk_trunk_feed_west $trunk_master [expr {[$core xMin] + [um 4]}] $pin_y]
[$feed_west findITerm A] connect $clock_net
set feed_channel [place_buffer clk_trunk_feed_channel $trunk_master [zone_middle channel01] $trunk_y]
set feed_center [place_buffer clk_trunk_feed_center $trunk_master [expr {$center_low + [um 6]}] $trunk_y]
set trunk_center [place_buffer clk_trunk_center $trunk_master [zone_middle center] $trunk_y]
set trunk_west [place_buffer clk_trunk_west $trunk_master [expr {$center_low + [um 3]}] $trunk_y]
set trunk_east [place_buffer clk_trunk_east $trunk_master [expr {$center_high - [um 3]}] $trunk_y]
set trunk_channel01 [place_buffer clk_trunk_channel01 $trunk_master [zone_middle channel01] \
  [expr {$trunk_y - 2 * $row_height}]]
set trunk_channel23 [place_buffer clk_trunk_channel23 $trunk_master [zone_middle channel23] $trunk_y]
set trunk_west_end [place_buffer clk_trunk_west_end $trunk_master [zone_middle west] $trunk_y]
set trunk_east_end [place_buffer clk_trunk_east_end $trunk_master [zone_middle east] $trunk_y]

drive $feed_west clk_trunk_feed0 [list [$feed_channel findITerm A]]
drive $feed_channel clk_trunk_feed1 [list [$feed_center findITerm A]]
drive $feed_center clk_trunk_feed2 [list [$trunk_center findITerm A]]
set nodes [dict create center [drive $trunk_center clk_trunk_center [list [$trunk_west findITerm A] [$trunk_east findITerm A]]]]
drive $trunk_west clk_trunk_west [list [$trunk_channel01 findITerm A]]
drive $trunk_east clk_trunk_east [list [$trunk_channel23 findITerm A]]
dict set nodes channel01 [drive $trunk_channel01 clk_trunk_channel01 [list [$trunk_west_end findITerm A]]]
dict set nodes channel23 [drive $trunk_channel23 clk_trunk_channel23 [list [$trunk_east_end findITerm A]]]
dict set nodes west [drive $trunk_west_end clk_trunk_west_end {}]
dict set nodes east [drive $trunk_east_end clk_trunk_east_end {}]

# taps
# Slices 1 and 2 tap the center node and slices 0 and 3 the channels' nodes, each with its own
# buffer a few rows below its clock pin. A region's tap stands at the middle of its sinks and is
# fed from its region's node.
set taps {}
set tap_nets {}
foreach {index node x} [list 0 channel01 [zone_middle channel01] 1 center [expr {$center_low + [um 1]}] \
                           2 center [expr {$center_high - [um 1]}] 3 channel23 [zone_middle channel23]] {
  set tap [place_buffer clk_tap_slice$index $tap_master $x [expr {$trunk_y + 4 * $row_height}]]
  [$tap findITerm A] connect [dict get $nodes $node]
  drive $tap clk_tap_slice$index [list [[dict get $slices $index] findITerm clk]]
  dict set taps slice$index $tap
}
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set tap [place_buffer clk_tap_$group $tap_master [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  regexp {^([a-z0-9]+)_} $group -> zone
  [$tap findITerm A] connect [dict get $nodes $zone]
  drive $tap clk_tap_$group $iterms
  dict set taps $group $tap
  lappend tap_nets clk_tap_${group}_net
}
puts "clock: trunk of 12 buffers, [dict size $taps] taps, [llength $gated_nets] gated nets"

# trees below the taps, the gates and the fabric clock
# The net names go in as one string, because those of the gates hold escaped brackets.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets fab_clk]] -root_buf $root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# leaves with slow clock edges at their far registers
# A leaf buffer of the tree builder can drive registers 75 um apart, and the farthest of them saw
# 65 to 99 ps of clock slew at the slow corner (tree of 17:54), where sign-off allows 60 ps at the
# typical one. The registers of such a leaf are split in two along their longer extent, and the
# far half gets a buffer of the same size beside it, fed from the leaf buffer's input. A leaf with
# one register is moved beside it. Three passes catch halves that are still too wide, and the
# 45 ps limit leaves room for the routed wires.
set slew_limit 45.0
set split_leaves 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set slow_leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set slow_leaves [$net getName] $net
      }
    }
  }
  dict for {name net} $slow_leaves {
    set loads {}
    set leaf ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      } else {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $loads] == 1} {
      place_buffer_move $leaf [lindex $loads 0 1] [lindex $loads 0 2]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set halves [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    set centers {}
    foreach share $halves {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $share {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      lappend centers [list [expr {round($sum_x / [llength $share])}] [expr {round($sum_y / [llength $share])}]]
    }
    lassign [lindex $centers 0] x y
    place_buffer_move $leaf $x $y
    lassign [lindex $centers 1] x y
    set buffer [place_buffer clk_split_$split_leaves [$leaf getMaster] $x $y]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    foreach load [lindex $halves 1] {
      [lindex $load 0] disconnect
    }
    drive $buffer clk_split_$split_leaves [lmap load [lindex $halves 1] {lindex $load 0}]
    incr split_leaves
  }
  puts "clock: [dict size $slow_leaves] leaves with clock slew over $slew_limit ps, $split_leaves split so far"
}

# mean arrival of the registers of each tap (or gate), and of a slice's registers behind its pin,
# in ps at each corner
proc arrivals {owners {slices 1}} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![dict exists $owners $name]} {
      continue
    }
    set owner [dict get $owners $name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk]} {
      error "clock: no arrival of clk at $name ($owner)"
    }
    dict for {corner seconds} [dict get $arrival clk] {
      dict lappend sums [list $owner $corner] [expr {$seconds * 1e12}]
    }
  }
  set result {}
  dict for {key values} $sums {
    lassign $key owner corner
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result $owner $corner [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $values]]
  }
  if {$slices} {
    foreach index {0 1 2 3} {
      set pin [get_pins u_slice$index/clk]
      dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
        set value [expr {$seconds * 1e12 + [dict get $::slice_insertion $corner]}]
        dict set result slice$index $corner [list $value $value $value 1]
      }
    }
  }
  return $result
}

# delay ahead of a tap or a gate, a buffer at a time at the head of its chain
set chains [dict map {group tap} $taps {list}]
set inputs [dict map {group tap} $taps {list $tap A}]
proc add_delay {unit} {
  set chain [dict get $::chains $unit]
  if {[llength $chain]} {
    set head [lindex $chain 0]
    set input [$head findITerm A]
  } else {
    lassign [dict get $::inputs $unit] head pin
    set input [$head findITerm $pin]
  }
  set node [$input getNet]
  lassign [$head getLocation] x y
  set name clk_delay_[regsub -all {[^A-Za-z0-9]+} $unit _]_[llength $chain]
  set buffer [place_buffer $name $::delay_master [expr {$x - [um 0.5]}] $y]
  $input disconnect
  [$buffer findITerm A] connect $node
  drive $buffer $name [list $input]
  dict set ::chains $unit [linsert $chain 0 $buffer]
}

proc remove_delay {unit} {
  set chain [dict get $::chains $unit]
  set head [lindex $chain 0]
  set node [[$head findITerm A] getNet]
  set net [[$head findITerm Y] getNet]
  if {[llength $chain] > 1} {
    set input [[lindex $chain 1] findITerm A]
  } else {
    lassign [dict get $::inputs $unit] inst pin
    set input [$inst findITerm $pin]
  }
  $input disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  $input connect $node
  dict set ::chains $unit [lrange $chain 1 end]
}

# line the taps up on the latest, at both corners
# Lined up at the slow corner alone, a tap whose path holds more wire than the others came late at
# the fast corner. A delay buffer moves both corners at once (about 24 ps slow and 14 ps fast), so
# the taps are lined up on the sum of their slow and fast arrivals, which splits what remains of
# such a difference evenly between the corners. The first round assumes 38 ps of that sum a
# buffer, and two more correct with what each chain gave. A tap of gates with trees is lined up by
# its latest gate, since delay can make a gate later but never earlier: lined up by their mean, the
# registers of the latest gates came up to 90 ps after the rest (tree of 00:52).
proc both_corners {timing} {
  expr {[lindex [dict get $timing slow] 0] + [lindex [dict get $timing fast] 0]}
}

estimate_parasitics -placement
set before [arrivals $registers]
set excess {}
dict for {name timing} [arrivals $gate_registers 0] {
  set group [tap_group [[dict get $gates $name] getLocation] gates]
  set late [expr {[both_corners $timing] - [both_corners [dict get $before $group]]}]
  if {![dict exists $excess $group] || $late > [dict get $excess $group]} {
    dict set excess $group $late
  }
}
proc lined_arrival {group timing} {
  set sum [both_corners $timing]
  if {[dict exists $::excess $group]} {
    set sum [expr {$sum + [dict get $::excess $group]}]
  }
  return $sum
}
set target [tcl::mathfunc::max {*}[lmap {group timing} $before {lined_arrival $group $timing}]]
proc line_up {units before now} {
  set added 0
  set removed 0
  dict for {unit timing} $now {
    if {![dict exists $units $unit]} {
      continue
    }
    set sum [lined_arrival $unit $timing]
    set chain [llength [dict get $::chains $unit]]
    set step 38.0
    if {$chain > 0} {
      set step [expr {max(10.0, ($sum - [lined_arrival $unit [dict get $before $unit]]) / $chain)}]
    }
    set count [expr {round(($::target - $sum) / $step)}]
    set most [dict get $units $unit]
    for {set i 0} {$i < min($count, $most - $chain)} {incr i} {
      add_delay $unit
      incr added
    }
    for {set i 0} {$i < min(-$count, $chain)} {incr i} {
      remove_delay $unit
      incr removed
    }
  }
  puts "clock: [dict size $units] taps or gates lined up, $added delay buffers added, $removed removed"
}
set tap_limits [dict map {group tap} $taps {expr 40}]
set now $before
for {set round 0} {$round < 3} {incr round} {
  line_up $tap_limits $before $now
  estimate_parasitics -placement
  set now [arrivals $registers]
}

# gates with trees, each on the same target
# A gate whose registers come early gets delay ahead of its clock pin. Later ones keep their tree.
# A buffer there gives about 24 ps at the slow corner, not the 15 ps once assumed (tree of 11:43),
# so a second round corrects with what each chain gave.
dict for {name inst} $gates {
  dict set chains $name {}
  dict set inputs $name [list $inst CLK]
}
set gate_limits [dict map {name inst} $gates {expr 20}]
set gate_before [arrivals $gate_registers 0]
set gate_now $gate_before
for {set round 0} {$round < 2} {incr round} {
  line_up $gate_limits $gate_before $gate_now
  estimate_parasitics -placement
  set gate_now [arrivals $gate_registers 0]
}

# trunk report
proc report_taps {file} {
  set arrivals [arrivals $::registers]
  set channel [open $file w]
  puts $channel [format "%-20s %8s %6s %10s %10s %10s %10s %10s %10s" tap sinks delays "slow mean" "slow min" \
    "slow max" "fast mean" "fast min" "fast max"]
  foreach group [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $group slow] mean least most count
    lassign [dict get $arrivals $group fast] fast_mean fast_least fast_most
    set chain [llength [dict get $::chains $group]]
    puts $channel [format "%-20s %8d %6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $group $count $chain $mean \
      $least $most $fast_mean $fast_least $fast_most]
  }
  puts $channel "slice rows count the slice's own 264 ps (slow) and 150 ps (fast) behind its pin"
  set gate_arrivals [arrivals $::gate_registers 0]
  set means [lmap {name timing} $gate_arrivals {lindex [dict get $timing slow] 0}]
  set fast_means [lmap {name timing} $gate_arrivals {lindex [dict get $timing fast] 0}]
  set delayed 0
  set buffers 0
  dict for {name inst} $::gates {
    set chain [llength [dict get $::chains $name]]
    incr delayed [expr {$chain > 0}]
    incr buffers $chain
  }
  puts $channel [format "gates with trees %d, %d of them behind %d delay buffers, their registers' mean from %.1f to %.1f ps (slow), %.1f to %.1f ps (fast)" \
    [dict size $::gates] $delayed $buffers [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$fast_means] [tcl::mathfunc::max {*}$fast_means]]
  puts $channel [format "target %.1f ps (slow and fast summed), gate taps lined up by their latest gate: %s" $::target \
    [join [lmap {group late} $::excess {format "%s +%.1f" $group $late}] {, }]]
  close $channel
  puts [exec cat $file]
}
report_taps $reports/cts_trunk.rpt
