set block [ord::get_db_block]
set trunk_master [lindex [cell_list clock_tree] 0]
set branch_master [lindex [cell_list clock_tree] 1]
set clock_structure {}
set taken {}

proc dbu {microns} { expr {round($microns * 1000)} }

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Cells of the structure stand on the free row site nearest to their place, clear of blockages, macros and
# fence edges, and stay fixed while the structure is built: the legalizer had pushed the channel's trunk
# cells out of the channel and across the SRAM columns.
proc fix_on_row {inst x y} {
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row $::clock_rows {
        lassign $row row_x row_y row_end site
        set gap [expr {max(0, $row_x - [dbu $x], [dbu $x] - $row_end)}]
        list [expr {abs($row_y - [dbu $y]) + $gap}] $row
    }]]
    foreach candidate [lrange $rows 0 40] {
        lassign [lindex $candidate 1] row_x row_y row_end site orientation
        set columns [expr {($row_end - $row_x - $width) / $site}]
        if {$columns < 0} continue
        set column [expr {max(0, min($columns, round(([dbu $x] - $width / 2 - $row_x) / double($site))))}]
        set boxes [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
        for {set offset 0} {$offset <= $columns} {incr offset} {
            foreach next [list [expr {$column + $offset}] [expr {$column - $offset}]] {
                if {$next < 0 || $next > $columns} continue
                set left [expr {$row_x + $next * $site}]
                set free 1
                foreach box $boxes {
                    if {$left < [lindex $box 1] && $left + $width > [lindex $box 0]} { set free 0; break }
                }
                foreach fence $::fence_boxes {
                    lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
                    set inside [expr {$left >= $fence_x0 && $left + $width <= $fence_x1 && $row_y >= $fence_y0 && $row_y + $::row_height <= $fence_y1}]
                    set outside [expr {$left >= $fence_x1 || $left + $width <= $fence_x0 || $row_y >= $fence_y1 || $row_y + $::row_height <= $fence_y0}]
                    if {!$inside && !$outside} { set free 0 }
                }
                if {!$free} continue
                $inst setOrient $orientation
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                dict set ::taken $row_y [lappend boxes [list $left [expr {$left + $width}]]]
                return
            }
            if {$offset * $site > 60000} break
        }
    }
    error "no free site near $x $y for [$inst getName]"
}

# A clock buffer at x y drives a new net named after it. The net's name differs from the buffer's, since
# extraction writes both into one name map and sign-off then found such nets without parasitics.
proc clock_buffer {name master input_net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    fix_on_row $inst $x $y
    lappend ::clock_structure $inst
    return $net
}

