source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set out_dir [file dirname $::env(OUT)]
set reports $out_dir/reports
file mkdir $reports

# level settings
# Filler only: decap cells placed after routing can break spacing to the wires. Each threshold
# voltage needs its own filler, since rows of LVT and SLVT cells carry their implant (DPL-0050).
# The kit memories have no GDS, so the merge lets their cells stay empty. The top merges the
# routed slice.
set fill_masters [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set cell_gds [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set layout_lefs [concat $platform/lef/asap7_tech_1x_201209.lef \
  [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
  [lmap macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {string cat $platform/lef/$macro.lef}]]
if {$level eq "tc_top"} {
  lappend cell_gds [file dirname $::env(SLICE_LEF)]/final.gds
  lappend layout_lefs [file normalize $::env(SLICE_LEF)]
}

read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
hook read

# A Verilog module holds nets and instances in one name space, so a net named like an instance
# takes a _net suffix, as the top's clock script now names its trunk nets. Databases routed before
# that change carry such nets; renaming changes no wire.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "final: net $name shares its name with an instance, and ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed that shared an instance's name"

# fill
hook pre_fill
filler_placement $fill_masters
global_connect
check_placement -verbose
hook post_fill

# database, netlist and DEF, written ahead of extraction, which drops the router's patches
write_db $::env(OUT)
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_R] $out_dir/final.v

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $out_dir/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/final_$corner.spef
}

# timing at each corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_tns -digits 1 > $reports/final_tns.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# summary
set summary [open $reports/final_summary.rpt w]
puts $summary [format "level %s" $level]
foreach corner $corners {
  puts $summary [format "%s: worst setup slack (ps) %.1f, worst hold slack (ps) %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set cell_area 0.0
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getName] eq "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set counted [tcl::mathop::+ {*}[dict values $flavors]]
puts $summary [format "standard cells %d, area (um2) %.0f, utilization of the free area %.1f%%" \
  $counted $cell_area [expr {100 * $cell_area / $row_area}]]
puts $summary [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" [expr {100.0 * [dict get $flavors SL] / $counted}] \
  [expr {100.0 * [dict get $flavors L] / $counted}] [expr {100.0 * [dict get $flavors R] / $counted}]]
close $summary
puts [exec cat $reports/final_summary.rpt]

# GDS
# The merge reads LEF paths relative to the DEF's folder, and drops the signal vias without an
# error when they do not resolve.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $out_dir/klayout.lyt \
  --lef-files {*}$layout_lefs --reference-dir $out_dir
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$out_dir/final.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$out_dir/final.gds -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $reports/final_gds.log 2>@1

# layout picture
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file rootname $::env(OUT)].png
