# clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional operation
# scan_en and test_mode are low outside scan, as the tester drives them.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the clock gates in their functional state.
set_case_analysis 0 [get_ports test_mode]
# The BIST select is held low, so the banks and tag arrays take their functional pins. Its flop drives
# it through the inverting output, which is high when the select is low. The paths that the select
# launches when a BIST starts or ends are timed in the bist mode, where it is free.
set_case_analysis 1 [get_pins u_bist/active*/QN]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# lookup link
set_input_delay {*}$core -max 230 [get_ports -filter "direction == input" lk_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" lk_*]
set_output_delay {*}$core -max 190 [get_ports -filter "direction == output" lk_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" lk_*]

# return link
set_input_delay {*}$core -max 230 [get_ports -filter "direction == input" rt_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rt_*]
set_output_delay {*}$core -max 190 [get_ports -filter "direction == output" rt_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rt_*]

# miss link
set_input_delay {*}$core -max 390 [get_ports -filter "direction == input" ms_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ms_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" ms_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ms_*]

# fill link
set_input_delay {*}$core -max 280 [get_ports -filter "direction == input" fl_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fl_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" fl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fl_*]

# control link and reset
set_input_delay {*}$core -max 390 [get_ports -filter "direction == input" {ctl_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {ctl_* rst_n}]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" ctl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ctl_*]

# test ports
# They run to the west edge like the control link, and carry nothing at the functional period.
set_input_delay {*}$core -max 390 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