# trunk buffers from start through the corner points, no two further apart than the repeater spacing;
# returns the net of the last one
proc clock_trunk {name input_net start points} {
    set index 0
    lassign $start x y
    set net $input_net
    foreach point $points {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set steps [expr {int(ceil($length / $::clock_repeater_spacing))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set net [clock_buffer ${name}_[incr index] $::trunk_master $net \
                [expr {$x + ($next_x - $x) * $fraction}] [expr {$y + ($next_y - $y) * $fraction}]]
        }
        lassign $point x y
    }
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc loads_of_net {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# The partial blockage over the channel between partitions 1 and 2, which keeps the top's logic out of it,
# is taken away while the trunk to the result merge is placed, and is put back in pieces between the
# trunk's cells: the placement check counts no row under a blockage, and without the blockage the
# legalizer of the repair at global routing found 45,000 sites short.
set partial_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        lappend partial_blockages [list [[$blockage getBBox] getBox] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
}

# rows, and what the blockages and macros take of them
set clock_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend clock_rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] { lappend obstacles [[$blockage getBBox] getBox] }
foreach inst [$block getInsts] {
    # macros, and the cells that placement left FIRM or LOCKED, such as the repeaters held in the channel
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} { lappend obstacles [[$inst getBBox] getBox] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_boxes [lmap region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach row $clock_rows {
    lassign $row row_x row_y row_end
    foreach obstacle $obstacles {
        if {$row_y < [$obstacle yMax] && $row_y + $row_height > [$obstacle yMin] && $row_x < [$obstacle xMax] && $row_end > [$obstacle xMin]} {
            dict lappend taken $row_y [list [$obstacle xMin] [$obstacle xMax]]
        }
    }
}

# places from the floorplan
set root_net [[$block findBTerm clk] getNet]
set core_gate [instance_of sg13g2_slgcp_1 u_core_clock_gate.*]
lassign [center_of [$core_gate getBBox]] gate_x gate_y
set core_net [[$core_gate findITerm GCLK] getNet]
set divider [instance_of sg13g2_sdfrb* [lindex $clock_dividers 0]]
set axi_mux [instance_of sg13g2_mux2* *axi_clock_mux*]

set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [masters_of $partition_master]]
set partition_pins [lmap partition $partitions { $partition findITerm clk }]
set pin_y [lmap pin $partition_pins { expr {[lindex [$pin getAvgXY] 2] / 1000.0} }]
set channel_y [expr {([[[lindex $partitions 1] getBBox] yMax] + [[[lindex $partitions 2] getBBox] yMin]) / 2000.0}]
set channel_west [expr {[[[lindex $partitions 1] getBBox] xMin] / 1000.0}]

# The SRAM column nearest the partitions takes the region's east edge up to the channel, so the trunks run
# up the logic band west of it and cross it on the upper layers.
set east_srams [lsort -real -decreasing -index 0 [lmap inst [masters_of $sram_master] { list [[$inst getBBox] xMin] $inst }]]
set band_east [expr {[lindex $east_srams 0 0] / 1000.0 - $sram_halo}]
set spine_x [expr {$band_east - $clock_spine_gap}]

set merge_boxes [lmap name $merge_fences { lindex [[$block findRegion $name] getBoundaries] 0 }]
set merge_x [expr {[[lindex $merge_boxes 0] xMin] / 1000.0 + $clock_spine_gap}]
set merge_south [expr {[tcl::mathfunc::min {*}[lmap box $merge_boxes { $box yMin }]] / 1000.0}]
set merge_north [expr {[tcl::mathfunc::max {*}[lmap box $merge_boxes { $box yMax }]] / 1000.0}]

# root beside the clk pin and the core clock gate
set clock_loads [loads_of_net $root_net]
set root_x [expr {$gate_x + $clock_spine_gap}]
set root [clock_buffer clock_root $trunk_master $root_net $root_x $gate_y]
move_loads $clock_loads $root
set fft_gates {}
foreach iterm $clock_loads {
    set inst [$iterm getInst]
    if {[string match u_fft.* [string map {\\ {}} [$inst getName]]]} { lappend fft_gates $inst }
}

# partitions: a trunk along the south edge and up the band to the height of the channel between
# partitions 1 and 2, then an H of equal arms to a tap level with each clock pin
set partition_hub [clock_trunk partition_trunk $root [list $root_x $gate_y] \
    [list [list $spine_x $gate_y] [list $spine_x $channel_y]]]
set tap_index 0
foreach {first second} $pin_y {
    set middle [expr {($first + $second) / 2.0}]
    set arm [clock_trunk partition_arm_$tap_index $partition_hub [list $spine_x $channel_y] [list [list $spine_x $middle]]]
    foreach y [list $first $second] {
        set tap [clock_trunk partition_tap_$tap_index $arm [list $spine_x $middle] [list [list $spine_x $y]]]
        move_loads [list [lindex $partition_pins $tap_index]] $tap
        incr tap_index
    }
}

# core clock: one buffer at the gate, then a trunk up the band beside the partitions' trunk that branches
# to the top's own registers at the channel and goes on through the channel to the result merge
set merge_loads {}
set core_loads {}
foreach iterm [loads_of_net $core_net] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$inst eq $divider} continue
    if {$group ne "NULL" && [$group getName] in $merge_fences} { lappend merge_loads $iterm } else { lappend core_loads $iterm }
}
set core_head [clock_buffer core_clock $branch_master $core_net [expr {$gate_x + $clock_spine_gap}] [expr {$gate_y + 4.0}]]
set core_x [expr {$spine_x - 2 * $clock_spine_gap}]
set core_branch [clock_trunk core_trunk $core_head [list $gate_x $gate_y] \
    [list [list $core_x $gate_y] [list $core_x $channel_y]]]

set core_tap [clock_buffer core_tap $trunk_master $core_branch $core_x [expr {$channel_y + 4.0}]]
set core_tap_inst [lindex $clock_structure end]
move_loads $core_loads $core_tap

set merge_hub [clock_trunk merge_trunk $core_branch [list $core_x $channel_y] [list [list $channel_west $channel_y] [list $merge_x $channel_y]]]
set merge_head [$block findInst merge_trunk_1]

# the result merge strip, a binary tree of equal arms down to taps of about 40 registers each
set ends [list [list $merge_hub $merge_south $merge_north]]
for {set depth 0} {$depth < $merge_tap_levels} {incr depth} {
    set next {}
    foreach end $ends {
        lassign $end net south north
        set middle [expr {($south + $north) / 2.0}]
        foreach {low high} [list $south $middle $middle $north] {
            set y [expr {($low + $high) / 2.0}]
            lappend next [list [clock_trunk merge_arm_${depth}_[llength $next] $net [list $merge_x $middle] [list [list $merge_x $y]]] $low $high]
        }
    }
    set ends $next
}
# Each tap drives leaf buffers of up to eight registers taken in order along the strip. The tree builder
# gave these narrow groups leaves 0.7 ns of slew, on 31 mm of wire for each tap.
set merge_leaves 0
foreach end $ends {
    lassign $end net south north
    set members {}
    foreach iterm $merge_loads {
        lassign [$iterm getAvgXY] found x y
        if {$y >= [dbu $south] && $y < [dbu $north]} { lappend members [list $y $x $iterm] }
    }
    set members [lsort -integer -index 0 $members]
    set leaves [expr {max(1, int(ceil([llength $members] / 8.0)))}]
    set size [expr {int(ceil([llength $members] / double($leaves)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / [llength $group] / 1000.0}]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group] / 1000.0}]
        set leaf [clock_buffer merge_leaf_[incr merge_leaves] $branch_master $net $x $y]
        move_loads [lmap member $group { lindex $member 2 }] $leaf
    }
}

