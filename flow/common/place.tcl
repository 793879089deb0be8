source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/floorplan/floorplan.odb
read_constraints

# global placement
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0

# A level whose regions only guide placement releases them after the first pass, so that the incremental
# pass, the repairs and the tree place every cell freely from that arrangement.
if {[info exists guide_regions] && $guide_regions} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# The placer pulls a cell towards the middle of a partition rather than to its pins, so cells between
# the corner turn and a partition's west pins, such as the links' configuration registers, ended global
# placement over the partition or in the channel between partitions, and the legalizer later moved them
# up to 2.8 mm, after repair had timed them there. Each cell that stands on a block or a blockage moves
# out beside its edge nearer the mean of its other pins, or the other edge where that one lies in a
# fence that the cell is not in.
proc move_off_blocks {} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        foreach box $obstacles {
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
            set xs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [$other getAvgXY] found other_x other_y
                    if {$found} { lappend xs $other_x }
                }
                foreach bterm [$net getBTerms] { lappend xs [[$bterm getBBox] xMin] }
            }
            set mean [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : [$box xMin]}]
            set gap [expr {round($::sram_halo * 1000)}]
            set west [expr {[$box xMin] - $gap - [[$inst getMaster] getWidth]}]
            set east [expr {[$box xMax] + $gap}]
            set sides [expr {$mean < ([$box xMin] + [$box xMax]) / 2 ? [list $west $east] : [list $east $west]}]
            foreach side $sides {
                $inst setLocation $side $y
                set group [group_at $inst]
                if {$group eq {} || $group eq [$inst getGroup]} break
            }
            incr moved
            break
        }
    }
    puts "move off blocks: $moved cells"
}
if {[info exists move_off_blocks] && $move_off_blocks} { move_off_blocks }

proc pin_of {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Repeaters evenly along the straight line between a net's driver and a load, no two further apart than
# spacing um, kept from later sizing. With an input pin as load the chain is built back from that pin
# and takes it alone; with none it is built on from the driver and takes every load, ports included.
# The repeaters stay FIRM through the incremental pass, which had bunched three of a chain within 100 um
# and left the fourth 1.3 mm of wire.
proc repeat_net {net load master spacing prefix} {
    set block [ord::get_db_block]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne {}} {
        lassign [$driver getAvgXY] found start_x start_y
    } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set start_x [$box xCenter]
        set start_y [$box yCenter]
    }
    if {$driver eq {} && $load eq {}} { return 0 }
    if {$load ne {}} {
        lassign [$load getAvgXY] found end_x end_y
    } else {
        set ends {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} { lappend ends [lrange [$iterm getAvgXY] 1 2] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend ends [list [$box xCenter] [$box yCenter]]
        }
        if {![llength $ends]} { return 0 }
        set end_x [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 0 }]] / [llength $ends]}]
        set end_y [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 1 }]] / [llength $ends]}]
    }
    set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / 1000.0}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    if {$count < 1} { return 0 }

    set chain {}
    set steps {}
    for {set step 1} {$step <= $count} {incr step} { lappend steps $step }
    if {$load ne {}} {
        set steps [lreverse $steps]
        set pins [list [pin_of $load]]
    } else {
        set chain_net [get_nets -of_objects [pin_of $driver]]
    }
    foreach step $steps {
        set fraction [expr {double($step) / ($count + 1)}]
        set location [list [expr {($start_x + ($end_x - $start_x) * $fraction) / 1000.0}] [expr {($start_y + ($end_y - $start_y) * $fraction) / 1000.0}]]
        set name ${prefix}_$step
        if {$load ne {}} {
            set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net]
            set pins [list [get_pins [get_full_name $buffer]/A]]
        } else {
            set buffer [insert_buffer -buffer_cell $master -net $chain_net -location $location -buffer_name $name -net_name ${name}_net]
            set chain_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        }
        lappend chain [$block findInst [get_full_name $buffer]]
    }
    foreach inst $chain {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        lappend ::held_cells $inst
    }
    return $count
}

