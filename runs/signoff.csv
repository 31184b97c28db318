name,figure,value
bfe,bench_cycles,155919
bfe,bench_pivot_cycles,105
bfe,bench_pixel_bin_cycles,128.005
bfe,bench_workload_end_ns,69257
bfe,bench_workload_start_ns,53000
bfe,cell_area_um2,10649.6
bfe,core_area_um2,31614.6
bfe,die_area_um2,33202.8
bfe,excepted_endpoints,330
bfe,exceptions,14
bfe,hold_slack_ns,0.011723
bfe,images_per_s,27.1257
bfe,max_delays_ns,1
bfe,period_ns,1
bfe,power_mw,56.2042
bfe,setup_slack_ns,0.045865
bfe,synth_cells,70741
bfe,timed_endpoints,49410
bfe,wire_length_um,393423
bfe-spec-stall,bench_cycles,155919
bfe-spec-stall,bench_pivot_cycles,105
bfe-spec-stall,bench_pixel_bin_cycles,128.005
bfe-spec-stall,bench_workload_end_ns,69257
bfe-spec-stall,bench_workload_start_ns,53000
bfe-spec-stall,cell_area_um2,10649.6
bfe-spec-stall,core_area_um2,31614.6
bfe-spec-stall,die_area_um2,33202.8
bfe-spec-stall,excepted_endpoints,330
bfe-spec-stall,exceptions,14
bfe-spec-stall,hold_slack_ns,0.011723
bfe-spec-stall,images_per_s,27.1257
bfe-spec-stall,max_delays_ns,1
bfe-spec-stall,period_ns,1
bfe-spec-stall,power_mw,56.2051
bfe-spec-stall,setup_slack_ns,0.045856
bfe-spec-stall,synth_cells,70515
bfe-spec-stall,timed_endpoints,49412
bfe-spec-stall,wire_length_um,393965
