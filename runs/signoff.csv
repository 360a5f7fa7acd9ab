name,figure,value
engine,bench_cycles,9126
engine,bench_decay_ratio_1024_ticks,0.51
engine,bench_descriptors_per_cycle,3.673
engine,bench_descriptors_per_cycle_random,3.3
engine,bench_latency_worst_cycles,16
engine,cell_area_um2,12555
engine,core_area_um2,130997
engine,die_area_um2,132565
engine,excepted_endpoints,8
engine,exceptions,6
engine,hold_slack_ns,-0.392917
engine,max_delays_ns,0.5
engine,period_ns,1
engine,power_mw,367.329
engine,setup_slack_ns,-0.975396
engine,synth_cells,59555
engine,timed_endpoints,67398
engine,wire_length_um,1.35882e+06
partition,bench_cycles,9126
partition,bench_decay_ratio_1024_ticks,0.51
partition,bench_descriptors_per_cycle,3.673
partition,bench_descriptors_per_cycle_random,3.3
partition,bench_latency_worst_cycles,16
partition,cell_area_um2,6641.99
partition,core_area_um2,25895.2
partition,die_area_um2,26595.1
partition,excepted_endpoints,0
partition,exceptions,2
partition,hold_slack_ns,0.002378
partition,period_ns,1
partition,power_mw,73.8227
partition,setup_slack_ns,0.006625
partition,synth_cells,38836
partition,timed_endpoints,23674
partition,wire_length_um,436600
