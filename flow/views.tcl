source flow/corners.tcl
set stage_in [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "7_route"}]
set ::clock_tree_built 1
read_db $build/$stage_in.odb
set views $build/views
set corner [lindex $corners 0]

# the outside drivers stay out of the model, or every arc carries the driver of the clock port
read_sdc $views/sdc/[file tail $func_sdc]
set_propagated_clock [all_clocks]
read_spef $build/$stage_in.spef
write_timing_model -corner $corner -library_name vdsp_tile_$corner $views/vdsp_tile_$corner.lib

# the corner-free views once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vdsp_tile.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/vdsp_tile.v
  write_sdc $views/vdsp_tile.sdc
}
