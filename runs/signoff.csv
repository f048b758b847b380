name,figure,value
kiskadee_psb,bench_cycles,4276
kiskadee_psb,bench_lanes,8
kiskadee_psb,bench_rows_per_kcycle,1000
kiskadee_psb,bench_virus_end_ns,3602
kiskadee_psb,bench_virus_start_ns,1102
kiskadee_psb,cell_area_um2,7164.09
kiskadee_psb,core_area_um2,115919
kiskadee_psb,die_area_um2,116657
kiskadee_psb,excepted_endpoints,116
kiskadee_psb,exceptions,13
kiskadee_psb,hold_slack_ns,0.004014
kiskadee_psb,max_delays_ns,1
kiskadee_psb,period_ns,1
kiskadee_psb,power_mw,199.137
kiskadee_psb,row_rate,1000
kiskadee_psb,setup_slack_ns,0.082126
kiskadee_psb,synth_cells,23097
kiskadee_psb,timed_endpoints,43298
kiskadee_psb,wire_length_um,926854
kiskadee_psb_1100,bench_cycles,4709
kiskadee_psb_1100,bench_lanes,8
kiskadee_psb_1100,bench_rows_per_kcycle,1000
kiskadee_psb_1100,bench_virus_end_ns,3375
kiskadee_psb_1100,bench_virus_start_ns,1103
kiskadee_psb_1100,cell_area_um2,7208.48
kiskadee_psb_1100,core_area_um2,115919
kiskadee_psb_1100,die_area_um2,116657
kiskadee_psb_1100,excepted_endpoints,116
kiskadee_psb_1100,exceptions,13
kiskadee_psb_1100,hold_slack_ns,0.01186
kiskadee_psb_1100,max_delays_ns,0.909
kiskadee_psb_1100,period_ns,0.909
kiskadee_psb_1100,power_mw,216.675
kiskadee_psb_1100,row_rate,1000
kiskadee_psb_1100,setup_slack_ns,0.017639
kiskadee_psb_1100,synth_cells,23133
kiskadee_psb_1100,timed_endpoints,43326
kiskadee_psb_1100,wire_length_um,933459
kiskadee_psb_1100_alloc,bench_cycles,4709
kiskadee_psb_1100_alloc,bench_lanes,8
kiskadee_psb_1100_alloc,bench_rows_per_kcycle,1000
kiskadee_psb_1100_alloc,bench_virus_end_ns,3375
kiskadee_psb_1100_alloc,bench_virus_start_ns,1103
kiskadee_psb_1100_alloc,cell_area_um2,7209.82
kiskadee_psb_1100_alloc,core_area_um2,115919
kiskadee_psb_1100_alloc,die_area_um2,116657
kiskadee_psb_1100_alloc,excepted_endpoints,116
kiskadee_psb_1100_alloc,exceptions,13
kiskadee_psb_1100_alloc,hold_slack_ns,0.013333
kiskadee_psb_1100_alloc,max_delays_ns,0.909
kiskadee_psb_1100_alloc,period_ns,0.909
kiskadee_psb_1100_alloc,power_mw,216.161
kiskadee_psb_1100_alloc,row_rate,1000
kiskadee_psb_1100_alloc,setup_slack_ns,0.019074
kiskadee_psb_1100_alloc,synth_cells,23224
kiskadee_psb_1100_alloc,timed_endpoints,43362
kiskadee_psb_1100_alloc,wire_length_um,915229
kiskadee_psb_1100_spare,bench_cycles,4709
kiskadee_psb_1100_spare,bench_lanes,8
kiskadee_psb_1100_spare,bench_rows_per_kcycle,1000
kiskadee_psb_1100_spare,bench_virus_end_ns,3375
kiskadee_psb_1100_spare,bench_virus_start_ns,1103
kiskadee_psb_1100_spare,cell_area_um2,7245.49
kiskadee_psb_1100_spare,core_area_um2,115919
kiskadee_psb_1100_spare,die_area_um2,116657
kiskadee_psb_1100_spare,excepted_endpoints,116
kiskadee_psb_1100_spare,exceptions,13
kiskadee_psb_1100_spare,hold_slack_ns,0.012619
kiskadee_psb_1100_spare,max_delays_ns,0.909
kiskadee_psb_1100_spare,period_ns,0.909
kiskadee_psb_1100_spare,power_mw,216.743
kiskadee_psb_1100_spare,row_rate,1000
kiskadee_psb_1100_spare,setup_slack_ns,0.026281
kiskadee_psb_1100_spare,synth_cells,23145
kiskadee_psb_1100_spare,timed_endpoints,43462
kiskadee_psb_1100_spare,wire_length_um,929329
kiskadee_psb_eco,bench_cycles,4276
kiskadee_psb_eco,bench_lanes,8
kiskadee_psb_eco,bench_rows_per_kcycle,1000
kiskadee_psb_eco,bench_virus_end_ns,3602
kiskadee_psb_eco,bench_virus_start_ns,1102
kiskadee_psb_eco,cell_area_um2,7181.5
kiskadee_psb_eco,core_area_um2,115919
kiskadee_psb_eco,die_area_um2,116657
kiskadee_psb_eco,excepted_endpoints,116
kiskadee_psb_eco,exceptions,13
kiskadee_psb_eco,hold_slack_ns,0.010387
kiskadee_psb_eco,max_delays_ns,1
kiskadee_psb_eco,period_ns,1
kiskadee_psb_eco,power_mw,199.209
kiskadee_psb_eco,row_rate,1000
kiskadee_psb_eco,setup_slack_ns,0.081743
kiskadee_psb_eco,synth_cells,23146
kiskadee_psb_eco,timed_endpoints,43326
kiskadee_psb_eco,wire_length_um,928603
psb_slice,bench_cycles,4276
psb_slice,bench_lanes,8
psb_slice,bench_rows_per_kcycle,1000
psb_slice,bench_virus_end_ns,3602
psb_slice,bench_virus_start_ns,1102
psb_slice,cell_area_um2,2730.73
psb_slice,core_area_um2,8181.09
psb_slice,die_area_um2,8396.99
psb_slice,excepted_endpoints,0
psb_slice,exceptions,2
psb_slice,hold_slack_ns,0.010793
psb_slice,period_ns,1
psb_slice,power_mw,34.4481
psb_slice,setup_slack_ns,0.034969
psb_slice,synth_cells,14446
psb_slice,timed_endpoints,16044
psb_slice,wire_length_um,146290
psb_slice_1100,bench_cycles,4709
psb_slice_1100,bench_lanes,8
psb_slice_1100,bench_rows_per_kcycle,1000
psb_slice_1100,bench_virus_end_ns,3375
psb_slice_1100,bench_virus_start_ns,1103
psb_slice_1100,cell_area_um2,2767.62
psb_slice_1100,core_area_um2,8181.09
psb_slice_1100,die_area_um2,8396.99
psb_slice_1100,excepted_endpoints,0
psb_slice_1100,exceptions,2
psb_slice_1100,hold_slack_ns,0.012401
psb_slice_1100,period_ns,0.909
psb_slice_1100,power_mw,37.9851
psb_slice_1100,setup_slack_ns,0.043133
psb_slice_1100,synth_cells,14639
psb_slice_1100,timed_endpoints,16044
psb_slice_1100,wire_length_um,148905
psb_slice_1100_alloc,bench_cycles,4709
psb_slice_1100_alloc,bench_lanes,8
psb_slice_1100_alloc,bench_rows_per_kcycle,1000
psb_slice_1100_alloc,bench_virus_end_ns,3375
psb_slice_1100_alloc,bench_virus_start_ns,1103
psb_slice_1100_alloc,cell_area_um2,2767.62
psb_slice_1100_alloc,core_area_um2,8181.09
psb_slice_1100_alloc,die_area_um2,8396.99
psb_slice_1100_alloc,excepted_endpoints,0
psb_slice_1100_alloc,exceptions,2
psb_slice_1100_alloc,hold_slack_ns,0.012401
psb_slice_1100_alloc,period_ns,0.909
psb_slice_1100_alloc,power_mw,37.9851
psb_slice_1100_alloc,setup_slack_ns,0.043133
psb_slice_1100_alloc,synth_cells,14639
psb_slice_1100_alloc,timed_endpoints,16044
psb_slice_1100_alloc,wire_length_um,148905
psb_slice_1100_spare,bench_cycles,4709
psb_slice_1100_spare,bench_lanes,8
psb_slice_1100_spare,bench_rows_per_kcycle,1000
psb_slice_1100_spare,bench_virus_end_ns,3375
psb_slice_1100_spare,bench_virus_start_ns,1103
psb_slice_1100_spare,cell_area_um2,2810.75
psb_slice_1100_spare,core_area_um2,8181.09
psb_slice_1100_spare,die_area_um2,8396.99
psb_slice_1100_spare,excepted_endpoints,0
psb_slice_1100_spare,exceptions,2
psb_slice_1100_spare,hold_slack_ns,0.01198
psb_slice_1100_spare,period_ns,0.909
psb_slice_1100_spare,power_mw,38.0724
psb_slice_1100_spare,setup_slack_ns,0.030164
psb_slice_1100_spare,synth_cells,14639
psb_slice_1100_spare,timed_endpoints,16060
psb_slice_1100_spare,wire_length_um,148385
