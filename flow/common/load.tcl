set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)
source $flow_dir/$level/setup.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2
set stdcell_dir $kit/libs.ref/sg13g2_stdcell
set sram_dir $kit/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# views of one corner, the slow one unless CORNER names another
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
read_lef $tech_dir/sg13g2_tech.lef
read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
foreach lef $::env(BLOCK_LEF) { read_lef $lef }

# a stage that repairs at several corners names them in corners before it sources this file;
# a block's view of another corner has that corner's name in place of slow
if {[info exists repair_corners]} { set corners $hold_corners } else { set corners [list $corner] }
if {[llength $corners] > 1} { define_corners {*}$corners }
set corner_libraries {}
foreach each $corners {
    set which [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $each]
    set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $each]
    set libraries [list $stdcell_dir/lib/sg13g2_stdcell_$cells.lib]
    foreach master $macro_masters { lappend libraries $sram_dir/lib/${master}_$memories.lib }
    foreach lib $::env(BLOCK_LIB) { lappend libraries [string map [list _slow.lib _$each.lib] $lib] }
    foreach library $libraries { read_liberty {*}$which $library }
    dict set corner_libraries $each $libraries
}

# extraction rules of each corner, with sign-off's spread of capacitance
set extraction_rules [dict create slow $tech_dir/rcx_max.rules typ $tech_dir/rcx_nom.rules fast $tech_dir/rcx_min.rules]

proc cell_list {name {where {}}} {
    set channel [open $::flow_dir/cells/$name.txt]
    set names {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [llength $line] == 0} continue
        if {$where eq {} || [lindex $line 1] eq "all" || $where in [split [lindex $line 1] ,]} { lappend names [lindex $line 0] }
    }
    close $channel
    return $names
}

# Constraints of the functional mode, or of several modes, each timed at every corner of the session as
# a scene of its own (MODE_CORNER); the functional mode keeps the corners' own names.
# The mode limits has no clock and no case analysis, only the port drivers and loads, so that slew and
# capacitance are seen on the nets of test_mode and scan_en, which both modes hold constant.
proc read_constraints {{stage placement} {modes func}} {
    set ::modes $modes
    if {[llength $modes] == 1} {
        read_sdc $::flow_dir/../constraints/$::level/$modes.sdc
    } else {
        foreach mode $modes {
            set path $::flow_dir/../constraints/$::level/$mode.sdc
            if {$mode eq "limits"} {
                set channel [open $::flow_dir/../constraints/$::level/func.sdc]
                set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(driving_cell|load) }]
                close $channel
                set path $::build_dir/limits.sdc
                set channel [open $path w]
                puts $channel [join $lines \n]
                close $channel
            }
            read_sdc -mode $mode $path
            if {$mode eq [lindex $modes 0]} continue
            dict for {corner libraries} $::corner_libraries {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries
            }
        }
        set_mode [lindex $modes 0]
    }
    source $::tech_dir/layer_rc.tcl
    set_dont_use [cell_list dont_use $stage]

    # Until the tree is built every clock pin is ideal, so a clock pin whose designed arrival is set
    # gets that arrival less the top's registers' as latency. A latency common to every pin cancels, and
    # only the offsets between branches move a path.
    if {$stage eq "placement" && [info exists ::placement_clock_arrivals]} {
        foreach {pattern arrival} $::placement_clock_arrivals {
            set pins [get_pins -quiet $pattern]
            if {![llength $pins]} { error "placement clock arrival: no pin matches $pattern" }
            set_clock_latency [expr {$arrival - $::placement_register_arrival}] $pins
        }
    }
    # an ideal clock has no slew, which leaves every register's clock to output short
    if {$stage eq "placement" && [info exists ::placement_clock_transition]} {
        set_clock_transition $::placement_clock_transition [all_clocks]
    }
}

proc propagate_clocks {} {
    foreach mode $::modes {
        if {[llength $::modes] > 1} { set_mode $mode }
        if {[llength [all_clocks]]} { set_propagated_clock [all_clocks] }
    }
    if {[llength $::modes] > 1} { set_mode [lindex $::modes 0] }
}

# parasitics of each corner from extraction with its own rules, as sign-off reads them
proc read_corner_parasitics {folder} {
    set corners [dict keys $::corner_libraries]
    foreach corner $corners {
        extract_parasitics -ext_model_file [dict get $::extraction_rules $corner]
        write_spef $folder/$corner.spef
    }
    foreach corner $corners {
        set scenes [list $corner]
        foreach mode [lrange $::modes 1 end] { lappend scenes ${mode}_$corner }
        foreach scene $scenes {
            read_spef {*}[expr {[llength $corners] > 1 || [llength $::modes] > 1 ? [list -corner $scene] : {}}] $folder/$corner.spef
        }
    }
}

proc masters_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

