source flow/corners.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "eco: time one corner a session (LAYOUT_CORNER), since the divided clock mixes corners otherwise"
}
file mkdir $eco_dir

read_db $build/7_route.odb
source $platform/setRC.tcl
# read twice, so that the port budgets take the mean arrival of the propagated clocks
read_sdc constraints/vdsp_tile.$mode.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/vdsp_tile.$mode.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $eco_dir/b1_edit.tcl

# lowest routed layer of each net whose connections change, read before the edit
proc routed_layers {net} {
  set wire [$net getWire]
  set segments {}
  set vias {}
  if {$wire eq "NULL"} {
    return [list $segments $vias]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend vias [[$via getBottomLayer] getName]
    } else {
      lappend segments [[$shape getTechLayer] getName]
    }
  }
  return [list [lsort -unique $segments] [lsort -unique $vias]]
}

set report [open $eco_dir/check_${mode}_$corner.txt w]
set tech [[ord::get_db] getTech]
set routing_layers {}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
set first_metal [lindex $routing_layers 0]
set on_first_metal 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  lassign [routed_layers $net] segments vias
  set lowest "unrouted"
  foreach layer $routing_layers {
    if {$layer in $segments} {
      set lowest $layer
      break
    }
  }
  if {$first_metal in $segments} {
    incr on_first_metal
  }
  puts $report [format "net %-36s lowest wire layer %-8s vias from %s" $name $lowest [join $vias ,]]
}
puts $report "nets with a wire on $first_metal: $on_first_metal of [llength $eco_touched_nets]"
puts "eco: $on_first_metal of [llength $eco_touched_nets] touched nets have a wire on $first_metal"
if {$on_first_metal} {
  close $report
  error "eco: a touched net is wired on $first_metal, which the change must leave as it is"
}

# slack and slew of the pins that the edit changes, before and after
proc pin_figures {names} {
  set figures {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      error "eco: no pin $name"
    }
    lappend figures $name [list [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
  }
  return $figures
}

# pins of the changed paths by kind: through the new gates, into the enables and the flag, and to and
# from the registers that change clock gate
set kinds [dict create]
foreach name $eco_gate_outputs {
  dict set kinds $name "through the new gates"
}
foreach name $eco_endpoints {
  switch -glob $name {
    */ENA { dict set kinds $name "into the clock gate enables" }
    */SI { dict set kinds $name "into the moved registers" }
    default { dict set kinds $name "into the flag register" }
  }
}
foreach name $eco_moved_registers {
  dict set kinds $name/D "into the moved registers"
  dict set kinds $name/SI "into the moved registers"
  dict set kinds $name/QN "from the moved registers"
}
foreach name $eco_clock_gates {
  dict set kinds $name/GCLK "clock gate outputs"
}
set watched [lsearch -all -inline -not -glob [dict keys $kinds] spare_*]

estimate_parasitics -placement
set before [pin_figures $watched]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# the edit, which must leave the cell count as it is
set cells_before [llength [$block getInsts]]
eco_apply $block
set cells_after [llength [$block getInsts]]
puts $report "instances: $cells_before before, $cells_after after"
puts "eco: $cells_before instances before the edit, $cells_after after"
if {$cells_before != $cells_after} {
  close $report
  error "eco: the edit changed the number of instances"
}

estimate_parasitics -placement
set after [pin_figures [dict keys $kinds]]

puts $report "\n$mode mode, $corner corner, placement estimates before and after; slacks and slews in ps"
puts $report [format "%-50s %8s %8s %8s %8s %8s %8s" pin setup_A0 setup_B1 hold_A0 hold_B1 slew_A0 slew_B1]
set worst [dict create]
dict for {name figures} $after {
  set old {- - -}
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
  }
  set row {}
  foreach value [concat [list [lindex $old 0] [lindex $figures 0] [lindex $old 1] [lindex $figures 1]] \
                   [list [lindex $old 2] [lindex $figures 2]]] {
    lappend row [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
  }
  puts $report [format "%-50s %8s %8s %8s %8s %8s %8s" $name {*}$row]
  set kind [dict get $kinds $name]
  lassign $figures setup hold
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "eco: $name has no timed path in $mode mode"
  }
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list $setup $hold]
  }
  lassign [dict get $worst $kind] worst_setup worst_hold
  dict set worst $kind [list [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
}

puts $report ""
dict for {kind figures} $worst {
  set line [format "eco: %s %s %-30s worst setup %7.1f ps, hold %7.1f ps" $mode $corner $kind {*}$figures]
  puts $report $line
  puts $line
}
set line [format "eco: %s %s whole design setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $mode $corner \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
puts $report $line
puts $line
close $report
report_checks -path_delay max -format full_clock_expanded > $eco_dir/worst_setup_${mode}_$corner.txt
report_checks -path_delay min -format full_clock_expanded > $eco_dir/worst_hold_${mode}_$corner.txt

# the edited database, written once, without the old wires of the touched nets, which the routing stage lays again
if {$mode eq "func" && $corner eq "slow"} {
  foreach name [concat $eco_touched_nets $eco_new_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $eco_dir/8_1_edit.odb
  write_def $eco_dir/8_1_edit.def
}
