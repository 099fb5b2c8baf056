# standard-cell power of one activity file, on a placed or routed layout
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne "" ? $::env(SRAM_MACRO) : "fakeram7_256x32"}]
read_lef $platform/lef/$sram_macro.lef
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl

# extracted parasitics where the layout is routed, else wires estimated from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6

# every instance, for the breakdown by clock branch and unit
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
