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