# cells held FIRM through the incremental pass
set held_cells {}

# partition nets on repeaters, before the incremental pass so that placement and its timing see them
if {[info exists partition_repeater_pins]} {
    set nets 0
    set repeaters 0
    foreach partition [masters_of $partition_master] {
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wanted 0
            foreach pattern $partition_repeater_pins {
                if {[string match $pattern $pin]} { set wanted 1 }
            }
            if {!$wanted} continue
            set load [expr {[$iterm isInputSignal] ? $iterm : {}}]
            set added [repeat_net $net $load $partition_repeater $partition_repeater_spacing partition_[$partition getId]_[$net getId]]
            if {$added} { incr nets; incr repeaters $added }
        }
    }
    puts "partition repeaters: $nets nets, $repeaters buffers"
}

# Each link's registers take their data from nets that the corner turn's split shares among the four
# links, about 1.1 mm from the first link to the last. Such a net, read through at most one logic cell
# by registers of two or more links, gets a buffer for each link at the middle of that link's loads.
# The fan-out of each link's registered ready, a tree of synthesis about 0.4 mm across on sg13g2_buf_1 and
# sg13g2_buf_2, is held at link_buffer and link_inverter up to link_ready_depth cells from the register.
# All are kept from later sizing.
if {[info exists link_register_pattern]} {
    set block [ord::get_db_block]
    set link_loads [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $link_register_pattern [$inst getName] - link] || ![[$inst getMaster] isSequential]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set logic [driver_of [$data getNet]]
        if {$logic eq {} || [[$logic getMaster] isSequential] || [[$logic getMaster] isBlock]} {
            dict lappend link_loads [[$data getNet] getId] [list $link $data]
            continue
        }
        foreach iterm [$logic getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict lappend link_loads [[$iterm getNet] getId] [list $link $iterm]
            }
        }
    }
    set link_nets 0
    set link_buffers {}
    dict for {net_id loads} $link_loads {
        set groups [dict create]
        foreach entry [lsort -unique $loads] { dict lappend groups [lindex $entry 0] [lindex $entry 1] }
        if {[dict size $groups] < 2} continue
        set net [odb::dbNet_getNet $block $net_id]
        if {[llength [$net getBTerms]] || [driver_of $net] eq {}} continue
        incr link_nets
        dict for {link iterms} $groups {
            set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
            set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
            set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
            set name link_${link}_$net_id
            set buffer [insert_buffer -buffer_cell $link_buffer -load_pins [lmap iterm $iterms { pin_of $iterm }] \
                -location $location -buffer_name $name -net_name ${name}_net]
            lappend link_buffers [$block findInst [get_full_name $buffer]]
        }
    }
    set link_split [llength $link_buffers]

    # the registered ready's fan-out, through logic, up to the link's registers
    foreach inst [$block getInsts] {
        if {![regexp $link_register_pattern [$inst getName]] || ![string match *ready_in* [$inst getName]]} continue
        set nets [list [[$inst findITerm Q] getNet]]
        for {set depth 0} {$depth < $link_ready_depth} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$load getMaster] isSequential] || [[$load getMaster] isBlock] || [$load isDoNotTouch]} continue
                    set master [[$load getMaster] getName]
                    if {[string match sg13g2_buf_* $master]} {
                        $load swapMaster [[ord::get_db] findMaster $link_buffer]
                    } elseif {[string match sg13g2_inv_* $master]} {
                        $load swapMaster [[ord::get_db] findMaster $link_inverter]
                    }
                    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { lappend link_buffers $load }
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set nets [lsort -unique $next]
        }
    }
    set link_buffers [lsort -unique $link_buffers]
    foreach inst $link_buffers { $inst setDoNotTouch 1 }
    puts "link fan-out: $link_nets shared nets, $link_split buffers, [expr {[llength $link_buffers] - $link_split}] cells of the ready fan-out held"
}

