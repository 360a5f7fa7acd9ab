name,figure,value
partition,bench_cycles,9192
partition,bench_decay_ratio_1024_ticks,0.51
partition,bench_descriptors_per_cycle,3.651
partition,bench_descriptors_per_cycle_random,3.289
partition,bench_latency_worst_cycles,16
partition,cell_area_um2,6586.41
partition,core_area_um2,25895.2
partition,die_area_um2,26595.1
partition,excepted_endpoints,0
partition,exceptions,2
partition,hold_slack_ns,0.002266
partition,period_ns,1
partition,power_mw,73.8588
partition,setup_slack_ns,0.00362
partition,synth_cells,39238
partition,timed_endpoints,23674
partition,wire_length_um,447741
