# times in ps, loads in fF
set clock_period 1176
create_clock -name clk -period $clock_period [get_ports clk]

# lite_clk rises on every second clk edge, so it follows edges 1, 2 and 5 of clk
create_generated_clock -name lite_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins -hierarchical u_lite_gate*u_icg/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is a mode of its own, so functional timing holds the enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vdsp_tile.ports.sdc]

# on-chip variation, doubled on the SRAM because it has only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# sample streams, neighbour tiles
set_input_delay {*}$core -max 530 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 530 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# command and event ports, resets and phase, sequencer
set_input_delay {*}$core -max 470 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 470 $core_out
set_output_delay {*}$core -min 0 $core_out

# scan ports idle in function
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 470 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# register port, far fabric
set_input_delay {*}$lite -max 1290 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 1290 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
set_input_delay {*}$lite -max 470 $lite_reset
set_input_delay {*}$lite -min 0 $lite_reset
