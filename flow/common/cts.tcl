# hold is repaired at the corners that the level names
set repair_corners 1
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/place/place.odb
read_constraints cts

# data loads of the dividers, split from the divided clock before the tree is built and balanced
if {[info exists clock_dividers]} {
    foreach pattern $clock_dividers {
        set divider [instance_of sg13g2_sdfrb* $pattern]

        # Buffers on the divider's output go first, whether placement repair or synthesis put them
        # there. The divided clock is defined on the gate after the register, so they read as data
        # loads. One of placement repair left in the clock and reset fence carried the divided clock
        # 4 mm down to the corner and back, and one of synthesis ahead of the clock mux stayed at the
        # corner when the divider moved north, which put the divided clock at 5.9 ns.
        set repair_buffers {}
        set nets [list [[$divider findITerm Q] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
                lappend repair_buffers [$load getName]
                lappend nets [[$load findITerm X] getNet]
            }
        }
        if {[llength $repair_buffers]} {
            remove_buffers {*}$repair_buffers
            puts "clock divider [$divider getName]: [llength $repair_buffers] buffers removed from its output"
        }

        # A divider's data loads, its own next state and the lockup latch of the scan chain, get a buffer
        # of their own, so that hold repair can delay them without delaying the divided clock. The latch
        # is clocked from the divider's own trunk, so the scan input after it needs no delay cell.
        set data_loads {}
        foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} continue
            set outputs [get_pins -of_objects [get_cells [$load getName]] -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
            lappend data_loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
        set box [$divider getBBox]
        insert_buffer -buffer_cell [lindex [cell_list hold_fix] end] -load_pins $data_loads \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name divider_data -net_name divider_data
    }
}

# clock tree: the level's own structure from its floorplan where it has one, else the tree builder alone,
# with leaves of eight for the library's fanout limit
if {[file exists $flow_dir/$level/clock.tcl]} {
    source $flow_dir/$level/clock.tcl
} else {
    set tree_held [hold_placed_cells]
    clock_tree_synthesis -root_buf [lindex [cell_list clock_tree] 0] -buf_list [cell_list clock_tree] \
        -sink_clustering_size 8 -max_skew $cts_max_skew
    set_propagated_clock [all_clocks]
    join_groups
}

# The port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before any repair. Read before the tree, they time every input against an
# ideal edge and ask hold repair for the whole insertion delay.
set ::clock_tree_built 1
read_constraints cts
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# SRAM clock pins level with the registers
# The tree builder hangs the SRAMs on a macro branch of their own, which reached them about 0.35 ns ahead
# of the registers, against the plan's rule that they are balanced. Each SRAM's clock pins get clock
# buffers in series until they arrive within a buffer's delay of the registers' mean.
if {[info exists macro_clock_balance] && $macro_clock_balance} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > -1e20} { lappend arrivals $arrival }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set added 0
    foreach inst [concat {*}[lmap master $macro_masters { masters_of $master }]] {
        foreach pin [get_pins -quiet [list [$inst getName]/A_CLK [$inst getName]/B_CLK]] {
            for {set step 0} {$step < 4} {incr step} {
                if {$mean - [get_property $pin arrival_max_rise] < 0.08} break
                set name sram_clock_[$inst getId]_[incr added]
                insert_buffer -buffer_cell [lindex [cell_list clock_tree] end] -load_pins [list $pin] -buffer_name $name -net_name $name
                estimate_parasitics -placement
            }
            puts [format "macro clock %s: %.3f ns against the registers' %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
        }
    }
    puts "macro clock balance: $added buffers"
}

# repair with the tree, setup first, then hold from the delay cells
repair_timing -setup -setup_margin $cts_setup_margin {*}[expr {[info exists cts_repair_options] ? $cts_repair_options : {}}]
repair_timing -hold -hold_margin $cts_hold_margin
join_groups
detailed_placement
if {[info exists tree_held]} { release_placed_cells $tree_held }
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_worst_slack -min >> $build_dir/cts/summary.rpt
report_clock_skew > $build_dir/cts/skew.rpt
report_clock_latency > $build_dir/cts/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt
