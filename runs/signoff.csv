name,figure,value
ostuni_lr,bench_bus_latency_cycles,2
ostuni_lr,bench_cycles,93766
ostuni_lr,bench_lane_rate_permille,829
ostuni_lr,bench_sbrow1_end_ns,58166
ostuni_lr,bench_sbrow1_start_ns,28546
ostuni_lr,cell_area_um2,17249
ostuni_lr,core_area_um2,45774.8
ostuni_lr,die_area_um2,46723.1
ostuni_lr,excepted_endpoints,1164
ostuni_lr,exceptions,12
ostuni_lr,hold_slack_ns,0.006547
ostuni_lr,max_delays_ns,1.5
ostuni_lr,period_ns,1
ostuni_lr,power_mw,109.305
ostuni_lr,setup_slack_ns,0.007421
ostuni_lr,synth_cells,124349
ostuni_lr,timed_endpoints,62468
ostuni_lr,wire_length_um,675350
