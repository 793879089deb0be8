proc find_endpoint {name} {
    set object [get_pins -quiet $name]
    if {$object eq {}} { set object [get_ports -quiet $name] }
    return $object
}

# The worst setup path to an endpoint as its slack, check role, start point, launch clock arrival,
# capture clock arrival, data delay and check offset, in ns, so that
# slack = capture + check - launch - data. Launch is the edge time of an ideal clock, the arrival at
# the launching register's clock pin on a propagated one, or the arrival at the start point itself when
# it is a port or has no register clock, so that a port's input delay and reference latency count as
# launch. Both clock arrivals hold their edge time, and capture is credited with the pessimism removed
# on the clock path common to both registers, so the check offset is setup time and uncertainty alone.
proc path_terms {name} {
    set object [find_endpoint $name]
    if {$object eq {}} { return {} }
    set end [lindex [find_timing_paths -path_delay max -to $object -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq {}} { return {} }
    set start [get_property $end startpoint]
    set first [get_property [lindex [get_property $end points] 0] arrival]
    set launch $first

    # The launching clock edge is read from the start's path tag (index, scene, transition, clock,
    # clock edge), since a register's clock pin holds the arrival of both edges.
    set edge rise
    if {[regexp {[\^v](?:max|min) \S+ ([\^v])} [[[$end path] start_path] tag] - mark] && $mark eq "v"} {
        set edge fall
    }
    set clock [get_property $end startpoint_clock]
    if {![get_property $start is_port] && $clock ne {}} {
        if {![get_property $clock is_propagated]} {
            set launch [expr {([lindex [$clock waveform] [expr {$edge eq "fall"}]] + [$end source_clk_latency]) * 1e9}]
        } else {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
                if {![get_property $pin is_register_clock]} continue
                set time [get_property $pin arrival_max_$edge]
                if {![string is double -strict $time]} continue
                set launch $time
                break
            }
        }
    }

    set arrival [get_property $end arrival]
    set capture [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e9}]
    return [list [get_property $end slack] [$end check_role] [get_full_name $start] $launch $capture \
        [expr {$arrival - $launch}] [expr {[get_property $end required] - $capture}]]
}
