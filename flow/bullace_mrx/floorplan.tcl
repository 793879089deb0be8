# partitions
# The four partitions stand in one column, R0, so that every west edge faces the corner turn and every east
# edge the result merge.
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [masters_of $partition_master] { $inst getName }]]
if {[llength $partitions] != [llength $partition_y]} { error "[llength $partitions] partitions for [llength $partition_y] places" }
# The rows start on their own grid just inside the core, so the places, which the floorplan fixes to the
# micron, are set on the database rather than through the macro placer, which holds macros to the rows.
foreach name $partitions y $partition_y {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($partition_x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus FIRM
}

# srams
foreach {pattern x y orientation} $sram_places {
    set inst [instance_of $sram_master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# keep-outs
foreach inst [masters_of $sram_master] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / 1000.0 - $sram_halo}] [expr {[$box yMin] / 1000.0 - $sram_halo}] \
        [expr {[$box xMax] / 1000.0 + $sram_halo}] [expr {[$box yMax] / 1000.0 + $sram_halo}]]
}
set partition_width [expr {[[[$block findInst [lindex $partitions 0]] getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[[$block findInst [lindex $partitions 0]] getMaster] getHeight] / 1000.0}]
foreach y $partition_y {
    create_blockage -region [list [expr {$partition_x - $sram_halo}] $y $partition_x [expr {$y + $partition_height}]]
}

# The channels between partitions 0 and 1 and between 2 and 3 carry only power straps. The channel between
# 1 and 2 keeps its rows for the clock, reset and scan branch to the result merge.
foreach {lower upper} [list [lindex $partition_y 0] [lindex $partition_y 1] [lindex $partition_y 2] [lindex $partition_y 3]] {
    create_blockage -region [list $partition_x [expr {$lower + $partition_height}] [expr {$partition_x + $partition_width}] $upper]
}

# The channel between partitions 1 and 2 holds the clock, reset and scan branch to the result merge, and
# little else, since the region's logic spills into it when left open.
set lower [expr {[lindex $partition_y 1] + $partition_height}]
create_blockage -region [list $partition_x $lower [expr {$partition_x + $partition_width}] [lindex $partition_y 2]] \
    -max_density $channel_max_density

# fences
# The result merge is held to the strip east of the partitions, beside their result pins and the result
# port, and the clock and reset logic with the core clock gate to the southwest corner beside clk and
# rst_n; the placer would else pull them towards the middle of their fan-out, along the wide channel.
# A cell joins the first fence that names it.
dict for {name fence} $fences {
    lassign $fence patterns box
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * 1000)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "fence $name: $members cells in [join $box]"
}

# The merge's fences are named by their registers. Its logic cells join the fence that most of their
# neighbours are in, ring by ring outward from the registers, so that each partition's queue keeps its
# own logic and the turn's muxes are shared out between the queues and the skid buffer.
set merge_groups [lmap name $merge_fences { $block findGroup $name }]
set assigned {}
set free {}
foreach group $merge_groups {
    foreach inst [$group getInsts] {
        if {[string match *dfr* [[$inst getMaster] getName]]} {
            dict set assigned $inst $group
        } else {
            lappend free $inst
            $group removeInst $inst
        }
    }
}
while {[llength $free]} {
    set round {}
    set left {}
    foreach inst $free {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $assigned $neighbour]} { dict incr votes [dict get $assigned $neighbour] }
            }
        }
        if {[dict size $votes]} {
            dict set round $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {![dict size $round]} break
    set assigned [dict merge $assigned $round]
    set free $left
}
foreach inst $free { dict set assigned $inst [lindex $merge_groups 0] }
dict for {inst group} $assigned {
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
}
foreach group $merge_groups {
    set area 0
    foreach inst [$group getInsts] { incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1000000}] }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    puts [format "fence %s: %d cells, %d um2, %.1f%% of its box" [$group getName] [llength [$group getInsts]] $area \
        [expr {100.0 * $area * 1e6 / ([$box dx] * double([$box dy]))}]]
}

# The divider's next-state gate joins the divider's fence. Synthesis names it outside the clock and reset
# logic, and left free it was placed among the AXI logic 1.4 mm from the divider, on the divider's own loop.
foreach pattern $clock_dividers {
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set group [$inst getGroup]
        set gate [driver_of [[$inst findITerm D] getNet]]
        if {$group eq "NULL" || $gate eq {} || [$gate getGroup] ne "NULL"} continue
        $group addInst $gate
        puts "fence [$group getName]: next-state gate [$gate getName] of [$inst getName]"
    }
}

# pins
# Samples enter on the west edge beside the FFT, results leave on the east edge at the result merge, the
# AXI port is on the north edge over the AXI logic, and clock, reset and scan are on the south edge.
source $flow_dir/common/pins.tcl

# power grid
# A ring in the margin feeds TopMetal2 straps over the whole die, which join each partition's TopMetal1
# pins. Cells of the top take their supply from Metal1 rails under TopMetal1 straps. The SRAMs stand on
# their side, so their Metal4 supply pins run across the die and TopMetal1 straps cross them, with vias
# through Metal5. TopMetal2 lines wider than 5 um keep 5 um from any neighbour.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 6.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
