name,figure,value
partition,bench_cycles,8980
partition,bench_decay_ratio_1024_ticks,0.51
partition,bench_descriptors_per_cycle,3.727
partition,bench_descriptors_per_cycle_random,3.389
partition,cell_area_um2,6586.15
partition,core_area_um2,25895.2
partition,die_area_um2,26595.1
partition,excepted_endpoints,0
partition,exceptions,2
partition,hold_slack_ns,0.002443
partition,period_ns,1
partition,power_mw,74.092
partition,setup_slack_ns,0.004121
partition,synth_cells,39238
partition,timed_endpoints,23674
partition,wire_length_um,447698
