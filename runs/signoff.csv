name,figure,value
vdsp_tile,bench_fft1024_cycles,2646
vdsp_tile,cell_area_um2,9034.82
vdsp_tile,core_area_um2,27776.6
vdsp_tile,die_area_um2,29265
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,2
vdsp_tile,hold_slack_ns,0.009877
vdsp_tile,period_ns,1.176
vdsp_tile,power_mw,119.5
vdsp_tile,setup_slack_ns,0.044377
vdsp_tile,synth_cells,51570
vdsp_tile,timed_endpoints,43464
vdsp_tile,wire_length_um,498460