# The divider, the AXI clock mux and the AXI reset synchronizer move from the clock and reset fence to the
# middle of the AXI registers. The divider's clock then comes on a trunk from the core clock's branch
# point at the channel, the mux's test-mode input on one from the partitions' hub, so that both cover the
# way north on shared trunk and the AXI registers need only a short tree behind the mux. Left at the
# southwest corner, the divided clock took 2.0 ns from the divider to the AXI registers, and the divider,
# a port register in shift mode, could not lie within 1.2 ns of the mean. Lockup latches are left out of
# the AXI registers' spread, since each goes with its launching register, which may be a moved cell.
set axi_net [[$axi_mux findITerm X] getNet]
set xs {}
set ys {}
foreach iterm [loads_of_net $axi_net] {
    set inst [$iterm getInst]
    if {[string match u_clock_reset.* [string map {\\ {}} [$inst getName]]]} continue
    if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
set axi_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
set axi_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
set moved {}
foreach inst [$block getInsts] {
    foreach pattern $axi_clock_cells {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend moved $inst }
    }
}
lappend moved [driver_of [[$divider findITerm D] getNet]]
foreach iterm [loads_of_net [[$divider findITerm Q] getNet]] {
    if {[$iterm getInst] ni $moved} { lappend moved [$iterm getInst] }
}

