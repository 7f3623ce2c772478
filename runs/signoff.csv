name,figure,value
atu_partition,bench_even_pixel_atomics_per_cycle,2
atu_partition,bench_pixel_atomics_per_cycle,2
atu_partition,bench_random_pixel_atomics_per_cycle,1.743
atu_partition,bench_request_latency_cycles,16
atu_partition,cell_area_um2,22084.1
atu_partition,core_area_um2,51159
atu_partition,die_area_um2,51655.7
atu_partition,excepted_endpoints,0
atu_partition,exceptions,2
atu_partition,hold_slack_ns,-0.069886
atu_partition,period_ns,1.111
atu_partition,power_mw,76.0671
atu_partition,setup_slack_ns,-0.23137
atu_partition,synth_cells,96666
atu_partition,timed_endpoints,88704
atu_partition,wire_length_um,1.42346e+06