# names of the netlist keep the escapes of their brackets, which patterns leave out
proc instance_of {master pattern} {
    set found {}
    foreach inst [masters_of $master] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

# worst endpoints over every path group, for the margin check at sign-off
proc write_endpoint_slacks {path {count 1000}} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    set channel [open $path w]
    puts $channel "endpoint\tslack_ns"
    foreach end [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
        puts $channel "[lindex $end 0]\t[format %.4f [lindex $end 1]]"
    }
    close $channel
}

# the fence that holds a cell's origin
proc group_at {inst} {
    lassign [$inst getLocation] x y
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return [lindex [$region getGroups] 0] }
        }
    }
    return {}
}

# New cells join no group, so a buffer that stands in a fence would be legalized outside it, and a tree or
# repair chain that feeds only a fenced unit far from its loads. A buffer or delay cell, or a cell that
# repair made, joins the fence that it stands in, or else the group that all its loads lie in, and is
# kept from later repairs, which would else hang loads from elsewhere on it. Logic of the netlist is left
# alone, since its inputs may come from far away.
proc join_groups {} {
    set block [ord::get_db_block]
    if {[llength [$block getGroups]] == 0} return
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set repaired [regexp {^(remap|rebuffer|split|clone|load_slew|max_cap|max_length|fanout)[0-9]+$} [$inst getName]]
            if {[$inst getGroup] ne "NULL" || !($repaired || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} continue
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
            }
            if {[llength $outputs] != 1} continue
            set net [[lindex $outputs 0] getNet]
            if {[llength [$net getBTerms]]} continue
            set group [group_at $inst]
            if {$group eq {}} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_group [[$load getInst] getGroup]
                    if {$load_group eq "NULL" || ($group ne {} && [$group getName] ne [$load_group getName])} {
                        set group {}
                        break
                    }
                    set group $load_group
                }
            }
            if {$group ne {}} {
                $group addInst $inst
                $inst setDoNotTouch 1
                incr joined
                set changed 1
            }
        }
    }
    puts "join groups: $joined cells joined a group"
}

# Where the level asks for it (tree_holds_placement), the cells that placement left stay where they are
# while the tree is built and repaired, and the new and resized cells take the free sites around them; the
# held cells are placed like any other once the new ones are legal. In the partition, at 89% of its rows,
# the tree's buffers and the repair after it moved the factor engine's cells by 2 to 40 um, which
# stretched its micro-rotation nets and cost those paths up to 0.66 ns after placement.
proc hold_placed_cells {} {
    set held {}
    if {![info exists ::tree_holds_placement] || !$::tree_holds_placement} { return $held }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}
proc release_placed_cells {held} {
    if {![llength $held]} return
    foreach inst $held { if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED } }
    detailed_placement
    puts "placement held: [llength $held] cells"
}

# A partial blockage cut around cells that stand inside it: the pieces cover the box less each cell's
# footprint widened by 1 um on either side, in bands of the cells' rows, so that the cells stand on rows
# that the legalizer counts and no other cell finds room beside them in the channel.
proc cut_blockage {box density cells} {
    lassign $box x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        lappend edges [expr {max($y0, [$cell yMin])}] [expr {min($y1, [$cell yMax])}]
    }
    set edges [lsort -integer -unique $edges]
    set pieces 0
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set gaps {}
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell yMin] < $high && [$cell yMax] > $low && [$cell xMax] > $x0 && [$cell xMin] < $x1} {
                lappend gaps [list [expr {[$cell xMin] - 1000}] [expr {[$cell xMax] + 1000}]]
            }
        }
        set x $x0
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap left right
            if {$left > $x} {
                create_blockage -region [list [expr {$x / 1000.0}] [expr {$low / 1000.0}] [expr {$left / 1000.0}] [expr {$high / 1000.0}]] -max_density $density
                incr pieces
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} {
            create_blockage -region [list [expr {$x / 1000.0}] [expr {$low / 1000.0}] [expr {$x1 / 1000.0}] [expr {$high / 1000.0}]] -max_density $density
            incr pieces
        }
    }
    return $pieces
}

proc save_stage {stage} {
    set folder $::build_dir/$stage
    file mkdir $folder
    write_db $folder/$stage.odb
    write_def $folder/$stage.def
    write_sdc $folder/$stage.sdc
    # Stages before routing list far more endpoints than the routed table's 1,000, so that the margin
    # check finds each routed endpoint at its own stage slack rather than timing it again on a read-back
    # database, where the estimate differs and the check charges the largest difference to every one.
    write_endpoint_slacks $folder/endpoint_slacks.tsv [expr {$stage in {place cts groute} ? 20000 : 1000}]
    report_checks -path_delay max -group_path_count 20 -format end > $folder/setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $folder/setup_paths.rpt
    report_worst_slack -max > $folder/summary.rpt
    report_tns >> $folder/summary.rpt
    report_design_area >> $folder/summary.rpt
}

proc side_of {port} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $port]} { return $side }
    }
}
