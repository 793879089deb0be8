source [file join [file dirname [info script]] common load.tcl]

# signal nets longer than long_net_um after placement (half perimeter of their pins) or after global
# routing (length of their routes), and where each kept unit stands along the partition
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "place"}]
set design $build_dir/$stage/$stage.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} { set design $::env(DATABASE) }
if {![file readable $design]} { error "$design is missing" }
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {$stage ni {global_place place}}]
set long_net_um 200.0
set report [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? [open $::env(REPORT) w] : "stdout"}]

# unit of an instance, by the first names of its path
proc unit_of {inst} {
    set path [split [string map {\\ {}} [$inst getName]] .]
    set depth [expr {[string match pipes* [lindex $path 0]] ? 3 : 1}]
    if {[llength $path] <= $depth} { return top }
    return [join [lrange $path 0 [expr {$depth - 1}]] .]
}

# lengths
set tech_layers [[ord::get_db_tech] getLayers]
set count 0
set total 0.0
set lengths {}
set pairs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {$routed} {
        set length 0.0
        foreach layer $tech_layers value [grt::route_layer_lengths $net] {
            if {$value ne {} && [$layer getRoutingLevel] > 0} { set length [expr {$length + double($value) / $dbu}] }
        }
    } else {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
    lappend lengths $length
    if {$length <= $long_net_um} continue
    incr count
    set total [expr {$total + $length}]

    set driver [driver_of $net]
    set from [expr {$driver eq {} ? "port" : [unit_of $driver]}]
    set to {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend to [unit_of [$iterm getInst]] }
    }
    if {[llength [$net getBTerms]] && $driver ne {}} { lappend to port }
    set to [lsort -unique $to]
    set key "$from -> [expr {[llength $to] == 1 ? $to : [llength $to] > 1 ? "several" : "none"}]"
    dict incr pairs $key
}

puts $report "long nets: stage $stage, [llength $lengths] signal nets, $count over $long_net_um um,\
    [format %.0f $total] um in all, [format %.0f [tcl::mathop::+ 0.0 {*}$lengths]] um of all nets"
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts $report [format "    %5d  %s" $value $key]
}

# unit spans, as the x below which 10, 50 and 90% of each unit's cell area lies
set spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict lappend spans [unit_of $inst] [list [expr {($x + [$master getWidth] / 2) / double($dbu)}] \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
puts $report "unit spans: unit, cell area (um2), x at 10, 50 and 90% of it (um)"
dict for {unit cells} $spans {
    set cells [lsort -real -index 0 $cells]
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 1 }]]
    set marks {}
    set sum 0.0
    set next 0
    foreach cell $cells {
        set sum [expr {$sum + [lindex $cell 1]}]
        while {$next < 3 && $sum >= [lindex {0.1 0.5 0.9} $next] * $area} {
            lappend marks [format %.0f [lindex $cell 0]]
            incr next
        }
    }
    puts $report [format "    %-24s %9.0f  %s" $unit $area [join $marks " "]]
}
if {$report ne "stdout"} { close $report }
