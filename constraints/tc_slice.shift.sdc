# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift
# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]
# test_mode high opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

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
# The top gives every port 3.0 ns, and its longest wire to a slice pin takes under 0.5 ns more.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3500 [get_ports -filter "direction == input" {rst_n scan_en test_mode scan_in* lk_* rt_* ms_* fl_* ctl_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {rst_n scan_en test_mode scan_in* lk_* rt_* ms_* fl_* ctl_*}]
set_output_delay {*}$core -max 3500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
