proc find_endpoint {name} {
    set object [get_pins -quiet $name]
    if {$object eq {}} { set object [get_ports -quiet $name] }
    return $object
}

# The worst setup path to an endpoint as its slack, check role, start point, launch clock arrival,
# capture clock arrival, data delay and check offset, in ns, so that
# slack = capture + check - launch - data. Launch is the arrival at the launching register's clock
# pin, or at the start point itself when it is a port or a pin without a register clock, so a port's
# input delay and reference latency count as launch. Both clock arrivals hold their edge time.
proc path_terms {name} {
    set object [find_endpoint $name]
    if {$object eq {}} { return {} }
    set end [lindex [find_timing_paths -path_delay max -to $object -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq {}} { return {} }
    set start [get_property $end startpoint]
    set first [get_property [lindex [get_property $end points] 0] arrival]
    set launch $first

    # the launching edge is the latest clock arrival that is still before the start point's own
    if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {![get_property $pin is_register_clock]} continue
            set edges {}
            foreach property {arrival_max_rise arrival_max_fall} {
                set time [get_property $pin $property]
                if {[string is double -strict $time] && $time <= $first + 1e-6} { lappend edges $time }
            }
            if {[llength $edges]} { set launch [tcl::mathfunc::max {*}$edges] }
            break
        }
    }

    set arrival [get_property $end arrival]
    set capture [expr {[$end target_clk_arrival] * 1e9}]
    return [list [get_property $end slack] [$end check_role] [get_full_name $start] $launch $capture \
        [expr {$arrival - $launch}] [expr {[get_property $end required] - $capture}]]
}
