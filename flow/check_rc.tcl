source [file join [file dirname [info script]] common load.tcl]

# each net's wire R and C with its length on each layer, as extracted or as estimated on the global routes
set stage $::env(STAGE)
set table $::env(TABLE)
set design $build_dir/$stage/$stage.odb
set parasitics $build_dir/route/$level.spef
set needed [expr {$stage eq "route" ? [list $design $parasitics] : [list $design]}]
foreach path $needed {
    if {![file readable $path]} { error "$path is missing" }
}

read_db $design
set ::clock_tree_built 1
read_constraints [expr {$stage eq "route" ? "route" : "cts"}]
set_propagated_clock [all_clocks]
if {$stage eq "route"} {
    read_spef $parasitics
} else {
    estimate_parasitics -global_routing
}

set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set wire_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend wire_layers [$layer getName]
        set routing_layer [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [info exists routing_layer]} {
        # cut layers by the routing layer under them
        dict set cut_layers $routing_layer [$layer getName]
    }
}

set channel [open $table w]
puts $channel [join [concat net kind wire_cap_ff wire_res_ohm $wire_layers [dict values $cut_layers]] \t]
set scene [sta::cmd_scene]
set shape [odb::dbShape]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set kind [string tolower [$db_net getSigType]]
    if {$kind ni {signal clock}} continue
    set lengths [dict create {*}[concat {*}[lmap name [concat $wire_layers [dict values $cut_layers]] { list $name 0 }]]]

    if {$stage eq "route"} {
        set wire [$db_net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                dict incr lengths [dict get $cut_layers [[$via getBottomLayer] getName]]
            } else {
                set long [expr {max([$shape getDX], [$shape getDY])}]
                set short [expr {min([$shape getDX], [$shape getDY])}]
                dict set lengths [[$shape getTechLayer] getName] \
                    [expr {[dict get $lengths [[$shape getTechLayer] getName]] + double($long - $short) / $dbu}]
            }
        }
    } else {
        set routed [grt::route_layer_lengths $db_net]
        if {[llength $routed] == 0 || [tcl::mathop::+ {*}$routed] == 0} continue
        foreach layer [$tech getLayers] value $routed {
            set name [$layer getName]
            if {[dict exists $lengths $name]} {
                dict set lengths $name [expr {[$layer getRoutingLevel] > 0 ? double($value) / $dbu : $value}]
            }
        }
    }

    set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
    set resistance [rsz::sum_parasitic_network_resist $net]
    puts $channel [join [concat [list [get_full_name $net] $kind [format %.4f $capacitance] [format %.3f $resistance]] \
        [lmap value [dict values $lengths] { format %.3f $value }]] \t]
}
close $channel
