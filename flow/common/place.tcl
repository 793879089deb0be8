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
source $flow_dir/common/scan_stitch.tcl
# again, for the constraints that name the lockup latches of the stitch
read_constraints
global_placement -incremental -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
save_stage global_place

# repair at the slow corner
estimate_parasitics -placement
# a buffer at every port, so that the boundary sees one cell whatever the logic behind it
if {$port_buffers} {
    # Port buffers are kept from later repairs, so each output gets a strong one for the wire outside.
    buffer_ports -inputs -buffer_cell sg13g2_buf_2
    buffer_ports -outputs -buffer_cell sg13g2_buf_8

    # Each buffer stands beside its pin. Where that spot lies in the fence of the logic on its inner side,
    # the buffer joins the fence, since it would else be legalized outside it, far from both ends.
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

        set inner {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] in [list NULL $net]} continue
            set inner [$iterm getNet]
        }
        set group {}
        foreach iterm [expr {$inner eq {} ? {} : [$inner getITerms]}] {
            set other [$iterm getInst]
            if {$other eq $buffer} continue
            set other_group [$other getGroup]
            if {$other_group eq "NULL" || ($group ne {} && [$group getName] ne [$other_group getName])} {
                set group {}
                break
            }
            set group $other_group
        }
        if {$group eq {}} continue
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x + [$master getWidth] <= [$box xMax] && $y >= [$box yMin] && $y + [$master getHeight] <= [$box yMax]} {
                $group addInst $buffer
                break
            }
        }
    }
    puts "port buffers: $moved placed beside their pins"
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
