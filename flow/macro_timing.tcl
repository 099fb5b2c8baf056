# setup and hold at the SRAM inputs of a routed stage, at the corner of LAYOUT_CORNER
source flow/corners.tcl
set stage_in [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "7_route"}]
set ::clock_tree_built 1
source flow/read_stage.tcl
read_spef $build/$stage_in.spef
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]

set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "macro_timing: $corner, [llength $macro_inputs] SRAM inputs"

foreach {check kind} {max setup min hold} {
  set slacks {}
  foreach pin $macro_inputs {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    lappend slacks [list $slack [get_full_name $pin]]
  }
  foreach item [lrange [lsort -real -index 0 $slacks] 0 2] {
    lassign $item slack name
    puts [format "macro_timing: %s %s %7.1f ps %s" $corner $kind $slack $name]
  }
}
