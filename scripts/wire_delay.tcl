# usage: sta -no_init -exit scripts/wire_delay.tcl
# Flop-to-flop time over a repeated M6 wire at the slow corner, for the slice port budgets.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
suppress_msg 1212

# M6 from the platform's RC table, in kohm and fF per um
set resistance 0.0118619
set capacitance 0.176146
set repeater BUFx12f_ASAP7_75t_L
set spacing 100.0
set work [file join $::env(TMPDIR) wire_delay]
file mkdir $work

puts [format "%8s %7s %9s %9s %9s" distance stages clk_to_q arrival used]
foreach distance {20 60 120 180 240 300 360 410 480 540 650} {
  set stages [expr {max(1, int(ceil($distance / $spacing)))}]
  set length [expr {double($distance) / $stages}]
  set design chain$distance

  # launch flop, repeaters, capture flop
  set netlist [open $work/$design.v w]
  puts $netlist "module $design (clk, d, q);\n  input clk;\n  input d;\n  output q;"
  for {set i 0} {$i < $stages} {incr i} {
    puts $netlist "  wire n$i;"
  }
  puts $netlist "  DFFHQNx2_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(n0));"
  for {set i 1} {$i < $stages} {incr i} {
    puts $netlist "  $repeater repeat$i (.A(n[expr {$i - 1}]), .Y(n$i));"
  }
  puts $netlist "  DFFHQNx2_ASAP7_75t_L capture (.CLK(clk), .D(n[expr {$stages - 1}]), .QN(q));\nendmodule"
  close $netlist

  # one pi segment of wire for each stage
  set parasitics [open $work/$design.spef w]
  puts $parasitics "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set wire_r [expr {$resistance * $length}]
  set wire_c [expr {$capacitance * $length}]
  for {set i 0} {$i < $stages} {incr i} {
    set driver [expr {$i == 0 ? "launch:QN" : "repeat$i:Y"}]
    set load [expr {$i == $stages - 1 ? "capture:D" : "repeat[expr {$i + 1}]:A"}]
    puts $parasitics "*D_NET n$i $wire_c\n*CONN\n*I $driver O\n*I $load I\n*CAP\n1 $driver [expr {$wire_c / 2}]\n2 $load [expr {$wire_c / 2}]\n*RES\n1 $driver $load $wire_r\n*END\n"
  }
  close $parasitics

  read_verilog $work/$design.v
  link_design $design
  create_clock -name clk -period 909 [get_ports clk]
  set_input_delay 0 -clock clk [get_ports d]
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
  read_spef $work/$design.spef

  # used is the arrival at the capture flop plus its setup time
  set path [find_timing_paths -from [get_pins launch/CLK] -to [get_pins capture/D] -path_delay max]
  set points [get_property $path points]
  set clk_to_q [get_property [lindex $points 1] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set used [expr {909 - [get_property $path slack]}]
  puts [format "%8d %7d %9.0f %9.0f %9.0f" $distance $stages $clk_to_q $arrival $used]
}
