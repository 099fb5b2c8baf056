# setup endpoints within a bound of failing, counted by the unit of the endpoint, at the slow corner
source flow/settings.tcl
set stage_in [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 50}]
source flow/read_stage.tcl
if {[file exists $build/$stage_in.spef]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $build/$stage_in.spef
} else {
  estimate_parasitics -placement
}

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -format end
}
set classes [dict create]
set failing [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} continue
  set name [string map {\\ ""} $endpoint]
  if {[regexp {^(gen_lane\[\d+\])\.} $name -> unit] || [regexp {^(u_\w+)\.} $name -> unit]} {
  } elseif {[string first / $name] < 0} {
    set unit port
  } else {
    set unit top
  }
  dict incr classes $unit
  if {$slack < 0} {
    dict incr failing $unit
  }
}
puts "endpoint_classes: $stage_in, setup endpoints under $bound ps by unit (of them failing)"
foreach unit [lsort [dict keys $classes]] {
  set count [dict get $classes $unit]
  set below [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "endpoint_classes: %-14s %6d %6d" $unit $count $below]
}
puts "endpoint_classes: worst [format %.1f [sta::worst_slack -max]] ps, total [tcl::mathop::+ {*}[dict values $classes] 0] endpoints"