# Register stages of a line, in order, evenly along the way from the centroid of the source cells to the
# centroid of what the last stage drives, each stage a list of equal copies. Where that way leads from
# west of the partitions to east of them it runs through the channel between partitions 1 and 2, whose
# span takes no stage, so that the channel repeaters buffer the stage net that crosses it. The stages
# stay FIRM through the incremental pass, so that their neighbours are placed around them.
proc centroid_of {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# a stage's test-mode bypass multiplexer, the only load of its output
proc stage_bypass {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend loads [$load getInst] }
        }
    }
    if {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isSequential]} { return [lindex $loads 0] }
    return {}
}

# what a stage drives, through the test-mode bypass multiplexer that is its only load
proc stage_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend loads [$load getInst] }
        }
    }
    if {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isSequential]} {
        set bypass [lindex $loads 0]
        set loads {}
        foreach iterm [$bypass getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend loads [$load getInst] }
            }
        }
    }
    return $loads
}
proc place_register_line {source stages} {
    set loads {}
    foreach inst [lindex $stages end] { lappend loads {*}[stage_loads $inst] }
    set points [list [centroid_of $source]]
    lassign [lindex $points 0] start_x start_y
    lassign [centroid_of $loads] end_x end_y
    set partition_box [[lindex [masters_of $::partition_master] 0] getBBox]
    set west_edge [expr {round($::partition_x * 1000)}]
    set east_edge [expr {$west_edge + [$partition_box dx]}]
    set channel_y [expr {([lindex $::partition_y 1] * 1000 + [$partition_box dy] + [lindex $::partition_y 2] * 1000) / 2}]
    set crossing [expr {$start_x < $west_edge && $end_x >= $east_edge}]
    if {$crossing} { lappend points [list [expr {$west_edge - 12000}] $channel_y] [list [expr {$east_edge + 2000}] $channel_y] }
    lappend points [list $end_x $end_y]

    # lengths of the way's legs, the channel's leg counted as none
    set legs {}
    set total 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {$crossing && $index == 2 ? 0.0 : abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length]
        set total [expr {$total + $length}]
    }
    set count [llength $stages]
    for {set step 1} {$step <= $count} {incr step} {
        set distance [expr {$total * $step / $count}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 length
            if {$distance <= $length || $leg eq [lindex $legs end]} break
            set distance [expr {$distance - $length}]
        }
        set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 1.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        set copies [lindex $stages [expr {$step - 1}]]
        foreach inst $copies {
            # copies of the last stage each go to the middle of their own share
            if {$step == $count && [llength $copies] > 1} {
                lassign [centroid_of [stage_loads $inst]] x y
            }
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::held_cells $inst
            # the stage's test-mode bypass stands on it and in its fence, or the two pull apart and the
            # register drives a long wire
            set bypass [stage_bypass $inst]
            if {$bypass ne {}} {
                $bypass setLocation $x $y
                $bypass setPlacementStatus FIRM
                lappend ::held_cells $bypass
                if {[$inst getGroup] ne "NULL" && [$bypass getGroup] eq "NULL"} { [$inst getGroup] addInst $bypass }
            }
        }
    }
    return [list [expr {$total / 1000.0}] $crossing]
}

# Each line names its source cells and its stages in order, by patterns of unescaped instance names.
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {![llength $found]} { error "register line: no instance matches $pattern" }
    return $found
}
if {[info exists register_lines]} {
    foreach {source stage_patterns} $register_lines {
        set stages [lmap pattern $stage_patterns { insts_matching $pattern }]
        lassign [place_register_line [insts_matching $source] $stages] length crossing
        puts [format "register line %s: %d stages over %.0f um%s" [lindex $stage_patterns end] [llength $stages] $length [expr {$crossing ? ", through the channel" : ""}]]
    }
}

