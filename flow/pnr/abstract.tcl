source [file dirname [info script]]/libraries.tcl

read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# the placed slice as the top sees it: M1 to M5 taken, pins and M5 supply straps open
file mkdir [file dirname $::env(OUT)]
write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUT)].lef
write_timing_model -library_name tc_slice_ss -cell_name tc_slice [file rootname $::env(OUT)].lib
