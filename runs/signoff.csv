name,figure,value
bullace_mrx,bench_symbol_cycles,575
bullace_mrx,cell_area_um2,820492
bullace_mrx,core_area_um2,6.55637e+06
bullace_mrx,die_area_um2,6.9984e+06
bullace_mrx,excepted_endpoints,45
bullace_mrx,exceptions,7
bullace_mrx,hold_slack_ns,0.098346
bullace_mrx,max_delays_ns,3.333
bullace_mrx,period_ns,6.666
bullace_mrx,power_mw,402.319
bullace_mrx,setup_slack_ns,0.364139
bullace_mrx,synth_cells,31054
bullace_mrx,timed_endpoints,44187
bullace_mrx,wire_length_um,2.63684e+06
detect_partition,bench_latency_cycles,36
detect_partition,bench_tone_cycles,15
detect_partition,cell_area_um2,716156
detect_partition,core_area_um2,1.16517e+06
detect_partition,die_area_um2,1.18755e+06
detect_partition,excepted_endpoints,0
detect_partition,exceptions,4
detect_partition,hold_slack_ns,0.062475
detect_partition,period_ns,6.666
detect_partition,power_mw,70.1076
detect_partition,setup_slack_ns,0.414949
detect_partition,synth_cells,40407
detect_partition,timed_endpoints,31958
detect_partition,wire_length_um,1.81783e+06
