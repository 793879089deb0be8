source [file join [file dirname [info script]] common load.tcl]

# the placed database, or the stage or database that the environment names
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "place"}]
set design $build_dir/$stage/$stage.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} { set design $::env(DATABASE) }
set report [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? [open $::env(REPORT) w] : ""}]
set misses 0

# The utilization target is judged apart from every other item (ITEMS=utilization or floorplan), so
# that its open miss can't hide a miss of pins, layers, macros, keep-outs or chains. A miss of the
# item that the other run judges is still written, marked as such.
set items [expr {[info exists ::env(ITEMS)] && $::env(ITEMS) ne "" ? $::env(ITEMS) : "floorplan utilization"}]
foreach item $items {
    if {$item ni {floorplan utilization}} {
        puts "unknown item $item in ITEMS"
        exit 1
    }
}

proc note {text} {
    if {$::report ne ""} { puts $::report $text } else { puts $text }
}
proc miss {what {item floorplan}} {
    if {$item ni $::items} {
        note "($item, judged apart) $what"
        return
    }
    note "MISS $what"
    incr ::misses
}
proc finish {} {
    note "$::misses misses in [join $::items { and }]"
    if {$::report ne ""} { close $::report }
    if {$::misses} { exit 1 }
}

if {![file readable $design]} {
    note "MISS no database to check: $design is missing"
    incr misses
    finish
}
read_db $design
note "database $design"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {dbu} { expr {$dbu / 1000.0} }
proc grown {box margin} {
    list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
         [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]
}
proc pin_edges {box die} {
    dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]
}
# area of the union of boxes, within a window
proc covered {window boxes} {
    lassign $window left bottom right top
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set y0 [expr {max($y0, $bottom)}]
        set x1 [expr {min($x1, $right)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set edges [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans [lsort -real -index 0 [lmap box $clipped {
            if {[lindex $box 0] > $x0 || [lindex $box 2] < $x1} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set length 0.0
        set reach -1e30
        foreach span $spans {
            lassign $span y0 y1
            if {$y1 <= $reach} continue
            set length [expr {$length + $y1 - max($y0, $reach)}]
            set reach $y1
        }
        set area [expr {$area + ($x1 - $x0) * $length}]
    }
    return $area
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# limits of the level
set channel [open $flow_dir/../signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits - top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits - top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# The specification's edges, utilization and channel width stand here rather than in the level's
# setup, so that a change of the flow's settings can't move them.
set plan_edges [dict create \
    bullace_mrx {clk south rst_n south sample_* west result_* east axi_* north scan_* south test_mode south} \
    detect_partition {result_* east clk west rst_n west tone_* west cfg_* west scan_* west test_mode west}]
set utilization_limits [dict create detect_partition 0.62 bullace_mrx 0.62]
set channel_limit 30.0

# routing layers
if {[lindex [split $signal_layers -] end] ne $top_layer} { miss "signal layers $signal_layers do not end at $top_layer" }
if {[$block getMaxRoutingLayer] != $top_level} { miss "the database routes signals up to level [$block getMaxRoutingLayer], not $top_layer" }

# pins on their sides and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply && $layer ne $top_supply_layer} { miss "supply pin $name on $layer, not $top_supply_layer" }
            if {!$supply && [[$shape getTechLayer] getRoutingLevel] > $top_level} { miss "pin $name on $layer, above $top_layer" }
        }
    }
    if {$supply} continue
    set edge {}
    foreach {pattern plan_edge} [dict get $plan_edges $level] {
        if {[string match $pattern $name]} {
            set edge $plan_edge
            break
        }
    }
    if {$edge eq {}} {
        miss "pin $name has no edge in the plan"
    } elseif {![dict get [pin_edges $box $die] $edge]} {
        miss "pin $name is not on the $edge edge that the plan gives it"
    }
    set side [side_of $name]
    if {![dict get [pin_edges $box $die] $side]} { miss "pin $name is not on the $side edge of the level's settings" }
    set along [expr {$side in {west east} ? [microns [$box yCenter]] : [microns [$box xCenter]]}]
    if {[dict exists $fixed_pins $name]} {
        set wanted [lindex [dict get $fixed_pins $name] 1]
        if {abs($along - $wanted) > 2.0} { miss "pin $name at $along um along the $side edge, not $wanted" }
    } else {
        lassign [dict get $pin_spans $side] begin end
        if {$along < $begin || $along > $end} { miss "pin $name at $along um, outside $begin to $end on the $side edge" }
    }
}

# macros: orientation and place
set srams [masters_of $sram_master]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
if {$level eq "detect_partition"} {
    foreach inst $srams {
        set wanted [expr {[[$inst getBBox] yCenter] > $middle ? "R0" : "MX"}]
        if {[$inst getOrient] ne $wanted} { miss "[$inst getName] is [$inst getOrient], so its pins miss the middle band" }
    }
} else {
    foreach {pattern x y orientation} $sram_places {
        set inst [instance_of $sram_master $pattern]
        lassign [$inst getLocation] x0 y0
        if {[$inst getOrient] ne $orientation} { miss "[$inst getName] is [$inst getOrient], not $orientation" }
        if {abs([microns $x0] - $x) > 1.0 || abs([microns $y0] - $y) > 1.0} { miss "[$inst getName] at [microns $x0] [microns $y0], not $x $y" }
    }
    set partitions [lsort -dictionary [lmap inst [masters_of $partition_master] { $inst getName }]]
    foreach name $partitions y $partition_y {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x0 y0
        if {[$inst getOrient] ne "R0" || abs([microns $x0] - $partition_x) > 0.01 || abs([microns $y0] - $y) > 0.01} {
            miss "$name at [microns $x0] [microns $y0] [$inst getOrient], not $partition_x $y R0"
        }
    }
}

# keep-outs
set keep_outs [lmap inst $srams { grown [$inst getBBox] $sram_halo }]
if {$level eq "bullace_mrx"} {
    # the narrow channels between partitions 0 and 1 and between 2 and 3 carry only power straps
    set partition [lindex [masters_of $partition_master] 0]
    set width [microns [[$partition getMaster] getWidth]]
    set height [microns [[$partition getMaster] getHeight]]
    foreach {lower upper} [list [lindex $partition_y 0] [lindex $partition_y 1] [lindex $partition_y 2] [lindex $partition_y 3]] {
        lappend keep_outs [list $partition_x [expr {$lower + $height}] [expr {$partition_x + $width}] $upper]
    }
}
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [grown [$inst getBBox] 0]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} { miss "[$inst getName] lies in the keep-out $keep_out" }
    }
    if {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {[string match sg13g2_*df* [$master getName]]} { incr flops }
}

# utilization: cell area over the rows outside the SRAMs, their halos and the partitions
set blocks [expr {[info exists partition_master] ? [masters_of $partition_master] : {}}]
set taken [concat [lmap inst $srams { grown [$inst getBBox] $sram_halo }] [lmap inst $blocks { grown [$inst getBBox] 0 }]]
set free 0.0
foreach row [$block getRows] {
    set window [grown [$row getBBox] 0]
    lassign $window x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0) - [covered $window $taken]}]
}
set utilization [expr {$cell_area / $free}]
set utilization_limit [dict get $utilization_limits $level]
note [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows) against %.0f%%" [expr {100 * $utilization}] $cell_area $free [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} {
    miss [format "utilization %.1f%% over the limit of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]] utilization
}

