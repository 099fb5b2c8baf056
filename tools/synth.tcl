lassign $argv out lanes file_list threads func_sdc sram_macro
file mkdir $out
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first for the units and registers, RVT beside it, the SRAM view last
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_macro.lib

# DFFHQx4 has no scan twin, and cells under x1 crowd the pins
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_thread_count $threads

set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
read_rtl -top vdsp_tile -parameter LANES=$lanes {*}$sources

# units stay apart so that their cells can be counted, which costs little since their ports are registered
set units {vdsp_cmdq vdsp_dispatch vdsp_evtq vdsp_regs vdsp_rxbar vdsp_wxbar vdsp_lane vdsp_addsub vdsp_cordic vdsp_codegen vdsp_sin vdsp_sout}
set present {}
foreach source $sources {
  set text [read [open $source]]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    if {$name in $units} {
      lappend present $name
    }
  }
}
if {[llength $present]} {
  set_keep_hierarchy {*}$present
}

# registers keep their names so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out/stages
write_hints $out/hints

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/vdsp_tile.v
