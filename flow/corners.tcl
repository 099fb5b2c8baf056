# slow and fast libraries for the stages from the clock tree on, where hold is repaired at both corners
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# a session of a single corner names it in LAYOUT_CORNER
set processes {slow SS fast FF}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne "" ? $::env(SRAM_MACRO) : "fakeram7_256x32"}]
set corners [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # the SRAM has a typical view only, derated in the SDC
  read_liberty -corner $corner $lib_dir/$sram_macro.lib
}

set_thread_count $threads

# as in the placement stages
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set signal_layers M2-M7
set clock_layers M4-M7

source flow/grade.tcl
