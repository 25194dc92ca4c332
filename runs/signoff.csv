name,figure,value
lusk_tdu,bench_bin_stall_cycles,0
lusk_tdu,bench_drain_refs_per_cycle,7.946
lusk_tdu,bench_first_ref_cycles,9
lusk_tdu,cell_area_um2,4334.87
lusk_tdu,core_area_um2,224611
lusk_tdu,die_area_um2,225297
lusk_tdu,excepted_endpoints,583
lusk_tdu,exceptions,17
lusk_tdu,hold_slack_ns,0.004207
lusk_tdu,max_delays_ns,1.111
lusk_tdu,period_ns,1.111
lusk_tdu,power_mw,280.645
lusk_tdu,setup_slack_ns,0.041576
lusk_tdu,synth_cells,22819
lusk_tdu,timed_endpoints,19992
lusk_tdu,wire_length_um,475765
lusk_tdu_eco,bench_bin_stall_cycles,0
lusk_tdu_eco,bench_drain_refs_per_cycle,7.946
lusk_tdu_eco,bench_first_ref_cycles,9
lusk_tdu_eco,cell_area_um2,4670.47
lusk_tdu_eco,core_area_um2,207510
lusk_tdu_eco,die_area_um2,208167
lusk_tdu_eco,excepted_endpoints,562
lusk_tdu_eco,exceptions,16
lusk_tdu_eco,hold_slack_ns,0.009149
lusk_tdu_eco,max_delays_ns,1.111
lusk_tdu_eco,period_ns,1.111
lusk_tdu_eco,power_mw,281.19
lusk_tdu_eco,setup_slack_ns,0.006361
lusk_tdu_eco,synth_cells,22906
lusk_tdu_eco,timed_endpoints,19976
lusk_tdu_eco,wire_length_um,518149
tdu_slice,bench_bin_stall_cycles,0
tdu_slice,bench_drain_refs_per_cycle,7.946
tdu_slice,bench_first_ref_cycles,9
tdu_slice,cell_area_um2,5664.08
tdu_slice,core_area_um2,15186.5
tdu_slice,die_area_um2,16399.6
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.005653
tdu_slice,period_ns,1.111
tdu_slice,power_mw,33.7456
tdu_slice,setup_slack_ns,0.023208
tdu_slice,synth_cells,33462
tdu_slice,timed_endpoints,27120
tdu_slice,wire_length_um,251208
tdu_slice_eco,bench_bin_stall_cycles,0
tdu_slice_eco,bench_drain_refs_per_cycle,7.946
tdu_slice_eco,bench_first_ref_cycles,9
tdu_slice_eco,cell_area_um2,5689.19
tdu_slice_eco,core_area_um2,15186.5
tdu_slice_eco,die_area_um2,16399.6
tdu_slice_eco,excepted_endpoints,0
tdu_slice_eco,exceptions,2
tdu_slice_eco,hold_slack_ns,0.001957
tdu_slice_eco,period_ns,1.111
tdu_slice_eco,power_mw,33.7515
tdu_slice_eco,setup_slack_ns,0.014055
tdu_slice_eco,synth_cells,33462
tdu_slice_eco,timed_endpoints,27120
tdu_slice_eco,wire_length_um,250793