# channels between partitions, each to its nearest neighbour above and to the east
foreach inst $blocks {
    lassign [grown [$inst getBBox] 0] x0 y0 x1 y1
    set above {}
    set east {}
    foreach other $blocks {
        if {$other eq $inst} continue
        lassign [grown [$other getBBox] 0] u0 v0 u1 v1
        if {$u0 < $x1 && $x0 < $u1 && $v0 >= $y0 && ($above eq {} || $v0 - $y1 < [lindex $above 0])} {
            set above [list [expr {$v0 - $y1}] [$other getName]]
        }
        if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x0 && ($east eq {} || $u0 - $x1 < [lindex $east 0])} {
            set east [list [expr {$u0 - $x1}] [$other getName]]
        }
    }
    foreach neighbour [list $above $east] {
        if {$neighbour eq {}} continue
        lassign $neighbour width name
        note [format "channel %s to %s: %.2f um" [$inst getName] $name $width]
        if {$width < 0} { miss "[$inst getName] overlaps $name" }
        if {$width > $channel_limit} { miss [format "channel between %s and %s is %.2f um, over %.0f um" [$inst getName] $name $width $channel_limit] }
    }
}

# scan chains, where a plain flip-flop of a shift segment is scanned through its D, with the cells between
# a register and the next one's scan input and those of them that hold repair placed (its hold<N>
# buffers, and delay cells)
set chained 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set latches 0
    set cells {}
    set hop_cells 0
    set hold_cells 0
    set scan_hop 0
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq {}} break
        set inst [$driver getInst]
        # repair may put buffers, delay cells and pairs of inverters on a chain
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            lappend cells $inst
            set net [[$inst findITerm A] getNet]
            continue
        }
        # a lockup latch where the chain changes clock branch
        if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "Q"} {
            incr latches
            set net [[$inst findITerm D] getNet]
            continue
        }
        if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "Q"} break
        if {$length == 0 && [string match $synchronizer_first_stage_pattern [$inst getName]]} {
            miss "chain [$bterm getName] ends on the synchronizer stage [$inst getName]"
        }
        incr length
        if {$scan_hop} {
            incr hop_cells [llength $cells]
            foreach cell $cells {
                if {[regexp {^hold[0-9]+$} [$cell getName]] || [string match sg13g2_dlygate* [[$cell getMaster] getName]]} { incr hold_cells }
            }
        }
        set cells {}
        set scan_hop [string match sg13g2_sdf* [[$inst getMaster] getName]]
        set net [[$inst findITerm [expr {$scan_hop ? "SCD" : "D"}]] getNet]
    }
    set start [expr {$net eq "NULL" ? {} : [join [lmap port [$net getBTerms] { $port getName }]]}]
    if {$length && ![string match scan_in* $start]} { miss "chain [$bterm getName] does not start at a scan input" }
    if {$length} { note "scan chain [$bterm getName]: $length flip-flops from $start, $latches lockup latches, $hop_cells cells on its scan hops, $hold_cells from hold repair" }
    incr chained $length
}
if {$chained != $flops} { miss "[expr {$flops - $chained}] of $flops flip-flops are on no chain" }

finish
