source flow/settings.tcl
set stage_in 4_spares
source flow/read_stage.tcl

# cell density on the placeable rows, which leave out the macros and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts "place: cells [format %.0f $cell_area] um2 on [format %.0f $row_area] um2 of rows ([format %.1f [expr {100 * $cell_area / $row_area}]] %), target density $place_density"

# a first placement to order the scan chains
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl
write_db $build/5_1_stitched.odb

global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design
if {$place_setup_margin ne ""} {
  repair_timing -setup -setup_margin $place_setup_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_worst_slack -max
report_tns
report_design_area

# threshold mix, SLVT held under a quarter of the cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "vt mix: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $total}]] %)"
check_setup -verbose > $build/place_check_setup.rpt

# supplies of every cell, spares and scan buffers included
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr floating
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating} {
  error "place: $floating supply pins are not on VDD or VSS"
}
check_power_grid -net VDD
check_power_grid -net VSS

# trial global route for the congestion map, not kept
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
