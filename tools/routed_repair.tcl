# repair on the routed database with the layout tool's own command, which extracts, repairs and routes
# again in rounds and keeps only the rounds that gain
# repair_on_routes SETUP_MARGIN HOLD_MARGIN RULES DESIGN_ARGS TOP_LAYER ?HOLD_ONLY?
proc repair_on_routes {setup_margin hold_margin rules design_args top_layer {hold_only 0}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer Metal2 -top_routing_layer $top_layer]]
    if {$hold_only} {
        lappend options -skip_design -skip_layers
    } else {
        lappend options -design_args $design_args
    }
    repair_routed_timing {*}$options
}
