source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT)
if {[llength $corners] != 1} {
  error "views: name one corner in TIMING_CORNER, the session has $corners"
}
set corner [lindex $corners 0]

read_db $::env(IN)
set ::clock_tree_built 1
read_sdc_without_drivers $::env(SDC) $out_dir/${level}_views_$corner.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# ASAP7 has one set of extraction rules, so the typical view reads the slow corner's extraction.
read_spef $out_dir/final_[expr {$corner eq "typical" ? "slow" : $corner}].spef
hook read

# timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# abstract, netlist and constraints, once
# M1 to the top layer are taken, pins and supply straps stay open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  write_verilog $out_dir/$level.v
  write_sdc -no_timestamp $out_dir/$level.sdc
}
