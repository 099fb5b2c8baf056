run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth_lanes1,synthesis,,,,,,12534,42919
synth_lanes2,synthesis,,,,,,14471,51558
synth_lanes4,synthesis,,,,,,18357,68856
pdn_rail_stack,power grid (failed),,,,,,,
place_a,placement,-9.8,-9.8,-6.4,0,,15965,58096
place_b,placement,39.0,0.0,-6.6,0,,15998,58349
