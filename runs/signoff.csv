name,figure,value
dce_slice,bench_output_bytes_per_kcycle,10558
dce_slice,bench_peak_end_ns,1545
dce_slice,bench_peak_start_ns,1045
dce_slice,cell_area_um2,8043.57
dce_slice,core_area_um2,26539
dce_slice,die_area_um2,26706.1
dce_slice,excepted_endpoints,0
dce_slice,exceptions,1
dce_slice,hold_slack_ns,0.004444
dce_slice,period_ns,1.176
dce_slice,power_mw,54.3183
dce_slice,setup_slack_ns,0.030007
dce_slice,synth_cells,43724
dce_slice,timed_endpoints,45232
dce_slice,wire_length_um,453551
dce_top,bench_output_bytes_per_kcycle,10558
dce_top,bench_peak_end_ns,1545
dce_top,bench_peak_start_ns,1045
dce_top,cell_area_um2,10813.7
dce_top,core_area_um2,149990
dce_top,die_area_um2,151674
dce_top,excepted_endpoints,8938
dce_top,exceptions,13
dce_top,hold_slack_ns,0.008075
dce_top,max_delays_ns,19.176
dce_top,period_ns,1.176
dce_top,power_mw,263.784
dce_top,setup_slack_ns,0.095337
dce_top,synth_cells,53190
dce_top,timed_endpoints,68116
dce_top,wire_length_um,688119
