# Two compact tiles abutted, timed flat from the hand-off views at one corner (LAYOUT_CORNER): tile 0's
# stream out into tile 1's stream in, and tile 1's s_axis_tready back into tile 0's m_axis_tready.
# scripts/abut_pair.py writes the pair's netlist and constraints into PAIR_DIR and reads the lines that
# start with "pair:"; the netlist and constraints lie in PAIR_DESIGN, and the reports go to PAIR_DIR.
# Tile 1's clock comes PAIR_SKEW ps after tile 0's.
source flow/corners.tcl
set pair_dir $::env(PAIR_DIR)
set design_dir $::env(PAIR_DESIGN)
set views $::env(PAIR_VIEWS)
set skew $::env(PAIR_SKEW)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_macro.lef
read_verilog $views/vdsp_tile.v
read_verilog $design_dir/vdsp_pair.v
link_design -hier vdsp_pair
read_sdc $design_dir/vdsp_pair.sdc
set_clock_latency -source $skew [get_clocks clk_t1]

# the one SPEF of the view serves both tiles and both corners
foreach tile {u0 u1} {
  read_spef -path $tile $views/vdsp_tile.spef
}

# the worst path through each class of joined nets, setup and hold
set classes [dict create \
  data [get_nets {join_tdata* join_tvalid join_tlast}] \
  ready [get_nets join_tready]]
set corner [lindex $corners 0]
dict for {class nets} $classes {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "abut_pair: no $check path through the $class nets"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts "pair: $corner $class $check [format %.2f $slack] $start $end"
  }
}

# the worst paths in full, for the record
foreach {check delay} {setup max hold min} {
  report_checks -through [dict get $classes data] -path_delay $delay -format full_clock_expanded \
    > $pair_dir/paths_${corner}_data_$check.rpt
  report_checks -through [dict get $classes ready] -path_delay $delay -format full_clock_expanded \
    > $pair_dir/paths_${corner}_ready_$check.rpt
}
