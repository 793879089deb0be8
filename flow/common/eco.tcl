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

# Outputs over their capacitance limit get a buffer beside their driver. A net into a cell that joined a
# fence is left whole by the repairs, and two corner-turn outputs stayed 0.03 pF over at the top.
extract_parasitics -for_timing -ext_model_file $rules
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violations [sta::redirect_string_end]
set buffered 0
foreach line [split $violations \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
    set driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$driver getLocation] x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name capacitance_buffer -net_name capacitance_net
    incr buffered
}
if {$buffered} { detailed_placement }
puts "capacitance buffers: $buffered"

# repair rounds
set design_args [expr {[info exists eco_design_args] ? $eco_design_args : {}}]
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args $design_args \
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
