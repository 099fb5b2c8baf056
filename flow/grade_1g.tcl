# 1 GHz grade: the B1 function in the A0 outline and pins
set func_sdc constraints/vdsp_tile_1g.func.sdc

# setup repair at this clock took the buffer off cmd_valid, which placement had put there, and sign-off
# wants one at every port
set keep_port_buffers 1

# the A0 floorplan, which make names in OUTLINE_DEF; only the floorplan stage reads it
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : "no OUTLINE_DEF given"}]
