set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne "" ? $::env(SRAM_MACRO) : "fakeram7_256x32"}]
read_lef $platform/lef/$sram_macro.lef
read_def $::env(PICTURE_DEF)

# signal routing on M2 to M7 over the cells, without the supply mesh on M8 and M9
set hidden {}
foreach layer {M1 M8 M9 V1 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
