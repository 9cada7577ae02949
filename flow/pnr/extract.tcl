source [file dirname [info script]]/libraries.tcl

read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
