# read band from the floorplan
# pdngen leaves the rows of a region without vias, so the fence follows the grid.
set region [odb::dbRegion_create $block bank_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_west * $dbu)}] [expr {round($band_low * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($band_high * $dbu)}]
set read_group [odb::dbGroup_create $region bank_read]
dict for {inst flag} $members {
  $read_group addInst $inst
}
puts "floorplan: [dict size $members] read-path gates fenced into the read band"
