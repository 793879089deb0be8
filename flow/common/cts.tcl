# hold is repaired at the corners that the level names
set repair_corners 1
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/place/place.odb
read_constraints cts

# clock tree, leaves of eight for the library's fanout limit
clock_tree_synthesis -root_buf [lindex [cell_list clock_tree] 0] -buf_list [cell_list clock_tree] \
    -sink_clustering_size 8 -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival once it exists, so the constraints are read again
set ::clock_tree_built 1
read_constraints cts
set_propagated_clock [all_clocks]
report_clock_skew > $build_dir/cts/skew.rpt
report_clock_latency > $build_dir/cts/latency.rpt

# repair with the tree, setup first, then hold from the delay cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_worst_slack -min >> $build_dir/cts/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt
