source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

read_def $eco_dir/8_b1.def
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the same checks as the A0 routing stage ends with; timing is left to the sign-off run
detailed_route -check_only -output_drc $eco_dir/8_b1_drc.rpt
check_antennas -report_file $eco_dir/8_b1_antenna.rpt
check_placement -verbose

write_db $eco_dir/8_b1.odb
write_verilog $eco_dir/8_b1.v
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/8_b1_logic.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/8_b1.spef
