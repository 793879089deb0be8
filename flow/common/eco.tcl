# every corner that sign-off times, in the functional and the shift mode, and the limits of every net
set repair_corners 1
source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_REPAIR)

read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_constraints route {func shift limits}
propagate_clocks
set folder $build_dir/eco
file mkdir $folder
set top_layer [lindex [split $signal_layers -] 1]
set design_args [expr {[info exists eco_design_args] ? $eco_design_args : {}}]

# last violations on extracted wires, each round routed again
remove_fillers

# Outputs over their capacitance limit get a buffer beside their driver. A net into a cell that joined a
# fence is left whole by the repairs, and two corner-turn outputs stayed 0.03 pF over at the top.
extract_parasitics -for_timing -ext_model_file [dict get $extraction_rules slow]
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
    # A repair buffer that joined a fence is kept from the repairs, and insertion refuses its output net
    # unless that hold is lifted while the buffer goes in.
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name capacitance_buffer -net_name capacitance_net
    $driver setDoNotTouch $kept
    incr buffered
}
if {$buffered} { detailed_placement }
puts "capacitance buffers: $buffered"

# Setup, limits and hold of both modes on the slow corner's extraction, whose capacitance is the higher,
# then hold alone on the fast corner's, under which early paths are quickest. One extraction serves every
# corner of a round, so each round reads the rules that bind what it repairs.
repair_on_routes $eco_setup_margin $eco_hold_margin [dict get $extraction_rules slow] $design_args $top_layer
repair_on_routes 0.0 $eco_hold_margin [dict get $extraction_rules fast] $design_args $top_layer 1
check_antennas -report_file $folder/antenna.rpt

# filler, then the router's own check of the whole layout
filler_placement [cell_list filler]
check_placement -verbose
drt::check_drc -output_file $folder/drc.rpt

# nominal parasitics for the views and flat timing, then each corner on its own extraction
extract_parasitics -ext_model_file [dict get $extraction_rules typ]
write_spef $folder/$level.spef
read_corner_parasitics $folder
save_stage eco
report_worst_slack -min >> $folder/summary.rpt
report_checks -path_delay min -group_path_count 3 -format end > $folder/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
write_verilog $folder/$level.v
