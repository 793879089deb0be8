#!/usr/bin/env tclsh
# usage: make_tech.tcl KIT_ROOT OUTPUT_FOLDER CAPACITANCE_SCALE

lassign $argv kit output capacitance_scale
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $output

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# technology lef
# The kit's LEF is copied with one change, which neither tightens nor removes a rule: the generated-via
# rules of TopVia1 and TopVia2 are renamed from viaTop1Array and viaTop2Array to viagen56 and viagen67.
# A routed DEF names the rule of each generated via, and sign-off's own technology file knows these two
# rules only by the new names, so a DEF with the kit's names would not read there. Their cut, enclosure,
# spacing and resistance stay as the kit gives them.
set lef [string map {viaTop1Array viagen56 viaTop2Array viagen67} [read_text $tech_lef]]
write_text $output/sg13g2_tech.lef $lef

# layers, read line by line
set layers {}
set vias {}
set name {}
foreach line [split $lef \n] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$name eq {} && $key eq "LAYER" && [llength $words] == 2} {
        set name [lindex $words 1]
        set layer [dict create name $name]
        continue
    }
    if {$name eq {}} continue
    if {$key eq "END" && [lindex $words 1] eq $name} {
        if {[dict exists $layer type] && [dict get $layer type] eq "ROUTING"} {
            dict set layers $name $layer
        } elseif {[string match *Via* $name] && [dict exists $layer resistance]} {
            dict set vias $name [dict get $layer resistance]
        }
        set name {}
        continue
    }
    switch -- $key {
        TYPE { dict set layer type [string trimright [lindex $words 1] ";"] }
        DIRECTION { dict set layer direction [lindex $words 1] }
        PITCH { dict set layer pitch [lindex $words 1] }
        OFFSET { dict set layer offset [lindex $words 1] }
        WIDTH {
            if {![dict exists $layer width] && [llength $words] == 3} { dict set layer width [lindex $words 1] }
            if {$name eq "TopMetal2" && [lindex $words 1] eq "5.00" && [lindex $words end-1] eq "5.0"} {
                dict set layer wide_spacing 5.0
            }
        }
        RESISTANCE {
            if {[llength $words] == 3} { dict set layer resistance [lindex $words 1] }
        }
    }
}
# The grid keeps wide TopMetal2 lines apart by the kit's own wide-line spacing, so a kit without it stops
# the set-up rather than leaving the rule unchecked.
if {![dict exists $layers TopMetal2 wide_spacing]} {
    error "$tech_lef lacks the wide-line spacing of TopMetal2 that the grid relies on"
}

# routing tracks
# Metal1 to Metal5 get tracks in both directions on the cells' own grid, the site width across and the
# horizontal pitch up, so that every pin of a cell lies on a track of each layer. These are the LEF's
# pitches at offset 0, and TopMetal1 and TopMetal2 keep their LEF pitch and offset. Tracks only set
# where wires may run, and every width and spacing rule stays the LEF's.
set cells [read_text $cell_lef]
set site [string range $cells [string first "SITE  CoreSite" $cells] end]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [string range $site 0 400] - site_width site_height
set vertical_pitch $site_width
set horizontal_pitch [dict get $layers Metal1 pitch]
set tracks {}
dict for {name layer} $layers {
    if {[string match Metal* $name]} {
        append tracks "make_tracks $name -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch\n"
    } else {
        set pitch [dict get $layer pitch]
        set offset [dict get $layer offset]
        append tracks "make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch\n"
    }
}
write_text $output/tracks.tcl $tracks

# extraction rules, one table per layer and context
set tables {}
set current {}
set channel [open $rules]
while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) ((?:OVER|UNDER|RESOVER)[ 0-9A-Z]*)$} $line - layer context] && [regexp {\d$} $context]} {
        set current [list $layer [string trim $context]]
        set rows {}
    } elseif {$current ne {} && [string match "DIST count*" $line]} {
        continue
    } elseif {$current ne {} && $line eq "END DIST"} {
        dict set tables {*}$current $rows
        set current {}
    } elseif {$current ne {} && [llength $line] == 4} {
        lappend rows [lmap value $line {expr {double($value)}}]
    }
}
close $channel

