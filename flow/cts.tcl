source flow/corners.tcl
set stage_in 5_place
source flow/read_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every port that switches, and the scan enable tree held to its slew limit
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -case_ports
detailed_placement

# the SRAMs leave the clock net during the build, since the tree builder would give them a tree of their own
set macro_pins {}
set macro_root NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  set macro_root [$iterm getNet]
  $iterm disconnect
}
if {$macro_root eq "NULL"} {
  error "cts: the SRAM clock pins are on no net"
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# clock wires are estimated on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival of a rising clk edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# the SRAMs' own clock branch and its buffer nets, with their arrival at the slow corner
set candidates {}
set pending [list $macro_root]
foreach iterm [$macro_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] slow]
    if {$arrival ne ""} {
      lappend candidates [list $macro_root $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set arrival [clock_arrival [$inst getName]/Y slow]
    if {$arrival ne ""} {
      lappend candidates [list $output $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend pending $output
  }
}

# each SRAM gets a buffer of its own beside its clock pin, fed from the nearby tree net that brings
# the clock nearest to 60 ps ahead of the registers, for its 50 ps input hold and the read path
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - 60.0}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffers {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers $buffer

  # on the channel side of the macro
  lassign [$iterm getAvgXY] found px py
  set box [$inst getBBox]
  set side [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$px + $side * int(2.5 * $dbu)}] $py
  $buffer setPlacementStatus PLACED

  # the ranking guesses 25 ps for the buffer and 0.3 ps for each micron of wire, and the best eight are timed
  set px [expr {$px / double($dbu)}]
  set py [expr {$py / double($dbu)}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate tree_net arrival bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    lappend ranked [list [expr {abs($arrival + 25.0 - $target) + 0.3 * $distance}] $tree_net]
  }
  set input [$buffer findITerm A]
  set best ""
  set best_gap 1e9
  foreach item [lrange [lsort -real -index 0 $ranked] 0 7] {
    set tree_net [lindex $item 1]
    $input connect $tree_net
    estimate_parasitics -placement
    set gap [expr {abs([clock_arrival [$inst getName]/clk slow] - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $tree_net
    }
    $input disconnect
  }
  $input connect $best

  # repair would otherwise size or remove it
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
foreach iterm $macro_pins {
  set pin [[$iterm getInst] getName]/clk
  puts "cts: [[$iterm getInst] getName] clock [format %.1f [expr {$register_mean - [clock_arrival $pin slow]}]] ps ahead of the registers"
}

# port budgets now count from the built tree
read_sdc constraints/vdsp_tile.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 15

# shift paths get hold repair too, so the enable is left free for it
unset_case_analysis [get_ports scan_en]
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_cells [expr {[llength [$block getInsts]] - $cells_setup}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement -verbose
puts "cts: setup repair added [expr {$cells_setup - $cells_before}] cells, hold repair $hold_cells"

# tree and timing at both corners
estimate_parasitics -placement
foreach scene {slow fast} {
  puts "cts: $scene mean register arrival [format %.1f [mean_clock_arrival clk $scene]] ps"
}
set register_mean [mean_clock_arrival clk slow]
foreach iterm $macro_pins {
  set pin [[$iterm getInst] getName]/clk
  puts "cts: after repair [[$iterm getInst] getName] clock [format %.1f [expr {$register_mean - [clock_arrival $pin slow]}]] ps ahead"
}
report_clock_skew > $build/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/6_cts.odb
write_def $build/6_cts.def
