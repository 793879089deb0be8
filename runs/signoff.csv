name,figure,value
detect_partition,bench_latency_cycles,36
detect_partition,bench_tone_cycles,14
detect_partition,cell_area_um2,469004
detect_partition,core_area_um2,1.16517e+06
detect_partition,die_area_um2,1.18755e+06
detect_partition,excepted_endpoints,0
detect_partition,exceptions,4
detect_partition,hold_slack_ns,0.02287
detect_partition,period_ns,6.666
detect_partition,power_mw,39.5808
detect_partition,setup_slack_ns,0.746462
detect_partition,synth_cells,25520
detect_partition,timed_endpoints,22986
detect_partition,wire_length_um,1.58769e+06
