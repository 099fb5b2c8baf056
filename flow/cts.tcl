source flow/corners.tcl
set stage_in 5_place
source flow/read_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every port that switches, and the scan enable tree held to its slew limit
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
if {$keep_port_buffers} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
    }
  }
}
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

# The SRAMs get a spine of their own from the crossbar gate's output: one strong buffer for each macro
# row, fed straight from the gate, and a small buffer beside each clock pin. Twenty long wires on the
# gate's output net itself slowed the whole crossbar branch by about 35 ps. A buffer between the gate
# and the rows, or a larger one at each pin, made the SRAM clocks later than the registers.
set ::clock_tree_built 1
set gate_output NULL
foreach iterm [$macro_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate_output $iterm
  }
}
if {$gate_output eq "NULL"} {
  error "cts: the SRAM clock net has no driver"
}

# The crossbar gate moves one level up the tree, and a buffer of that level's size goes between the
# gate and its register branch. The registers keep their arrival, and the SRAM spine, which stays on
# the gate's output, comes one buffer stage earlier.
set gate [$gate_output getInst]
set gate_clock [$gate findITerm CLK]
set leaf_net [$gate_clock getNet]
set leaf_driver NULL
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
  error "cts: the crossbar gate is not fed by a tree buffer"
}
set level_master [$leaf_driver getMaster]
set upper_net [[$leaf_driver findITerm A] getNet]
$gate_clock disconnect
$gate_clock connect $upper_net

set register_net [odb::dbNet_create $block xbar_register_clock]
$register_net setSigType CLOCK
foreach iterm [$macro_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}
set gate_box [$gate getBBox]
set register_buffer [odb::dbInst_create $block $level_master xbar_register_clock_buffer]
[$register_buffer findITerm A] connect $macro_root
[$register_buffer findITerm Y] connect $register_net
$register_buffer setLocation [$gate_box xMin] [$gate_box yMin]
$register_buffer setPlacementStatus PLACED
$register_buffer setDoNotTouch 1
puts "cts: crossbar gate on [$upper_net getName], its registers behind a [$level_master getName]"

proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  # repair would otherwise size or remove it
  $buffer setDoNotTouch 1
  return $net
}

# rows north and south of the core's centre
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found px py
  dict lappend rows [expr {$py > $centre_y ? "north" : "south"}] [list $iterm $px $py]
}

set index 0
dict for {row pins} $rows {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  set count [llength $pins]
  set branch [spine_buffer macro_clock_$row BUFx16f_ASAP7_75t_L [expr {$sum_x / $count}] [expr {$sum_y / $count}] $macro_root]

  # on the channel side of each macro
  foreach pin $pins {
    lassign $pin iterm px py
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set side [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set net [spine_buffer macro_clock_buffer_$index BUFx6f_ASAP7_75t_L [expr {$px + $side * int(2.5 * $dbu)}] $py $branch]
    $iterm connect $net
    incr index
  }
  puts "cts: spine row $row feeds $count SRAMs"
}
detailed_placement
estimate_parasitics -placement

# clock pins of the registers below a net, through the tree's buffers and the leaf gates
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

# The register branch's buffer is sized so that the branch's mean arrival meets the other registers'.
# Its load is the whole branch, so the size of the level that it replaces is only a first guess.
set branch_pins [register_clock_pins $register_net]
set all_pins [register_clock_pins [[$block findBTerm clk] getNet]]
set sample {}
for {set i 0} {$i < [llength $all_pins]} {incr i 10} {
  lappend sample [lindex $all_pins $i]
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin slow]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set best_master ""
set best_offset 1e9
$register_buffer setDoNotTouch 0
foreach candidate {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  $register_buffer swapMaster [[ord::get_db] findMaster $candidate]
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $branch_pins] - [mean_arrival $sample]}]
  puts "cts: crossbar registers behind a $candidate, [format %.1f $offset] ps from the register mean"
  if {abs($offset) < abs($best_offset)} {
    set best_offset $offset
    set best_master $candidate
  }
}
$register_buffer swapMaster [[ord::get_db] findMaster $best_master]
$register_buffer setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
puts "cts: crossbar registers behind a $best_master"

set register_mean [mean_clock_arrival clk slow]
foreach iterm $macro_pins {
  set pin [[$iterm getInst] getName]/clk
  puts "cts: [[$iterm getInst] getName] clock [format %.1f [expr {$register_mean - [clock_arrival $pin slow]}]] ps ahead of the registers"
}

# port budgets now count from the built tree
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $cts_setup_margin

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
