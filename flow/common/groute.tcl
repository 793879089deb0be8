source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints cts
set_propagated_clock [all_clocks]

# A long wire into a macro's input can break the antenna ratio where no row lies near enough for the
# repair's diode, and the partition's abstract gives the router no antenna figures at all. So each input
# of the macros that the level names gets a diode beside its pin when its net spans more than
# diode_min_span um; shorter nets were left to the repair, since a diode at every SRAM input (1,836)
# crowded the pins and raised the router's first count from 6,000 to 19,000.
if {[info exists macro_input_diodes]} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set offset [expr {round(($sram_halo + 1.0) * 1000)}]
    set diodes 0
    foreach macro_inst [$block getInsts] {
        if {[[$macro_inst getMaster] getName] ni $macro_input_diodes} continue
        set box [$macro_inst getBBox]
        foreach iterm [$macro_inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set xs {}
            set ys {}
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found x y
                if {$found} { lappend xs $x; lappend ys $y }
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
            if {$span < $diode_min_span} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
                west { set x [expr {[$box xMin] - $offset - 1440}] }
                east { set x [expr {[$box xMax] + $offset}] }
                south { set y [expr {[$box yMin] - $offset - 3780}] }
                north { set y [expr {[$box yMax] + $offset}] }
            }
            set diode [odb::dbInst_create $block $diode_master diode_[$macro_inst getId]_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
    global_connect
    detailed_placement
    puts "macro input diodes: $diodes"
}

# less room on the crowded lower layers, as the router needs it for pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion -verbose

# rule for long nets
# Nets whose global route is over long_net_um get a rule that keeps the tracks beside them free, and the
# die is routed again with it. The estimate on the global routes applies a net's rule and detailed routing
# keeps it, so both see the same neighbours, where without it the estimate takes them from the crowding of
# the gcells.
if {[info exists long_net_spacing]} {
    create_ndr -name long_net -spacing $long_net_spacing
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tech_layers [[ord::get_db_tech] getLayers]
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        set lengths [grt::route_layer_lengths $net]
        if {![llength $lengths]} continue
        set length 0
        foreach layer $tech_layers value $lengths {
            if {[$layer getRoutingLevel] > 0} { set length [expr {$length + $value}] }
        }
        if {$length > $long_net_um * $dbu} {
            assign_ndr -ndr long_net -net [$net getName]
            incr ruled
        }
    }
    puts "long nets with their own rule: $ruled"
    global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion -verbose
}
estimate_parasitics -global_routing

# setup repair on the routes' parasitics, where the level asks for it, with the guides kept up to date
if {$groute_repair} {
    global_route -start_incremental
    if {[info exists groute_repair_design] && $groute_repair_design} { repair_design -slew_margin $groute_slew_margin }
    repair_timing -setup -setup_margin $groute_setup_margin {*}[expr {[info exists groute_repair_options] ? $groute_repair_options : {}}]
    join_groups
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
save_stage groute
report_worst_slack -min >> $build_dir/groute/summary.rpt