# lockup latches behind the moved registers, with their tie cells
proc latches_after {inst} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
    set latches {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads_of_net $net] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} { lappend nets [[$load findITerm X] getNet] }
            if {[string match sg13g2_dllrq_* $master] && [[$iterm getMTerm] getName] eq "D"} { lappend latches $load }
        }
    }
    return $latches
}
foreach inst $moved {
    foreach latch [latches_after $inst] {
        lappend moved $latch [driver_of [[$latch findITerm RESET_B] getNet]]
    }
}
foreach inst $moved {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    fix_on_row $inst $axi_x $axi_y
}
puts "AXI clock: [llength $moved] cells moved to [format {%.0f %.0f} $axi_x $axi_y] um"
lassign [center_of [$axi_mux getBBox]] mux_x mux_y
lassign [center_of [$divider getBBox]] divider_x divider_y
set divider_tap [clock_trunk divider_trunk $core_branch [list $core_x $channel_y] [list [list $core_x $divider_y] [list $divider_x $divider_y]]]
set divider_head [$block findInst divider_trunk_1]
# The divider's lockup latch must close at the divider's own edge, so it is clocked from the same trunk.
move_loads [concat [list [$divider findITerm CLK]] [lmap latch [latches_after $divider] { $latch findITerm GATE_N }]] $divider_tap
set test_tap [clock_trunk axi_test_trunk $partition_hub [list $spine_x $channel_y] [list [list $spine_x $mux_y] [list $mux_x $mux_y]]]
set test_head [$block findInst axi_test_trunk_1]
move_loads [list [$axi_mux findITerm A1]] $test_tap

# FFT gates, each moved to the middle of its registers' spread and fed on a trunk of its own from a hub
# beside the root. Left where placement put them, beside their enable logic, the gates of the later stages
# stood up to 1.2 mm from their registers and their enables missed setup.
set fft_hub [clock_buffer fft_clock $trunk_master $root $root_x [expr {$gate_y + 4.0}]]
foreach gate $fft_gates {
    set xs {}
    set ys {}
    foreach iterm [loads_of_net [[$gate findITerm GCLK] getNet]] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    fix_on_row $gate $x $y
    lassign [center_of [$gate getBBox]] x y
    set tap [clock_trunk fft_trunk_[$gate getId] $fft_hub [list $root_x $gate_y] [list [list $x $gate_y] [list $x $y]]]
    move_loads [list [$gate findITerm CLK]] $tap
}

global_connect
detailed_placement
puts "clock structure: [llength $clock_structure] buffers, trunks up x $spine_x um, channel at y $channel_y um"

# trees below the taps
set tap_nets [list [$core_tap getName] [$axi_net getName]]
foreach gate $fft_gates { lappend tap_nets [[[$gate findITerm GCLK] getNet] getName] }
clock_tree_synthesis -clk_nets $tap_nets -root_buf $trunk_master -buf_list [cell_list clock_tree] \
    -sink_clustering_size 8 -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# clock pins below a net, through buffers and gates
# Lockup latches are left out of the branches' spreads: each closes beside its launching register and
# needs no balance with the others.
proc sinks_below {net} {
    set sinks {}
    foreach iterm [loads_of_net $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[sinks_below [$output getNet]] }
            }
        } elseif {![string match sg13g2_dllrq_* $master]} {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

# The partitions' own tree is read from their timing view: the earliest and latest register behind the
# clock pin, at the pin's slew, with the derates that flat timing gives it.
proc view_table {text type} {
    regexp [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}] $text -> template values
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}] $::partition_view -> index
    list [split $index ,] [split $values ,]
}
proc interpolate {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
set channel [open [lindex $::env(BLOCK_LIB) 0]]
set partition_view [read $channel]
close $channel
set clock_pin_view [string range $partition_view [string first {pin("clk")} $partition_view] end]
set partition_clock_names [lmap pin $partition_pins { string map {\\ {}} [[$pin getInst] getName]/clk }]
set partition_early [view_table $clock_pin_view min_clock_tree_path]
set partition_late [view_table $clock_pin_view max_clock_tree_path]

# Least and most late arrival of the rising edge over a list of clock pins. The stage has the fast corner
# loaded too, for hold, and the pins' early arrival is that of the fast corner, so branches are compared by
# their late arrival at the slow corner alone.
proc spread_of {pins} {
    set least {}
    set most {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[get_full_name $pin] in $::partition_clock_names} {
            set slew [get_property $pin slew_max_rise]
            lappend least [expr {$late + 1.05 * [interpolate $::partition_early $slew]}]
            lappend most [expr {$late + 1.05 * [interpolate $::partition_late $slew]}]
        } else {
            lappend least $late
            lappend most $late
        }
    }
    list [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most]
}

