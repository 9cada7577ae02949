# plain channels between neighboring slices
# Soft blockages keep the global placer's logic out of the two channels, while repair buffers on
# the long wires over the slices may still be legalized into them.
set channels {}
foreach {west east} {0 1 2 3} {
  set low [[[dict get $slices $west] getBBox] xMax]
  set high [[[dict get $slices $east] getBBox] xMin]
  set blockage [odb::dbBlockage_create $block $low [expr {round($core_bottom * $dbu)}] $high \
    [expr {round($core_top * $dbu)}]]
  $blockage setSoft
  lappend channels [format "%.3f to %.3f um" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
puts "floorplan: channels kept plain, [join $channels {, }]"


# fill register stage in the center region
# Left free, the placer drew the fill bus registers to the fill buffer in the east end, 600 um
# from slice 0's fill pins. The stage and its clock gate are placed here, two a row in a column at
# the middle of the center region above the slot arrays, and held fixed through global placement.
# A placement region did not serve: with one, the global placer counted the region's free area
# below zero and diverged (GPL-0305).
set fill_members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_l2_port/(fl_data|u_fill_gate/)} [$inst getName]]} {
    lappend fill_members $inst
  }
}
if {[llength $fill_members] < 512} {
  error "floorplan: [llength $fill_members] fill stage cells found, expected the 512 fill bus registers and their gate"
}
set band_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
set band_low [expr {$band_low + round(2 * $row_height * $dbu)}]
set band_middle [expr {([[[dict get $slices 1] getBBox] xMax] + [[[dict get $slices 2] getBBox] xMin]) / 2}]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box xMin] <= $band_middle && [$box xMax] >= $band_middle} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]
set per_row 2
set step [expr {double([llength $band_rows]) / ceil([llength $fill_members] / double($per_row))}]
if {$step < 1.0} {
  error "floorplan: [llength $band_rows] rows above the slot arrays cannot take [llength $fill_members] fill stage cells"
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $band_middle - 20 * $dbu && [$box xMin] < $band_middle + 20 * $dbu} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc band_free {x y width height} {
  foreach box $::taken {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}
set placed 0
set row_index 0.0
while {$placed < [llength $fill_members]} {
  lassign [lindex $band_rows [expr {int($row_index)}]] y row
  set site [[$row getSite] getWidth]
  set x [expr {$band_middle - $site * 8}]
  foreach inst [lrange $fill_members $placed [expr {$placed + $per_row - 1}]] {
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    set master [$inst getMaster]
    while {![band_free $x $y [$master getWidth] [$master getHeight]]} {
      set x [expr {$x + $site}]
    }
    lappend taken [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site}]
    incr placed
  }
  set row_index [expr {$row_index + $step}]
}
puts [format "floorplan: %d fill stage cells placed in a column at x %.2f um, rows from y %.2f um" \
  [llength $fill_members] [expr {$band_middle / double($dbu)}] [expr {$band_low / double($dbu)}]]

source [file dirname [info script]]/tc_top_drops.tcl
