# compact derivative: the B1 function at the base clock in a smaller outline, with pins planned so that
# a row of tiles abuts on the stream edges
set func_sdc constraints/vdsp_tile_compact.func.sdc

# outline: the synthesized cells and macros at 63 %, 3:2, the die width rounded down to a multiple of
# 1.728 um, the least common multiple of the site (0.054 um) and the M3, M5 and M7 pitches (0.036, 0.048
# and 0.064 um), so that every tile of a row keeps its sites and tracks on the grid of the first
set start_utilization 0.63
set die_width_step 1.728
set pin_plan flow/pin_plan.tcl

# sign-off wants a buffer at every port, and setup repair may take off the one that placement put there
set keep_port_buffers 1

# placement: the synthesized cells, taps and spares fill 60.5 % of the placeable rows (the core outside
# the macros and their 2 um halos, 14,329 um2), and A0's routed cells would fill 62.7 %. A target of 68 %
# leaves each bin room for the port buffers, the clock tree and the hold buffers
set place_density 0.68
