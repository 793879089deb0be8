name,figure,value
bullace_mrx,bench_symbol_cycles,575
bullace_mrx,cell_area_um2,829721
bullace_mrx,core_area_um2,6.55637e+06
bullace_mrx,die_area_um2,6.9984e+06
bullace_mrx,excepted_endpoints,18
bullace_mrx,exceptions,6
bullace_mrx,hold_slack_ns,0.0959
bullace_mrx,max_delays_ns,3.333
bullace_mrx,period_ns,6.666
bullace_mrx,power_mw,403.221
bullace_mrx,setup_slack_ns,0.346495
bullace_mrx,synth_cells,31054
bullace_mrx,timed_endpoints,44160
bullace_mrx,wire_length_um,2.89126e+06
detect_partition,bench_latency_cycles,36
detect_partition,bench_tone_cycles,15
detect_partition,cell_area_um2,715447
detect_partition,core_area_um2,1.16517e+06
detect_partition,die_area_um2,1.18755e+06
detect_partition,excepted_endpoints,0
detect_partition,exceptions,4
detect_partition,hold_slack_ns,0.083633
detect_partition,period_ns,6.666
detect_partition,power_mw,70.157
detect_partition,setup_slack_ns,0.488522
detect_partition,synth_cells,40407
detect_partition,timed_endpoints,31940
detect_partition,wire_length_um,1.79021e+06
