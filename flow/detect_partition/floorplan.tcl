# srams
# Factor banks A and B fill the east part of the north and south edges, bank B mirrored under bank A, so
# that the detect engine in the band between them reaches both banks and the result pins. The channel store
# stands on the north edge just west of bank A. West of the banks the rows run the full height of the core
# for the factor engine. Every SRAM has its pins on the edge that faces the middle of the partition.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

set channel_sram [instance_of $sram_master $channel_sram_pattern]
set bank_a [lmap pattern $bank_a_patterns { instance_of $sram_master $pattern }]
set bank_b [lmap pattern $bank_b_patterns { instance_of $sram_master $pattern }]
set sram_width [expr {[[$channel_sram getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[$channel_sram getMaster] getHeight] / 1000.0}]

set north_y [expr {$core_top - $sram_height}]
place_macro -macro_name [$channel_sram getName] -location [list $channel_sram_x $north_y] -orientation R0
set x $bank_row_x
foreach inst_a $bank_a inst_b $bank_b {
    place_macro -macro_name [$inst_a getName] -location [list $x $north_y] -orientation R0
    place_macro -macro_name [$inst_b getName] -location [list $x $core_bottom] -orientation MX
    set x [expr {$x + $sram_width + $sram_halo}]
}

# halos
foreach inst [masters_of $sram_master] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0, [$box xMin] / 1000.0 - $sram_halo)}] [expr {max(0, [$box yMin] / 1000.0 - $sram_halo)}] \
        [expr {min($die_width, [$box xMax] / 1000.0 + $sram_halo)}] [expr {min($die_height, [$box yMax] / 1000.0 + $sram_halo)}]]
}

# unit regions
# Each unit of region_units gets a strip of the core, the first at the west edge and each next one east of
# the last, just wide enough that its rows outside the SRAMs and their halos hold the unit's cells at
# region_density. Every flip-flop is counted as the scan flip-flop that it becomes.
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set keep_outs {}
foreach inst [masters_of $sram_master] {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / 1000.0 - $sram_halo}] [expr {[$box yMin] / 1000.0 - $sram_halo}] \
        [expr {[$box xMax] / 1000.0 + $sram_halo}] [expr {[$box yMax] / 1000.0 + $sram_halo}]]
}

# free stretches of a column of the core, bottom to top
proc free_spans {x0 x1} {
    set spans [list [list $::core_bottom $::core_top]]
    foreach keep_out $::keep_outs {
        lassign $keep_out left bottom right top
        if {$right <= $x0 || $left >= $x1} continue
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {$bottom > $low} { lappend cut [list $low [expr {min($high, $bottom)}]] }
            if {$top < $high} { lappend cut [list [expr {max($low, $top)}] $high] }
        }
        set spans [lmap span $cut { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
    }
    return $spans
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set db [ord::get_db]
set x $core_left
foreach {name patterns exclusions} $region_units {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        if {![matches_any $patterns $inst_name] || [matches_any $exclusions $inst_name]} continue
        if {[regexp {^sg13g2_(dfrbpq?_\d+)$} [$master getName] - flop]} { set master [$db findMaster sg13g2_s$flop] }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        lappend members $inst
    }

    # widen the strip a micron at a time, one box for each free stretch of each column
    set boxes {}
    set rows 0.0
    set west $x
    while {$rows < $area / $region_density && $x < $core_right} {
        set spans [free_spans $x [expr {$x + 1.0}]]
        foreach span $spans {
            set rows [expr {$rows + [lindex $span 1] - [lindex $span 0]}]
        }
        set last [lindex $boxes end]
        if {$last ne {} && [lindex $last 4] eq $spans} {
            lset boxes end 2 [expr {$x + 1.0}]
        } else {
            lappend boxes [list $x {} [expr {$x + 1.0}] {} $spans]
        }
        set x [expr {$x + 1.0}]
    }

    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 - x1 - spans
        foreach span $spans {
            odb::dbBox_create $region {*}[lmap value [list $x0 [lindex $span 0] $x1 [lindex $span 1]] { expr {round($value * 1000)} }]
        }
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "region $name: [llength $members] cells, [format %.0f $area] um2 with scan flip-flops, x from [format %.1f $west] to [format %.1f $x] um"
}

# pins
# Tone, configuration, reset and scan pins face the corner turn on the west edge, with the clock in the
# middle of it; result pins face the result merge on the east edge.
source $flow_dir/common/pins.tcl

# power grid
# Cells take their supply from Metal1 rails joined to TopMetal1 straps, which are also the block's pins.
# The SRAMs bring their supplies up on Metal4, so Metal5 straps cross them and join TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
