# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# scan shift
# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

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

# scan ports of the fabric chain
# The chain of the fab_clk flops in tc_ahb_regs shifts on fab_clk, so its two ports take their
# delays from that clock. Before the chains are stitched no scan_out has a register behind it.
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

# core ports
# The resets are plain tester inputs here, because test_mode bypasses their synchronizers.
set core_inputs [get_ports -filter "direction == input" {rst_n scan_en test_mode scan_in* req_* ret_* l2_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out* req_* ret_* l2_*}]
set core_inputs [lmap port $core_inputs {expr {[get_full_name $port] in $fabric_scan ? [continue] : $port}}]
set core_outputs [lmap port $core_outputs {expr {[get_full_name $port] in $fabric_scan ? [continue] : $port}}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports -filter "direction == input" {fab_rst_n ahb_*}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
foreach name $fabric_scan {
  lappend fabric_inputs {*}[get_ports -quiet -filter "direction == input" $name]
  lappend fabric_outputs {*}[get_ports -quiet -filter "direction == output" $name]
}
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# reset synchronizers
# With test_mode high, the output gate of every tc_reset_sync passes the reset port and blocks the
# second stage, and the first stage feeds only the second, so no endpoint reads either flop in shift
# mode. Their removal check is cut for that reason, and their recovery check against the 3.0 ns
# budget stays. The tester also holds both resets steady while it shifts.
set_false_path -hold -from [get_ports {rst_n fab_rst_n}] \
  -to [get_cells {u_reset_sync/stage* u_ahb_regs/u_core_reset_sync/stage* u_ahb_regs/u_fab_reset_sync/stage*}]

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
