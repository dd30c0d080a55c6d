name,figure,value
sor_slice,bench_cycles,17777
sor_slice,bench_patch_drain_cycles,32
sor_slice,bench_patch_gap_cycles,0
sor_slice,cell_area_um2,3848.93
sor_slice,core_area_um2,16709.8
sor_slice,die_area_um2,17289
sor_slice,excepted_endpoints,8
sor_slice,exceptions,8
sor_slice,hold_slack_ns,0.005731
sor_slice,max_delays_ns,10.943
sor_slice,period_ns,0.943
sor_slice,power_mw,30.169
sor_slice,setup_slack_ns,0.003159
sor_slice,synth_cells,24263
sor_slice,timed_endpoints,15620
sor_slice,wire_length_um,348361
sor_slice_eco,bench_cycles,17777
sor_slice_eco,bench_patch_drain_cycles,32
sor_slice_eco,bench_patch_gap_cycles,0
sor_slice_eco,cell_area_um2,3848.93
sor_slice_eco,core_area_um2,16709.8
sor_slice_eco,die_area_um2,17289
sor_slice_eco,excepted_endpoints,8
sor_slice_eco,exceptions,8
sor_slice_eco,hold_slack_ns,0.002579
sor_slice_eco,max_delays_ns,10.943
sor_slice_eco,period_ns,0.943
sor_slice_eco,power_mw,30.1866
sor_slice_eco,setup_slack_ns,0.004284
sor_slice_eco,synth_cells,24263
sor_slice_eco,timed_endpoints,15620
sor_slice_eco,wire_length_um,348398
sor_top,bench_cycles,17777
sor_top,bench_patch_drain_cycles,32
sor_top,bench_patch_gap_cycles,0
sor_top,cell_area_um2,6663.85
sor_top,core_area_um2,92447.9
sor_top,die_area_um2,93834.3
sor_top,excepted_endpoints,484
sor_top,exceptions,16
sor_top,hold_slack_ns,-0.004619
sor_top,max_delays_ns,0.943
sor_top,period_ns,0.943
sor_top,power_mw,159.163
sor_top,setup_slack_ns,0.000966
sor_top,synth_cells,28472
sor_top,timed_endpoints,38328
sor_top,wire_length_um,510337
