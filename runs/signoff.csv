name,figure,value
dce_slice,bench_output_bytes_per_kcycle,10558
dce_slice,bench_peak_end_ns,1167
dce_slice,bench_peak_start_ns,1049
dce_slice,cell_area_um2,7939.64
dce_slice,core_area_um2,26539
dce_slice,die_area_um2,26706.1
dce_slice,excepted_endpoints,0
dce_slice,exceptions,1
dce_slice,hold_slack_ns,0.003052
dce_slice,period_ns,1.176
dce_slice,power_mw,53.4166
dce_slice,setup_slack_ns,0.045684
dce_slice,synth_cells,43663
dce_slice,timed_endpoints,45232
dce_slice,wire_length_um,446875
