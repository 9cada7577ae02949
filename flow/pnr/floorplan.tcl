source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)

read_verilog $::env(IN)
link_design $level
source $platform/setRC.tcl

source [file dirname [info script]]/scan_insert.tcl
source [file dirname [info script]]/${level}_floorplan.tcl
source [file dirname [info script]]/${level}_grid.tcl
source [file dirname [info script]]/${level}_pins.tcl

write_db $::env(OUT)
