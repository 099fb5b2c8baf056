source flow/corners.tcl
set stage_in 6_cts
set ::clock_tree_built 1
source flow/read_stage.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route, judged before any detailed routing
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes; the scan enable tree and the shift paths are repaired with the enable free,
# since repair passes over nets that the functional constraints hold constant
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build/route_global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/7_1_global_route.odb

# detailed routing only on a global route that fits and nearly meets the clock; without
# -allow_congestion the global router has already stopped on any overflow
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -30} {
  error "route: setup slack [format %.1f $setup_slack] ps on the global routes, too far off for detailed routing"
}

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# slew and hold again on the extracted wires, which put some clock pins 20 ps later than the
# estimates did, then route what changed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $func_sdc
foreach scene {slow fast} {
  puts "route: extracted before the hold round, $scene hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
}
global_route -start_incremental
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10
puts "route: slew and hold round added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc_eco.rpt -verbose 1
check_antennas -report_file $build/route_antenna.rpt

# every row gap gets a filler, so the wells and rails run through
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/route_drc_final.rpt

write_db $build/7_route.odb
write_def $build/7_route.def
write_verilog $build/7_route.v

# timing on the extracted wires, each corner on its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_sdc $func_sdc
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded > $build/route_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded > $build/route_hold_$scene.rpt
  puts "route: $scene setup [format %.1f [sta::worst_slack -max -scene $scene]] ps, hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
}
report_tns
