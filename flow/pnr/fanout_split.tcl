# high-fanout nets in clusters
# repair_design leaves a net of many thousand loads unbuffered (scan_en and the synchronized core
# reset at the top reached -6.3 ns), so such nets are split first: their loads in Hilbert order
# (hilbert_index from scan_stitch.tcl), 150 to a buffer at the cluster's center. Clock nets are
# left to the clock tree.
set block [ord::get_db_block]
set fanout_limit 1000
set cluster_size 150
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set die [$block getDieArea]
set split 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
        set clock 1
      }
    }
  }
  if {$clock || [llength $loads] <= $fanout_limit} {
    continue
  }

  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set grid_x [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
    set grid_y [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
    lappend ordered [list [hilbert_index $grid_x $grid_y] $x $y $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set clusters [expr {([llength $ordered] + $cluster_size - 1) / $cluster_size}]
  for {set c 0} {$c < $clusters} {incr c} {
    set members [lrange $ordered [expr {$c * [llength $ordered] / $clusters}] \
                                 [expr {($c + 1) * [llength $ordered] / $clusters - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set branch [odb::dbNet_create $block "fanout_net_${split}_$c"]
    set buffer [odb::dbInst_create $block $buffer_master "fanout_buffer_${split}_$c"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach member $members {
      set iterm [lindex $member 3]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "fanout: [$net getName] split into $clusters clusters of its [llength $loads] loads"
  incr split
}
