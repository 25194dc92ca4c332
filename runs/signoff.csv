name,figure,value
tdu_slice,bench_bin_stall_cycles,0
tdu_slice,bench_drain_refs_per_cycle,7.946
tdu_slice,bench_first_ref_cycles,9
tdu_slice,cell_area_um2,4941.98
tdu_slice,core_area_um2,13887.6
tdu_slice,die_area_um2,15055.9
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.002631
tdu_slice,period_ns,1.111
tdu_slice,power_mw,33.8001
tdu_slice,setup_slack_ns,0.043152
tdu_slice,synth_cells,27089
tdu_slice,timed_endpoints,25860
tdu_slice,wire_length_um,200076
