source [file join [file dirname [info script]] flat_load.tcl]

# sinks: every flip-flop and SRAM clock pin of clk in both levels
# Clock gates, the lockup latches of the scan chains and the AXI clock divider are left out. A lockup
# latch closes beside its launching register, whose own clock pin is a sink. The divider is taken from
# the head of the tree on purpose, and its clock pin is a node of the tree of axi_clk, not a leaf of clk.
source [file join [file dirname [info script]] bullace_mrx setup.tcl]
set sinks [dict create]
set dividers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set divider 0
    foreach pattern $clock_dividers { if {[string match $pattern $name]} { set divider 1 } }
    if {$divider} { lappend dividers $name } else { dict set sinks $name {} }
}
if {[llength $dividers] != [llength $clock_dividers]} { error "the dividers $clock_dividers match [llength $dividers] clock pins" }
foreach memory [get_cells -hierarchical -filter "is_memory == true" *] {
    foreach pin [get_pins -of_objects $memory -filter "is_register_clock == true"] {
        dict set sinks [get_full_name $pin] {}
    }
}
if {![dict size $sinks]} { error "no clock pin of clk found" }

# early and late arrival of the rising edge of clk, for a pin that an even or odd count of inverters
# separates from the port
proc arrivals {pin inverted} {
    set transition [expr {$inverted ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    list $early $late
}

# load pins of a net, through the ports of the partitions
proc loads_of {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            lappend loads {*}[loads_of [get_nets [get_full_name $pin]]]
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Walks the tree below a driver pin and gives {late early late_pin early_pin} of its subtree. Each pair of
# sinks in different branches of this driver is compared here, with the driver's own spread of early and
# late arrival taken off as reconvergence pessimism, as the timer does on a path.
set reached [dict create]
set worst_skew [list -inf {} {} {}]
proc walk {driver inverted} {
    lassign [arrivals $driver $inverted] driver_early driver_late
    set branches {}
    foreach load [loads_of [get_nets -of_objects $driver]] {
        set name [get_full_name $load]
        if {[dict exists $::sinks $name]} {
            if {$inverted} { error "$name takes the falling edge of clk" }
            lassign [arrivals $load 0] early late
            dict set ::reached $name [list $early $late]
            lappend branches [list $late $early $name $name [llength $branches]]
            continue
        }
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
        set next [expr {$inverted ^ [get_property $cell is_inverter]}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_nets -quiet -of_objects $output] eq ""} continue
            set branch [walk $output $next]
            if {[llength $branch]} { lappend branches [linsert $branch end [llength $branches]] }
        }
    }
    if {![llength $branches]} { return {} }

    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -increasing -index 1 $branches]
    set credit [expr {$driver_late - $driver_early}]
    foreach late_branch [lrange $by_late 0 1] {
        foreach early_branch [lrange $by_early 0 1] {
            if {[lindex $late_branch 4] == [lindex $early_branch 4]} continue
            set skew [expr {[lindex $late_branch 0] - [lindex $early_branch 1] - $credit}]
            if {$skew > [lindex $::worst_skew 0]} {
                set ::worst_skew [list $skew [lindex $late_branch 2] [lindex $early_branch 3] [get_full_name $driver]]
            }
        }
    }
    list [lindex $by_late 0 0] [lindex $by_early 0 1] [lindex $by_late 0 2] [lindex $by_early 0 3]
}
lassign [walk [get_ports clk] 0] latest earliest latest_pin earliest_pin

set missed {}
foreach name [dict keys $sinks] {
    if {![dict exists $reached $name]} { lappend missed $name }
}
if {[llength $missed]} { error "[llength $missed] clock pins of clk lie off the walked tree, the first [lindex $missed 0]" }

# arrivals by group
proc group_of {name} {
    set level top
    regexp {^(u_partition[^/]*)/} $name -> level
    set kind [expr {[get_property [get_cells -of_objects [get_pins $name]] is_memory] ? "SRAMs" : "registers"}]
    return "$level $kind"
}
set groups [dict create]
dict for {name times} $reached {
    dict lappend groups [group_of $name] $times
}
set table [format "%-24s %7s %10s %10s %10s %10s" group pins early_min late_min late_max mean]
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set early [lmap time $times { lindex $time 0 }]
    set late [lmap time $times { lindex $time 1 }]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $times])}]
    append table \n[format "%-24s %7d %10.3f %10.3f %10.3f %10.3f" $group [llength $times] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean]
}

lassign $worst_skew skew skew_late_pin skew_early_pin skew_branch
set insertion_limit 5.1
set skew_limit 0.8
set result pass
if {$latest > $insertion_limit || $skew > $skew_limit} { set result fail }
set text "clock tree of clk, mode $mode, corner $corner, 5% derate\n\n$table\n"
append text "\ninsertion [format %.3f $latest] ns at $latest_pin, limit $insertion_limit ns"
append text "\nskew [format %.3f $skew] ns with reconvergence credit, limit $skew_limit ns"
append text "\n  late  $skew_late_pin\n  early $skew_early_pin\n  branching at $skew_branch"
foreach divider $dividers {
    append text "\ndivider left out, late arrival [format %.3f [get_property [get_pins $divider] arrival_max_rise]] ns at $divider"
}
append text "\nspread without credit [format %.3f [expr {$latest - $earliest}]] ns, earliest at $earliest_pin"
append text "\n\nresult $result"
write_report clock_tree.rpt $text
puts $text
if {$result ne "pass"} { exit 1 }
