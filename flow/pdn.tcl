source flow/settings.tcl
set stage_in 1_floorplan
source flow/read_stage.tcl

# M8 and M9 have no resistance in the platform's rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, thin M5 straps that cross them, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.2

# M8 and M9 carry the current sideways from the bumps, so they take most of their tracks, for the SRAM rows above all
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# a stack from M5 to M8 leaves an M6 pad as tall as the M8 strap, and M6 may be at most 0.64 um tall
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the SRAMs bring their supply on M4, and each draws 3 mW, so denser and wider M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $sram_macro] -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.588 -pitch 1.8 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

pdngen -failed_via_report $build/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
