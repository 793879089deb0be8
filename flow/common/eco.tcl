source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]
set folder $build_dir/eco
file mkdir $folder
set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set top_layer [lindex [split $signal_layers -] 1]

# last violations on extracted wires: setup, hold and electrical limits, each round routed again
remove_fillers
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer Metal2 -top_routing_layer $top_layer]
check_antennas -report_file $folder/antenna.rpt

# filler, then the router's own check of the whole layout
filler_placement [cell_list filler]
check_placement -verbose
drt::check_drc -output_file $folder/drc.rpt

# timing on extracted wires of the slow corner
extract_parasitics -ext_model_file $rules
write_spef $folder/$level.spef
read_spef $folder/$level.spef
save_stage eco
report_worst_slack -min >> $folder/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
write_verilog $folder/$level.v