# capacitance of one side at a spacing, between the table's rows
proc side_capacitance {rows spacing} {
    set previous {}
    foreach row $rows {
        lassign $row distance coupling fringe
        if {$distance >= $spacing} {
            if {$previous eq {}} { return [expr {$coupling + $fringe}] }
            lassign $previous low low_coupling low_fringe
            set share [expr {($spacing - $low) / ($distance - $low)}]
            return [expr {($low_coupling + $low_fringe) * (1 - $share) + ($coupling + $fringe) * $share}]
        }
        set previous $row
    }
    lassign [lindex $rows end] - coupling fringe
    return [expr {$coupling + $fringe}]
}

# Each layer is taken half full: a neighbour one free track away on both sides, with wires of the layers
# just below and above. Capacitance is scaled by the spread of the kit's max-RC rules over its nominal
# ones, which tightens timing before routing to the corner that setup is signed off at.
set names [dict keys $layers]
set values {}
for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    set number [expr {$index + 1}]
    set layer [dict get $layers $name]
    set below [expr {$number - 1}]
    set above [expr {$number + 1}]
    set contexts [dict get $tables $number]
    set context [expr {$below > 0 && $above <= [llength $names] ? "OVER $below UNDER $above" :
                       $above <= [llength $names] ? "UNDER $above" : "OVER $below"}]
    set spacing [expr {2 * [dict get $layer pitch] - [dict get $layer width]}]
    set capacitance [expr {2 * [side_capacitance [dict get $contexts $context] $spacing] * $capacitance_scale}]
    set resistance [lindex [dict get $contexts "RESOVER 0"] 0 end]
    dict set values $name [list $resistance $capacitance $context $spacing]
}

# Where a level has values fitted to its own routed extraction (nominal corner, ohm and fF per um), they
# replace the half-full ones, scaled by the same spread. Via resistance stays the LEF's.
set fitted_table [file join [file dirname [info script]] layer_rc_fitted.txt]
set fitted {}
foreach line [split [read_text $fitted_table] \n] {
    if {[string match #* $line] || [llength $line] == 0} continue
    lassign $line level name share ohms farads
    if {![dict exists $values $name]} { error "$fitted_table names $name, which the technology LEF lacks" }
    dict set fitted $level $name [list [expr {$ohms / 1000.0}] [expr {$farads / 1000.0 * $capacitance_scale}] $share]
}

# wires before global routing, by direction
proc mean_of {values names index} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [lindex [dict get $values $name] $index]}] }
    return [expr {$sum / [llength $names]}]
}

# One block a level, since the top's wires over the SRAM columns and between the partitions see far fewer
# neighbours than a partition's. A level without fitted values takes the kit's.
set rc "# from [file tail $rules] and [file tail $fitted_table], capacitance times $capacitance_scale\n"
append rc "switch -- \$::env(LEVEL) {\n"
foreach level [concat [dict keys $fitted] default] {
    set level_values $values
    append rc "    $level \{\n"
    dict for {name value} $values {
        lassign $value resistance capacitance context spacing
        set note "$context at [format %.3f $spacing] um"
        if {[dict exists $fitted $level $name]} {
            lassign [dict get $fitted $level $name] resistance capacitance share
            dict set level_values $name [list $resistance $capacitance]
            set note "fitted, [format %.1f [expr {100 * $share}]]% of the routed length"
        }
        append rc [format "        set_layer_rc -layer %-9s -resistance %.5e -capacitance %.5e ;# %s\n" \
            $name $resistance $capacitance $note]
    }
    foreach {kind horizontal vertical} {signal {Metal3 Metal5} {Metal2 Metal4} clock {Metal5} {Metal4}} {
        append rc [format "        set_wire_rc -%s -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" \
            $kind [mean_of $level_values $horizontal 0] [mean_of $level_values $horizontal 1] \
            [mean_of $level_values $vertical 0] [mean_of $level_values $vertical 1]]
    }
    append rc "    \}\n"
}
append rc "\}\n"
dict for {name ohms} $vias {
    append rc [format "set_layer_rc -via %-7s -resistance %.5e\n" $name [expr {$ohms / 1000.0}]]
}

# A level whose setup asks for it has the layout tool's estimates read the extraction rules of the slow
# corner after these lines. Synthesis, which runs without the hook, keeps the values above.
append rc {if {[info exists ::estimate_from_rules] && $::estimate_from_rules && [info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
    estimate_from_rules [file join $::tech_dir rcx_max.rules]
}
}
write_text $output/layer_rc.tcl $rc
