# constraints and settings that a grade of the tile may change, by stage; FLOW_GRADE names the grade
set func_sdc constraints/vdsp_tile.func.sdc

# floorplan: an empty outline_def derives the outline from the synthesized area at the starting
# utilization and the aspect (width over height); a die width step, where set, rounds the die width
# down to its multiple; an empty pin_plan leaves the pins to the pin placer
set outline_def ""
set start_utilization 0.53
set aspect 1.5
set die_width_step ""

# A0 keeps the pins of its first release, so that a new layout of the tile keeps its LEF pins
set pin_plan flow/pins_a0.tcl

# placement, with the logic band held to 60 % so that units spread into the channels
set place_density 0.60
set place_setup_margin ""

# clock tree and route repair
set cts_setup_margin 15
set keep_port_buffers 0
set route_setup_margin 40

if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/grade_$::env(FLOW_GRADE).tcl
}
