source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)

read_verilog $::env(IN)
link_design $level
source $platform/setRC.tcl

source [file dirname [info script]]/scan_insert.tcl
source [file dirname [info script]]/${level}_floorplan.tcl
source [file dirname [info script]]/${level}_grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source [file dirname [info script]]/${level}_pins.tcl
if {[file exists [file dirname [info script]]/${level}_fences.tcl]} {
  source [file dirname [info script]]/${level}_fences.tcl
}

write_db $::env(OUT)
