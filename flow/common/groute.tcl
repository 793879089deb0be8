source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints cts
set_propagated_clock [all_clocks]

# less room on the crowded lower layers, as the router needs it for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# setup repair on the routes' parasitics, where the level asks for it, with the guides kept up to date
if {$groute_repair} {
    global_route -start_incremental
    if {[info exists groute_repair_design] && $groute_repair_design} { repair_design }
    repair_timing -setup -setup_margin $groute_setup_margin
    join_groups
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
save_stage groute
report_worst_slack -min >> $build_dir/groute/summary.rpt