# Branches are padded at their head, where the trunk hands over to them: the H of the partitions, each
# FFT gate, the tap of the top's own registers, the channel trunk to the result merge and the divider.
set branches [dict create]
dict set branches partitions [list [loads_of_net $partition_hub] $partition_pins]
foreach gate $fft_gates {
    dict set branches [string map {\\ {} .gate {}} [$gate getName]] [list [list [$gate findITerm CLK]] [sinks_below [[$gate findITerm GCLK] getNet]]]
}
dict set branches core [list [list [$core_tap_inst findITerm A]] [sinks_below $core_tap]]
dict set branches merge [list [list [$merge_head findITerm A]] [sinks_below $merge_hub]]
dict set branches axi [list [list [$divider_head findITerm A]] [sinks_below $axi_net]]
proc pins_of {iterms} {
    lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
dict for {name branch} $branches {
    dict set branches $name [list [lindex $branch 0] [lmap sink [lindex $branch 1] { get_pins $sink }]]
}

# SRAM clock pins level with the registers of their branch
# The tree builder puts the SRAMs on a branch of their own, about 0.3 ns ahead of the registers beside them,
# where the plan balances them with the registers. Each SRAM clock pin gets buffers in series until it
# arrives within a buffer's delay of its branch's mean.
estimate_parasitics -placement
set sram_buffers 0
dict for {name branch} $branches {
    set registers {}
    set memories {}
    foreach pin [lindex $branch 1] {
        if {[string match *_CLK [get_full_name $pin]]} { lappend memories $pin } else { lappend registers $pin }
    }
    if {![llength $memories] || ![llength $registers]} continue
    set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin $memories {
        for {set step 0} {$step < 6} {incr step} {
            if {$mean - [get_property $pin arrival_max_rise] < 0.08} break
            set buffer_name sram_clock_[incr sram_buffers]
            insert_buffer -buffer_cell [lindex [cell_list clock_tree] end] -load_pins [list $pin] -buffer_name $buffer_name -net_name ${buffer_name}_net
            estimate_parasitics -placement
        }
        puts [format "SRAM clock %s: %.3f ns against its branch's %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
    }
}

# branch padding
# Buffers go in series at a branch's head, each fixed on a row near that head, taking four rows in turn
# two rows apart. On the row nearest the head alone, the test-mode clock's twelve buffers and the core
# branch's padding stood side by side at the channel's west end, where the release 1.1 build had its
# largest VSS drop (0.460%).
proc pad_branch {name head count} {
    lassign [center_of [[driver_of [[lindex $head 0] getNet]] getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
        dict incr ::padding $name
        set buffer_name clock_pad_${name}_[dict get $::padding $name]
        set buffer [insert_buffer -buffer_cell $::branch_master -load_pins [pins_of $head] -buffer_name $buffer_name -net_name ${buffer_name}_net]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        set row_offset [expr {(([dict get $::padding $name] % 4) - 1.5) * 2.0 * $::row_height / 1000.0}]
        fix_on_row $inst $x [expr {$y + $row_offset}]
        lappend ::clock_structure $inst
    }
}

# The middle arrival of each branch is brought to that of the latest one, the AXI branch aside; the result
# merge's counts merge_clock_lead later than its estimate, as routing puts it. The FFT gates first share
# padding at their hub, up to two buffers short of the least that one of them needs. Then each early
# branch gets one buffer, which gives its delay per buffer, then as many as four fifths of its need ask
# for, since buffers on the other branches of a net also move it, and then at most two a round until it
# lies within half a buffer. The divider is also held within clock_divider_lead of the latest
# middle, because in shift mode it is a port register that sign-off holds to the mean of the others.
set padding [dict create fft 0]
set step_delay [dict create]
set first_step 0.08
dict for {name branch} $branches { dict set step_delay $name $first_step; dict set padding $name 0 }
proc branch_needs {} {
    set middles [dict create]
    dict for {name branch} $::branches {
        lassign [spread_of [lindex $branch 1]] early late
        dict set middles $name [expr {($early + $late) / 2.0}]
    }
    dict set middles merge [expr {[dict get $middles merge] + $::merge_clock_lead}]
    set target [expr {[info exists ::pad_target] ? $::pad_target : [tcl::mathfunc::max {*}[dict values [dict remove $middles axi]]]}]
    set needs [dict create]
    dict for {name middle} $middles { dict set needs $name [expr {$target - $middle}] }
    set divider_late [get_property [get_pins [$::divider getName]/CLK] arrival_max_rise]
    dict set needs axi [expr {max([dict get $needs axi], $target - $::clock_divider_lead - $divider_late)}]
    list $target $needs
}

estimate_parasitics -placement
lassign [branch_needs] pad_target needs
set fft_names [lmap gate $fft_gates { string map {\\ {} .gate {}} [$gate getName] }]
set fft_head [list [[$block findInst fft_clock] findITerm A]]
set fft_need [tcl::mathfunc::min {*}[lmap name $fft_names { dict get $needs $name }]]
if {$fft_need > 0.2} {
    pad_branch fft $fft_head 1
    estimate_parasitics -placement
    lassign [branch_needs] target after
    set gained [expr {$fft_need - [tcl::mathfunc::min {*}[lmap name $fft_names { dict get $after $name }]]}]
    pad_branch fft $fft_head [expr {int($fft_need / $gained) - 2}]
}

# The FFT gates then tap a delay chain beside the hub, each at the depth that four fifths of its own
# need ask for, so that the delay they share is built once and stands away from their registers.
estimate_parasitics -placement
lassign [branch_needs] target needs
set step [expr {$fft_need > 0.2 ? $gained : [dict get $step_delay partitions]}]
set hub [$block findInst fft_clock]
lassign [center_of [$hub getBBox]] hub_x hub_y
set chain [[$hub findITerm X] getNet]
set depth 0
foreach entry [lsort -real -index 1 [lmap gate $fft_gates name $fft_names { list $gate [dict get $needs $name] }]] {
    lassign $entry gate need
    while {$depth < int(0.8 * $need / $step)} {
        set chain [clock_buffer fft_chain_[incr depth] $branch_master $chain $hub_x $hub_y]
    }
    move_loads [list [[$block findInst fft_trunk_[$gate getId]_1] findITerm A]] $chain
}
dict set padding fft_chain $depth

set last_need [dict create]
set last_count [dict create]
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [branch_needs] target needs
    puts "padding round $round: [join [lmap {name need} $needs { format "%s %.3f" $name $need }] {, }]"
    set added 0
    dict for {name need} $needs {
        set count [expr {int($need / [dict get $step_delay $name] * ($round == 1 ? 0.8 : 1.0) + ($round > 1 ? 0.5 : 0.0))}]
        if {$count < 1} continue
        if {$round == 0} { set count 1 } elseif {$round > 1} { set count [expr {min($count, 2)}] }
        pad_branch $name [lindex [dict get $branches $name] 0] $count
        dict set last_need $name $need
        dict set last_count $name $count
        incr added $count
    }
    if {!$added} break
    estimate_parasitics -placement
    lassign [branch_needs] target after
    # A branch's first buffer also takes the tap's input load off the trunk. At the core tap it gained
    # 0.035 ns where the next ones gained 0.10 ns, and the twelve that the low step asked for put the
    # branch 0.7 ns late, so no step is taken below the first guess.
    dict for {name count} $last_count {
        set gained [expr {[dict get $last_need $name] - [dict get $after $name]}]
        if {$gained > 0.02} { dict set step_delay $name [expr {max($gained / $count, $first_step)}] }
    }
    set last_count [dict create]
    set last_need [dict create]
}

# test-mode clock of the AXI registers clock_test_lead after the divided one
set test_pin [get_pins [$axi_mux getName]/A1]
set divided_pin [get_pins [$axi_mux getName]/A0]
dict set padding test 0
while {[get_property $test_pin arrival_max_rise] - [get_property $divided_pin arrival_max_rise] < $clock_test_lead - 0.05 && [dict get $padding test] < 40} {
    pad_branch test [list [$test_head findITerm A]] 1
    estimate_parasitics -placement
}

# Buffers that the tree builder added below a fenced unit join its group. The structure's own cells, fixed
# on their rows, belong to the fence that they stand in, if any.
join_groups
foreach inst $clock_structure {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    lassign [center_of [$inst getBBox]] x y
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[dbu $x] > [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] > [$box yMin] && [dbu $y] < [$box yMax]} {
            [lindex [$region getGroups] 0] addInst $inst
        }
    }
    $inst setDoNotTouch 1
}
global_connect
detailed_placement

