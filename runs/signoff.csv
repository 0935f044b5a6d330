name,figure,value
wvac,bench_aligned_vectors_per_cycle,1
wvac,bench_cycles,3170
wvac,bench_drain_beats_per_cycle,1
wvac,bench_steady_end_ns,2404.3
wvac,bench_steady_start_ns,356.934
wvac,cell_area_um2,7461.93
wvac,core_area_um2,111721
wvac,die_area_um2,112929
wvac,excepted_endpoints,316
wvac,exceptions,16
wvac,hold_slack_ns,-0.017393
wvac,max_delays_ns,15.889
wvac,period_ns,0.889
wvac,power_mw,393.717
wvac,setup_slack_ns,0.003419
wvac,synth_cells,30142
wvac,timed_endpoints,53868
wvac,wire_length_um,972184
wvac_eco,bench_aligned_vectors_per_cycle,1
wvac_eco,bench_cycles,3170
wvac_eco,bench_drain_beats_per_cycle,1
wvac_eco,bench_steady_end_ns,2404.3
wvac_eco,bench_steady_start_ns,356.934
wvac_eco,cell_area_um2,7461.93
wvac_eco,core_area_um2,111721
wvac_eco,die_area_um2,112929
wvac_eco,excepted_endpoints,316
wvac_eco,exceptions,16
wvac_eco,hold_slack_ns,-0.017393
wvac_eco,max_delays_ns,15.889
wvac_eco,period_ns,0.889
wvac_eco,power_mw,404.225
wvac_eco,setup_slack_ns,0.003419
wvac_eco,synth_cells,30142
wvac_eco,timed_endpoints,53868
wvac_eco,wire_length_um,972184
wvac_slice,bench_aligned_vectors_per_cycle,1
wvac_slice,bench_cycles,3170
wvac_slice,bench_drain_beats_per_cycle,1
wvac_slice,bench_steady_end_ns,2404.3
wvac_slice,bench_steady_start_ns,356.934
wvac_slice,cell_area_um2,7367.35
wvac_slice,core_area_um2,17293.5
wvac_slice,die_area_um2,17777.8
wvac_slice,excepted_endpoints,0
wvac_slice,exceptions,4
wvac_slice,hold_slack_ns,0.010008
wvac_slice,period_ns,0.889
wvac_slice,power_mw,87.3345
wvac_slice,setup_slack_ns,0.004263
wvac_slice,synth_cells,44786
wvac_slice,timed_endpoints,30918
wvac_slice,wire_length_um,488300
wvac_slice_eco,bench_aligned_vectors_per_cycle,1
wvac_slice_eco,bench_cycles,3170
wvac_slice_eco,bench_drain_beats_per_cycle,1
wvac_slice_eco,bench_steady_end_ns,2404.3
wvac_slice_eco,bench_steady_start_ns,356.934
wvac_slice_eco,cell_area_um2,8324.68
wvac_slice_eco,core_area_um2,17293.5
wvac_slice_eco,die_area_um2,17777.8
wvac_slice_eco,eco_cells_added,22351
wvac_slice_eco,eco_cells_moved,43850
wvac_slice_eco,eco_cells_removed,12186
wvac_slice_eco,excepted_endpoints,0
wvac_slice_eco,exceptions,4
wvac_slice_eco,hold_slack_ns,0.007601
wvac_slice_eco,period_ns,0.889
wvac_slice_eco,power_mw,89.9041
wvac_slice_eco,setup_slack_ns,0.00131
wvac_slice_eco,synth_cells,53070
wvac_slice_eco,timed_endpoints,31958
wvac_slice_eco,wire_length_um,544546
