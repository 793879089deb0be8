name,figure,value
bullace_mrx,bench_symbol_cycles,575
bullace_mrx,cell_area_um2,877553
bullace_mrx,core_area_um2,6.55637e+06
bullace_mrx,die_area_um2,6.9984e+06
bullace_mrx,excepted_endpoints,29
bullace_mrx,exceptions,7
bullace_mrx,hold_slack_ns,0.099403
bullace_mrx,max_delays_ns,3.333
bullace_mrx,period_ns,6.666
bullace_mrx,power_mw,402.351
bullace_mrx,setup_slack_ns,0.273639
bullace_mrx,synth_cells,30762
bullace_mrx,timed_endpoints,34572
bullace_mrx,wire_length_um,3.01916e+06
bullace_mrx_eco1,bench_symbol_cycles,575
bullace_mrx_eco1,cell_area_um2,886064
bullace_mrx_eco1,cells_moved_not_resized,0
bullace_mrx_eco1,core_area_um2,6.55637e+06
bullace_mrx_eco1,die_area_um2,6.9984e+06
bullace_mrx_eco1,excepted_endpoints,125
bullace_mrx_eco1,exceptions,9
bullace_mrx_eco1,hold_slack_ns,0.099403
bullace_mrx_eco1,max_delays_ns,3.333
bullace_mrx_eco1,multicycles,3
bullace_mrx_eco1,period_ns,6.666
bullace_mrx_eco1,power_mw,402.507
bullace_mrx_eco1,setup_slack_ns,0.25889
bullace_mrx_eco1,synth_cells,31303
bullace_mrx_eco1,timed_endpoints,34596
bullace_mrx_eco1,wire_length_um,3.13125e+06
detect_partition,bench_latency_cycles,36
detect_partition,bench_tone_cycles,15
detect_partition,cell_area_um2,712958
detect_partition,core_area_um2,1.16517e+06
detect_partition,die_area_um2,1.18755e+06
detect_partition,excepted_endpoints,0
detect_partition,exceptions,4
detect_partition,hold_slack_ns,0.08213
detect_partition,period_ns,6.666
detect_partition,power_mw,69.6565
detect_partition,setup_slack_ns,0.425726
detect_partition,synth_cells,40105
detect_partition,timed_endpoints,31958
detect_partition,wire_length_um,1.77084e+06
