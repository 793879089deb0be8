source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/groute/groute.odb
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]
set folder $build_dir/route
file mkdir $folder

# The wires follow the guides saved at the global-route stage, on which that stage timed and repaired.
# A second global route picked other detours in the top's crowded logic columns: a tenth of its nets
# over 200 um came out 40% longer or shorter than the routes that had been timed.
set_routing_layers -signal $signal_layers -clock $clock_layers

# wires
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -output_drc $folder/drc_first.rpt -verbose 1

# antennas: diodes where the wires break the ratio, then the touched nets again
check_antennas -report_file $folder/antenna_first.rpt
repair_antennas -ratio_margin 30
detailed_placement
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
    -output_drc $folder/drc.rpt -verbose 1
check_antennas -report_file $folder/antenna.rpt

# filler without decap cells, which break the kit's Metal1 rules
filler_placement [cell_list filler]
check_placement -verbose

# timing on extracted wires of the slow corner
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $folder/$level.spef
# reports from the written parasitics, as sign-off and the views read them
read_spef $folder/$level.spef
save_stage route
report_worst_slack -min >> $folder/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
write_verilog $folder/$level.v
