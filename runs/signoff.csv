name,figure,value
ostuni_lr,bench_cycles,93766
ostuni_lr,bench_lane_rate_permille,829
ostuni_lr,bench_sbrow1_end_ns,58166
ostuni_lr,bench_sbrow1_start_ns,28546
ostuni_lr,cell_area_um2,17820.7
ostuni_lr,core_area_um2,47147.7
ostuni_lr,die_area_um2,48110.3
ostuni_lr,excepted_endpoints,1168
ostuni_lr,exceptions,12
ostuni_lr,hold_slack_ns,0.003482
ostuni_lr,max_delays_ns,1.5
ostuni_lr,period_ns,1
ostuni_lr,power_mw,108.9
ostuni_lr,setup_slack_ns,0.011502
ostuni_lr,synth_cells,131038
ostuni_lr,timed_endpoints,62506
ostuni_lr,wire_length_um,697165
