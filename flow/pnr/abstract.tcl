source [file dirname [info script]]/libraries.tcl

read_db $::env(IN)
file mkdir [file dirname $::env(OUT)]
read_sdc_without_drivers $::env(SDC) [file rootname $::env(OUT)].sdc
source $platform/setRC.tcl

# quick clock tree, in this session only
# Through 5,000 unbuffered clock pins the view would carry a 5.9 ns clock insertion into every
# arc at the top. A tree of the kind that the slice will get puts it near 0.4 ns.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the placed slice as the top sees it: M1 to M5 taken, pins and M5 supply straps open
write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUT)].lef
write_timing_model -library_name tc_slice_slow -cell_name tc_slice [file rootname $::env(OUT)].lib