set channel_cells {}
set pieces 0
foreach blockage $partial_blockages {
    lassign $blockage box density
    set inside {}
    foreach inst $clock_structure {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend inside $inst
        }
    }
    lappend channel_cells {*}$inside
    incr pieces [cut_blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $density $inside]
}
puts "channel blockage put back in $pieces pieces around [llength $channel_cells] trunk cells"

# once legal, the structure's cells are placed like any other; dont_touch keeps the repairs off them.
# The trunk cells in the channel stay LOCKED: placed, the legalizer after the tree's repair took the five
# buffers of the trunk to the result merge out of the channel to its east end (2,577 um), which left
# 2.5 mm of unbuffered clock wire from the core branch and made the merge's registers the tree's latest
# sinks at sign-off (2.920 ns, against 2.688 ns planned here).
foreach inst [concat $clock_structure $moved $fft_gates] {
    $inst setPlacementStatus [expr {$inst in $channel_cells ? "LOCKED" : "PLACED"}]
}
estimate_parasitics -placement

# arrivals by branch, with the partitions' trees from their view
lassign [branch_needs] target needs
set lines [list "late arrival of clk at the slow corner, 5% derate, partitions with their view's tree" ""]
lappend lines [format "%-24s %6s %6s %9s %9s %9s" branch sinks pads least most middle]
set earliest inf
set latest -inf
dict for {name branch} $branches {
    lassign [spread_of [lindex $branch 1]] early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    lappend lines [format "%-24s %6d %6d %9.3f %9.3f %9.3f" $name [llength [lindex $branch 1]] [dict get $padding $name] $early $late [expr {($early + $late) / 2.0}]]
}
lappend lines "" [format "divider clock pin %.3f ns, test-mode input %.3f ns against the divided clock's %.3f ns (%d pads)" \
    [get_property [get_pins [$divider getName]/CLK] arrival_max_rise] [get_property $test_pin arrival_max_rise] [get_property $divided_pin arrival_max_rise] [dict get $padding test]]
lappend lines [format "FFT hub padding %d buffers, tapped chain %d buffers" [dict get $padding fft] [dict get $padding fft_chain]]
lappend lines [format "late arrivals spread over %.3f ns, latest %.3f ns, %d buffers in the structure" [expr {$latest - $earliest}] $latest [llength $clock_structure]]
set channel [open $build_dir/cts/clock_branches.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
