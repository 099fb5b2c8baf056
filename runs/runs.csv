run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth_lanes1,synthesis,,,,,,12534,42919
synth_lanes2,synthesis,,,,,,14471,51558
synth_lanes4,synthesis,,,,,,18357,68856
pdn_rail_stack,power grid (failed),,,,,,,
place_a,placement,-9.8,-9.8,-6.4,0,,15965,58096
place_b,placement,39.0,0.0,-6.6,0,,15998,58349
route_0,detailed route (failed: SRAM pins off track),,,,0,,,
route_a,sign-off (whole),39.1,0.0,10.0,0,216,16118,
route_b,sign-off (whole),75.0,0.0,3.6,0,0,16107,
route_c,sign-off (whole),27.7,0.0,3.2,0,0,16065,59544
route_d,sign-off (whole) PASS,25.7,0.0,1.1,0,0,16067,59551
route_e,sign-off (whole) PASS,40.5,0.0,9.6,0,0,16095,59778
route_f,sign-off (whole) PASS,44.4,0.0,9.9,0,0,16057,59265
route_g,sign-off (whole) PASS,80.2,0.0,9.6,0,0,16040,58764
route_h,sign-off (whole) PASS,88.3,0.0,9.1,0,0,16007,58640
b1_ready,B1 mapping on route_h (placement estimate),147.8,0.0,14.7,,,,58640
b1,B1 metal respin on route_h (whole sign-off; frozen M1 item open),88.3,0.0,9.1,0,0,16007,58640
release_1_0,make signoff (clean) A0 PASS; B1 OPEN (frozen M1 item),88.3,0.0,9.1,0,0,16007,58640
grade_place_a,placement (1 GHz grade; ideal clocks),-0.1,-0.1,,1,,16240,60440
grade_a,sign-off (whole) FAIL: electrical (cmd_valid unbuffered); power and ir not judged,54.2,0.0,9.6,0,0,16250,61293
grade_b,sign-off (whole) PASS at 1 GHz,93.1,0.0,9.9,0,0,16329,61564
release_1_1,make signoff (clean) A0 PASS; B1 OPEN (frozen M1 item); 1 GHz grade PASS (its figures),93.1,0.0,9.9,0,0,16329,61564
compact_place_a,placement (compact derivative; ideal clocks),23.8,0.0,,0,,15979,57648
compact_a,sign-off (whole) PASS (compact derivative; figures of its first run),53.5,0.0,9.3,0,0,16136,60080
release_1_2,make signoff (clean) A0 PASS; B1 OPEN (frozen M1 item); 1 GHz grade PASS; compact derivative PASS (its figures),53.5,0.0,9.3,0,0,16136,60080
parity_place_a,placement (parity derivative; ideal clocks),-10.6,-10.6,,0,,16865,60435
parity_a,sign-off (layout and timing) FAIL on frozen configuration (parity derivative; set aside for constant registers),84.2,0.0,8.3,0,0,16945,61932
parity_place_b,placement (parity derivative; ideal clocks),-16.6,-43.8,,0,,16824,60210
parity_b,sign-off (whole) PASS (parity derivative),66.6,0.0,8.3,0,0,16915,61771
route_i,sign-off (whole) PASS (A0 of the mended RTL; set aside: 389 of 424 pins moved),64.8,0.0,9.2,0,0,16286,59102
b1_i,B1 metal respin on route_i (whole sign-off; frozen M1 item open; set aside with route_i),64.8,0.0,6.1,0,0,16286,59102
grade_c,sign-off (whole) PASS at 1 GHz (mended RTL; set aside with route_i),64.4,0.0,9.2,0,0,16364,62071
compact_b,sign-off (whole) PASS (compact derivative; mended RTL),74.7,0.0,8.9,0,0,16228,60600
parity_c,sign-off (whole) PASS (parity derivative; mended RTL; set aside with route_i),71.2,0.0,8.8,0,0,16838,61195
route_j,sign-off (whole) PASS (A0 of the mended RTL with its released pins),81.1,0.0,9.3,0,0,16021,58826
b1_j,B1 metal respin on route_j (whole sign-off; frozen M1 item open),81.1,0.0,9.3,0,0,16021,58826
grade_d,sign-off (whole) PASS at 1 GHz (mended RTL; A0's released pins),57.5,0.0,7.6,0,0,16334,62040
parity_d,sign-off (whole) PASS (parity derivative; mended RTL; A0's released pins),60.9,0.0,9.2,0,0,16895,61567
release_1_4,make signoff (clean) A0 PASS; B1 OPEN (frozen M1 item); 1 GHz grade PASS; compact derivative PASS; parity derivative PASS (A0's figures),81.1,0.0,9.3,0,0,16021,58826
