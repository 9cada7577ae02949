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

