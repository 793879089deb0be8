source [file join [file dirname [info script]] common load.tcl]

set report [open $::env(REPORT) w]
set misses 0
proc note {text} {
    puts $::report $text
}
proc miss {text} {
    note "MISS $text"
    incr ::misses
}
proc finish {} {
    note "$::misses misses"
    close $::report
    exit [expr {$::misses > 0}]
}

# the routed database, or the stage, database or DEF that the environment names
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "eco"}]
set design $build_dir/$stage/$stage.odb
foreach name {DATABASE DEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set design $::env($name) }
}
if {![file readable $design]} {
    miss "no layout to check: $design is missing"
    finish
}
if {[file extension $design] eq ".def"} { read_def $design } else { read_db $design }
note "layout $design"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]

# rule TM2.bR of the kit, in database units
set wide_width [expr {round(5.0 * $dbu)}]
set least_space [expr {round(5.0 * $dbu)}]
set least_run [expr {round(50.0 * $dbu)}]

# TopMetal2 shapes: special wires and their vias, signal wires, pins, and the masters of placed blocks
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    if {[$part getTechLayer] eq $layer} {
                        lappend shapes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax] "[$net getName] via"]
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] [string tolower [$box getWireShapeType]]"]
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin $wire
    set signal_shapes 0
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
        } elseif {[$shape getTechLayer] ne $layer} {
            continue
        }
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "[$net getName] signal"]
        incr signal_shapes
    }
    if {$signal_shapes} { miss "signal net [$net getName] has $signal_shapes shapes on TopMetal2, which carries power only" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$bterm getName] pin"]
            }
        }
    }
}
set master_shapes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_shapes $name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        dict set master_shapes $name [lmap box $boxes {
            if {[$box getTechLayer] ne $layer} continue
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    foreach box [dict get $master_shapes $name] {
        set rect [odb::Rect]
        $rect init {*}$box
        [$inst getTransform] apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "[$inst getName] of $name"]
    }
}

# a pin drawn over its ring or strap is one shape
set unique {}
foreach box $shapes {
    set key [lrange $box 0 3]
    if {![dict exists $unique $key]} { dict set unique $key $box }
}
set shapes [dict values $unique]

# The rule is applied to drawn rectangles, not to merged polygons, which holds while the grid draws
# each line as one rectangle.
set wide {}
foreach box $shapes {
    lassign $box x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide_width} { lappend wide $box }
}
note "[llength $shapes] TopMetal2 shapes, [llength $wide] of them wider than 5 um"

# The level's limits name the layer of its supply pins: a partition takes the top's TopMetal2
# straps over it, so any shape of its own on that layer is a miss.
set channel [open $flow_dir/../signoff/$level.limits.toml]
regexp {top_supply_layer\s*=\s*"(\w+)"} [read $channel] - top_supply_layer
close $channel
if {$top_supply_layer ne "TopMetal2" && [llength $shapes]} {
    set first [lindex $shapes 0]
    miss "[llength $shapes] TopMetal2 shapes in a level whose supply ends at $top_supply_layer, first [lindex $first 4]\
        at [lmap value [lrange $first 0 3] { expr {double($value) / $dbu} }] um"
}

# every wide shape against every other shape that it does not touch, each pair once
set pairs 0
set closest {}
foreach a $wide {
    lassign $a ax0 ay0 ax1 ay1 a_owner
    foreach b $shapes {
        if {[lsearch -exact $wide $b] >= 0 && [lsearch -exact $wide $b] <= [lsearch -exact $wide $a]} continue
        lassign $b bx0 by0 bx1 by1 b_owner
        set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$x_overlap >= 0 && $y_overlap >= 0} continue
        if {$x_overlap > 0} {
            set run $x_overlap
            set space [expr {-$y_overlap}]
        } elseif {$y_overlap > 0} {
            set run $y_overlap
            set space [expr {-$x_overlap}]
        } else {
            continue
        }
        if {$run <= $least_run} continue
        incr pairs
        if {$closest eq {} || $space < [lindex $closest 0]} { set closest [list $space $run $a $b] }
        if {$space < $least_space} {
            miss [format "%.3f um between %s (%s) and %s (%s), side by side for %.1f um" \
                [expr {double($space) / $dbu}] $a_owner [lmap v [lrange $a 0 3] {expr {double($v) / $dbu}}] \
                $b_owner [lmap v [lrange $b 0 3] {expr {double($v) / $dbu}}] [expr {double($run) / $dbu}]]
        }
    }
}
note "$pairs pairs of a wide shape and another side by side for over 50 um"
if {$closest ne {}} {
    lassign $closest space run a b
    note [format "closest pair %.3f um apart over %.1f um: %s and %s" [expr {double($space) / $dbu}] \
        [expr {double($run) / $dbu}] [lindex $a 4] [lindex $b 4]]
}
finish
