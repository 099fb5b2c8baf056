# libraries and shared settings of the layout stages
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# make names the SRAM in SRAM_MACRO, since its views are read before the grade's settings
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne "" ? $::env(SRAM_MACRO) : "fakeram7_256x32"}]
read_lef $platform/lef/$sram_macro.lef

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_macro.lib

set_thread_count $threads

# cells under x1 crowd the pins, DFFHQx4 has no scan twin, and SLVT is kept for timing repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# signals route on M2 to M7, below the M8 and M9 supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

source flow/grade.tcl
