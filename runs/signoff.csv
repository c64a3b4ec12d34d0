name,figure,value
ostuni_lr,bench_cycles,93766
ostuni_lr,bench_lane_rate_permille,829
ostuni_lr,bench_sbrow1_end_ns,58166
ostuni_lr,bench_sbrow1_start_ns,28546
ostuni_lr,cell_area_um2,17366.6
ostuni_lr,core_area_um2,45817.3
ostuni_lr,die_area_um2,46765.9
ostuni_lr,excepted_endpoints,1168
ostuni_lr,exceptions,12
ostuni_lr,hold_slack_ns,0.004658
ostuni_lr,max_delays_ns,1.5
ostuni_lr,period_ns,1
ostuni_lr,power_mw,109.797
ostuni_lr,setup_slack_ns,0.001796
ostuni_lr,synth_cells,124823
ostuni_lr,timed_endpoints,62470
ostuni_lr,wire_length_um,679990
