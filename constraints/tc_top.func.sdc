# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# functional operation
# scan_en and test_mode are low outside scan, as the tester drives them.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers and clock gates in their functional state.
set_case_analysis 0 [get_ports test_mode]
# The BIST select is held low, so the slot arrays take their functional pins. The bist_active flop
# drives it through the inverting output, which is high when the select is low. The paths that the
# select launches when a BIST starts or ends are timed in the bist mode, where it is free.
set_case_analysis 1 [get_pins u_bist_ctrl/bist_active*/QN]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# constant slice outputs
# A slice has eight miss entries, so it ties ms_entry[5:3] low, and its timing view has no arc
# for them.
set_case_analysis 0 [get_pins {u_slice*/ms_entry[3] u_slice*/ms_entry[4] u_slice*/ms_entry[5]}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# requests
set_input_delay {*}$core -max 364 [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" req_*]
set_output_delay {*}$core -max 364 [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" req_*]

# returns
set_input_delay {*}$core -max 364 [get_ports -filter "direction == input" ret_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ret_*]
set_output_delay {*}$core -max 364 [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ret_*]

# l2
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" l2_*]

# ahb-lite
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# test ports
# scan_in and scan_out carry data only while the tester shifts, at the 10 ns shift period with the
# 3.0 ns budget of every shift port. Here scan_en is low (the testbench fails any functional run
# in which it rises), so nothing reads scan_in and scan_out shows a functional flop that no one
# samples. Their paths get the shift period, 11 core cycles (9,999 ps) or 4 fabric cycles, and keep
# the hold check at the launching edge. The chain of the fab_clk flops in tc_ahb_regs is timed
# from fab_clk. Before the chains are stitched no scan_out has a register behind it.
set fabric_scan {}
foreach port [get_ports scan_out*] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[string match u_ahb_regs/* [get_full_name $start]]} {
      regexp {\[(\d+)\]$} [get_full_name $port] -> index
      lappend fabric_scan "scan_in\[$index\]" "scan_out\[$index\]"
      break
    }
  }
}
set core_scan_inputs [lmap port [get_ports scan_in*] {expr {[get_full_name $port] in $fabric_scan ? [continue] : $port}}]
set core_scan_outputs [lmap port [get_ports scan_out*] {expr {[get_full_name $port] in $fabric_scan ? [continue] : $port}}]
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_inputs]
set_input_delay {*}$core -max 3000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_multicycle_path -setup 11 -from $core_scan_inputs
set_multicycle_path -hold -end 10 -from $core_scan_inputs
set_multicycle_path -setup 11 -to $core_scan_outputs
set_multicycle_path -hold 10 -to $core_scan_outputs
foreach name $fabric_scan {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$fabric -max 3000 $port
    set_input_delay {*}$fabric -min 0 $port
    set_multicycle_path -setup 4 -from $port
    set_multicycle_path -hold -end 3 -from $port
  } else {
    set_output_delay {*}$fabric -max 3000 $port
    set_output_delay {*}$fabric -min 0 $port
    set_multicycle_path -setup 4 -to $port
    set_multicycle_path -hold 3 -to $port
  }
}

# resets
# rst_n and fab_rst_n assert asynchronously and are released through tc_reset_sync. They are bounded
# by one core period to the synchronizers' clear pins, without a hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# command crossing, fab_clk to clk
# cmd_req is synchronized in tc_bist_ctrl and cmd_code is held while it is high, so the paths are
# bounded by one core period, without a hold check.
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_ahb_regs/cmd_req* u_ahb_regs/cmd_code*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb_regs/cmd_req* u_ahb_regs/cmd_code*}] -to [get_clocks clk]

# status crossing, clk to fab_clk
# Acknowledge, busy, done and fill error are synchronized in tc_ahb_regs, and the result is held while
# done is high, so the paths are bounded by one core period, without a hold check.
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_bist_ctrl/cmd_ack* u_bist_ctrl/core_busy* u_bist_ctrl/bist_done* u_bist_ctrl/bist_result* fill_error*}] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells {u_bist_ctrl/cmd_ack* u_bist_ctrl/core_busy* u_bist_ctrl/bist_done* u_bist_ctrl/bist_result* fill_error*}] -to [get_clocks fab_clk]
