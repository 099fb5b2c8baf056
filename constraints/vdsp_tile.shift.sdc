# times in ps, loads in fF
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flop shifts, and the clock gates pass every pulse through their test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vdsp_tile.ports.sdc]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# every port gets 4 ns of the 10 ns tester cycle
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
