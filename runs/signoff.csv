name,figure,value
vdsp_tile,bench_fft1024_cycles,2646
vdsp_tile,cell_area_um2,8998.19
vdsp_tile,core_area_um2,27776.6
vdsp_tile,die_area_um2,29265
vdsp_tile,excepted_endpoints,0
vdsp_tile,exceptions,2
vdsp_tile,hold_slack_ns,0.009319
vdsp_tile,period_ns,1.176
vdsp_tile,power_mw,119.342
vdsp_tile,setup_slack_ns,0.081076
vdsp_tile,synth_cells,51354
vdsp_tile,timed_endpoints,43660
vdsp_tile,wire_length_um,505776
vdsp_tile-b1,bench_fft1024_cycles,2646
vdsp_tile-b1,cell_area_um2,8998.19
vdsp_tile-b1,core_area_um2,27776.6
vdsp_tile-b1,die_area_um2,29265
vdsp_tile-b1,excepted_endpoints,0
vdsp_tile-b1,exceptions,2
vdsp_tile-b1,hold_slack_ns,0.009295
vdsp_tile-b1,period_ns,1.176
vdsp_tile-b1,power_mw,119.343
vdsp_tile-b1,setup_slack_ns,0.081076
vdsp_tile-b1,synth_cells,51856
vdsp_tile-b1,timed_endpoints,43660
vdsp_tile-b1,wire_length_um,506363
vdsp_tile_1g,bench_fft1024_cycles,2646
vdsp_tile_1g,cell_area_um2,9311.41
vdsp_tile_1g,core_area_um2,27776.6
vdsp_tile_1g,die_area_um2,29265
vdsp_tile_1g,excepted_endpoints,0
vdsp_tile_1g,exceptions,2
vdsp_tile_1g,hold_slack_ns,0.007632
vdsp_tile_1g,period_ns,1
vdsp_tile_1g,power_mw,140.439
vdsp_tile_1g,setup_slack_ns,0.057488
vdsp_tile_1g,synth_cells,54451
vdsp_tile_1g,timed_endpoints,43672
vdsp_tile_1g,wire_length_um,523540
vdsp_tile_compact,bench_fft1024_cycles,2646
vdsp_tile_compact,cell_area_um2,9205.87
vdsp_tile_compact,core_area_um2,23488.5
vdsp_tile_compact,die_area_um2,24858.3
vdsp_tile_compact,excepted_endpoints,0
vdsp_tile_compact,exceptions,2
vdsp_tile_compact,hold_slack_ns,0.008894
vdsp_tile_compact,period_ns,1.176
vdsp_tile_compact,power_mw,119.892
vdsp_tile_compact,setup_slack_ns,0.074662
vdsp_tile_compact,synth_cells,52339
vdsp_tile_compact,timed_endpoints,43684
vdsp_tile_compact,wire_length_um,471145
vdsp_tile_parity,bench_fft1024_cycles,2646
vdsp_tile_parity,cell_area_um2,9393.4
vdsp_tile_parity,core_area_um2,27776.6
vdsp_tile_parity,die_area_um2,29265
vdsp_tile_parity,excepted_endpoints,0
vdsp_tile_parity,exceptions,2
vdsp_tile_parity,hold_slack_ns,0.009152
vdsp_tile_parity,period_ns,1.176
vdsp_tile_parity,power_mw,120.23
vdsp_tile_parity,setup_slack_ns,0.060935
vdsp_tile_parity,synth_cells,53545
vdsp_tile_parity,timed_endpoints,45514
vdsp_tile_parity,wire_length_um,531750
