# parity derivative: the B1 function with a parity bit on each half of every bank word, at the base clock
# in the A0 outline and pins

# the SRAM's LEF and Liberty are read by SRAM_MACRO before this file, so a build that names another
# macro stops here
if {$sram_macro ne "fakeram7_256x34"} {
  error "grade parity: SRAM_MACRO is $sram_macro, the level's SRAM is fakeram7_256x34"
}

# sign-off wants a buffer at every port, and setup repair may take off the one that placement put there
set keep_port_buffers 1

# the A0 floorplan, which make names in OUTLINE_DEF; only the floorplan stage reads it
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : "no OUTLINE_DEF given"}]
