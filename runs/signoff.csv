name,figure,value
vdsp_tile,bench_fft1024_cycles,2646
vdsp_tile,cell_area_um2,9017.54
vdsp_tile,core_area_um2,27776.6
vdsp_tile,die_area_um2,29265
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,2
vdsp_tile,hold_slack_ns,0.009582
vdsp_tile,period_ns,1.176
vdsp_tile,power_mw,119.399
vdsp_tile,setup_slack_ns,0.080207
vdsp_tile,synth_cells,51291
vdsp_tile,timed_endpoints,43570
vdsp_tile,wire_length_um,492871