source $flow_dir/common/scan_stitch.tcl
# again, for the constraints that name the lockup latches of the stitch
read_constraints
global_placement -incremental -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
foreach inst $held_cells { $inst setPlacementStatus PLACED }
if {[info exists move_off_blocks] && $move_off_blocks} { move_off_blocks }
save_stage global_place

# repair at the slow corner
estimate_parasitics -placement
# a buffer at every port, so that the boundary sees one cell whatever the logic behind it
if {$port_buffers} {
    # Port buffers are kept from later repairs, so each output gets a strong one for the wire outside.
    buffer_ports -inputs -buffer_cell sg13g2_buf_2
    buffer_ports -outputs -buffer_cell sg13g2_buf_8

    # Each buffer stands beside its pin. Where that spot lies in a fence, the buffer joins the fence, since
    # it would else be legalized outside it, far from both ends.
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set buffer {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { set buffer $inst }
        }
        if {$buffer eq {} || [llength [$net getITerms]] != 1} continue
        set pin [$bterm getBBox]
        set master [$buffer getMaster]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # setup repair's buffer removal took the result_ready buffer out again
        $buffer setDoNotTouch 1
        incr moved

        set group [group_at $buffer]
        if {$group ne {}} { $group addInst $buffer }
    }
    puts "port buffers: $moved placed beside their pins"
}
# Nets between the region west of the partitions and the strip east of them (the core reset, scan
# enable, test mode, the symbol queue and scan hops to the result merge) run through the channel between
# partitions 1 and 2 on repeaters of their own. Repair buffers such a wire on its straight line over a
# partition, and the legalizer then put the buffers at one end, leaving 2.5 mm of wire on one driver.
if {[info exists channel_repeater_spacing]} {
    set block [ord::get_db_block]
    set partitions [masters_of $partition_master]
    set partition_master_box [[lindex $partitions 0] getBBox]
    set west_edge [expr {round($partition_x * 1000)}]
    set east_edge [expr {$west_edge + [$partition_master_box dx]}]
    set channel_y [expr {([lindex $partition_y 1] * 1000 + [$partition_master_box dy] + [lindex $partition_y 2] * 1000) / 2}]
    set step [expr {round($channel_repeater_spacing * 1000)}]
    set clock_pins {CLK GATE GATE_N A_CLK B_CLK clk}
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver {}
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[$iterm getMTerm] getName] in $clock_pins} { set clocked 1 }
            lappend loads $iterm
        }
        if {$clocked} continue
        if {$driver eq {}} {
            if {![llength [$net getBTerms]]} continue
            set driver_x [[[lindex [$net getBTerms] 0] getBBox] xMin]
        } else {
            lassign [$driver getAvgXY] found driver_x driver_y
        }
        if {$driver_x >= $west_edge && $driver_x < $east_edge} continue
        set far {}
        foreach load $loads {
            lassign [$load getAvgXY] found load_x load_y
            if {[[$load getInst] isDoNotTouch]} continue
            if {($driver_x < $west_edge && $load_x >= $east_edge) || ($driver_x >= $east_edge && $load_x < $west_edge)} { lappend far $load }
        }
        if {[llength $far]} { lappend crossing [list $net $driver_x $far] }
    }
    set repeaters 0
    set channel_chains {}
    foreach item $crossing {
        lassign $item net driver_x far
        set eastward [expr {$driver_x < $west_edge}]
        set x [expr {$eastward ? $east_edge + 2000 : $west_edge - 12000}]
        set pins [lmap load $far { get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName] }]
        set index 0
        set chain {}
        while {1} {
            set name channel_[$net getId]_$index
            set buffer [get_full_name [insert_buffer -buffer_cell $channel_repeater -load_pins $pins \
                -location [list [expr {$x / 1000.0}] [expr {$channel_y / 1000.0}]] -buffer_name $name -net_name $name]]
            lappend chain [$block findInst $buffer]
            incr repeaters
            incr index
            set pins [list [get_pins $buffer/A]]
            set x [expr {$eastward ? $x - $step : $x + $step}]
            if {($eastward && $x <= $west_edge) || (!$eastward && $x >= $east_edge)} break
        }
        foreach buffer $chain { $buffer setDoNotTouch 1 }
        set source [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
        lappend channel_chains {*}$chain
        puts "    [$net getName] from [expr {$source eq {} ? "a port" : [[$source getMaster] getName]}]: chain [lmap buffer $chain { $buffer getName }]"
    }
    puts "channel repeaters: [llength $crossing] nets, $repeaters buffers"

    # The channel's rows lie under its partial blockage, which the legalizer counts as no rows: placed,
    # every repeater went out of the channel to its east end (x 3,000 to 3,250 um in the release 1.1
    # build), which left each crossing net 2.3 mm of wire on one driver. Each repeater inside the channel
    # stands LOCKED on the free site of a channel row nearest its place, and the blockage is cut around them.
    # The rows next to the partitions are left out: a repeater on the lowest row failed the placement
    # check's rows test.
    set channel_blockage {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] > 0 && [$box yMin] <= $channel_y && [$box yMax] >= $channel_y} { set channel_blockage $blockage }
    }
    if {$channel_blockage ne {}} {
        set box [$channel_blockage getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set density [$channel_blockage getMaxDensity]
        lassign $box box_x0 box_y0 box_x1 box_y1
        set channel_rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= $box_y0 + [$row_box dy] && [$row_box yMax] <= $box_y1 - [$row_box dy]} {
                lappend channel_rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth] [$row getOrient]]
            }
        }
        set row_taken [dict create]
        set held {}
        foreach inst $channel_chains {
            lassign [$inst getLocation] x y
            if {$x < $box_x0 || $x >= $box_x1} continue
            set width [[$inst getMaster] getWidth]
            set best {}
            foreach row $channel_rows {
                lassign $row row_y row_x row_end site orientation
                set column [expr {round(($x - $row_x) / double($site))}]
                for {set offset 0} {$offset * $site < 60000} {incr offset} {
                    foreach next [list [expr {$column + $offset}] [expr {$column - $offset}]] {
                        set left [expr {$row_x + $next * $site}]
                        if {$left < $box_x0 || $left + $width > $box_x1} continue
                        set free 1
                        foreach other [expr {[dict exists $row_taken $row_y] ? [dict get $row_taken $row_y] : {}}] {
                            if {$left < [lindex $other 1] + 1000 && $left + $width + 1000 > [lindex $other 0]} { set free 0; break }
                        }
                        if {!$free} continue
                        set cost [expr {abs($left - $x) + abs($row_y - $channel_y)}]
                        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $left $row_y $orientation] }
                        break
                    }
                    if {$best ne {} && $offset * $site > [lindex $best 0]} break
                }
            }
            if {$best eq {}} { error "channel repeaters: no free site in the channel for [$inst getName]" }
            lassign $best cost left row_y orientation
            $inst setOrient $orientation
            $inst setLocation $left $row_y
            $inst setPlacementStatus LOCKED
            dict lappend row_taken $row_y [list $left [expr {$left + $width}]]
            lappend held $inst
        }
        odb::dbBlockage_destroy $channel_blockage
        set pieces [cut_blockage $box $density $held]
        puts "channel repeaters: [llength $held] held on channel rows, blockage in $pieces pieces"
    }
    foreach item $crossing { puts "    [[lindex $item 0] getName]: [llength [lindex $item 2]] loads across" }
}

repair_design
# A level whose rows are full limits setup repair to the cells of failing paths (place_repair_options).
set repair_options [expr {[info exists place_repair_options] ? $place_repair_options : {}}]
repair_timing -setup -setup_margin $place_setup_margin {*}$repair_options
join_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/electrical.rpt
