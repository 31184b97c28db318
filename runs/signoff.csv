name,figure,value
bfe,bench_cycles,155919
bfe,bench_pivot_cycles,105
bfe,bench_pixel_bin_cycles,128.005
bfe,bench_workload_end_ns,69257
bfe,bench_workload_start_ns,53000
bfe,cell_area_um2,10931.5
bfe,core_area_um2,31614.6
bfe,die_area_um2,33202.8
bfe,excepted_endpoints,330
bfe,exceptions,14
bfe,hold_slack_ns,0.011371
bfe,images_per_s,27.1257
bfe,max_delays_ns,1
bfe,period_ns,1
bfe,power_mw,39.1954
bfe,setup_slack_ns,0.187758
bfe,synth_cells,69134
bfe,timed_endpoints,50420
bfe,wire_length_um,380712
bfe_fast,bench_cycles,156514
bfe_fast,bench_pivot_cycles,105
bfe_fast,bench_pixel_bin_cycles,128.005
bfe_fast,bench_workload_end_ns,58002
bfe_fast,bench_workload_start_ns,44476
bfe_fast,cell_area_um2,10931.5
bfe_fast,core_area_um2,31614.6
bfe_fast,die_area_um2,33202.8
bfe_fast,excepted_endpoints,330
bfe_fast,exceptions,14
bfe_fast,hold_slack_ns,0.011371
bfe_fast,images_per_s,32.5638
bfe_fast,max_delays_ns,0.833
bfe_fast,period_ns,0.833
bfe_fast,power_mw,46.7418
bfe_fast,setup_slack_ns,0.052025
bfe_fast,synth_cells,69134
bfe_fast,timed_endpoints,50420
bfe_fast,wire_length_um,380712
bfe_l4,bench_cycles,178869
bfe_l4,bench_pivot_cycles,105
bfe_l4,bench_pixel_bin_cycles,64.006
bfe_l4,bench_workload_end_ns,57775
bfe_l4,bench_workload_start_ns,49646
bfe_l4,cell_area_um2,12370
bfe_l4,core_area_um2,33884.4
bfe_l4,die_area_um2,35527.8
bfe_l4,excepted_endpoints,330
bfe_l4,exceptions,14
bfe_l4,hold_slack_ns,0.01209
bfe_l4,images_per_s,54.2484
bfe_l4,max_delays_ns,1
bfe_l4,period_ns,1
bfe_l4,power_mw,51.3936
bfe_l4,setup_slack_ns,0.077161
bfe_l4,synth_cells,78423
bfe_l4,timed_endpoints,57576
bfe_l4,wire_length_um,432380
