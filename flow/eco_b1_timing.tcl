source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "eco: time one corner a session (LAYOUT_CORNER), since the divided clock mixes corners otherwise"
}
set ::clock_tree_built 1
source $eco_dir/b1_edit.tcl

read_db $eco_dir/8_b1.odb
read_spef $eco_dir/8_b1.spef
read_sdc constraints/vdsp_tile.$mode.sdc
set_propagated_clock [all_clocks]

# the changed paths end at register and clock-gate pins, so the port budgets play no part here
set kinds [dict create]
foreach name $eco_endpoints {
  switch -glob $name {
    */ENA { dict set kinds $name "into the clock gate enables" }
    */SI { dict set kinds $name "into the delayed scan inputs" }
    default { dict set kinds $name "into the flag register" }
  }
}
foreach name $eco_moved_registers {
  dict set kinds $name/D "into the moved registers"
  dict set kinds $name/QN "from the moved registers"
}

set report [open $eco_dir/8_b1_paths_${mode}_$corner.txt w]
puts $report [format "%-50s %10s %10s" pin setup_ps hold_ps]
set worst [dict create]
dict for {name kind} $kinds {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "eco: no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "eco: $name has no timed path in $mode mode"
  }
  puts $report [format "%-50s %10.1f %10.1f" $name $setup $hold]
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] worst_setup worst_hold
    set setup [expr {min($worst_setup, $setup)}]
    set hold [expr {min($worst_hold, $hold)}]
  }
  dict set worst $kind [list $setup $hold]
}
dict for {kind figures} $worst {
  set line [format "eco: %s %s %-30s worst setup %7.1f ps, hold %7.1f ps" $mode $corner $kind {*}$figures]
  puts $report $line
  puts $line
}
close $report
