source [file join [file dirname [info script]] common load.tcl]
source [file join [file dirname [info script]] common path_terms.tcl]

set stage $::env(STAGE)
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

proc read_slacks {path} {
    set channel [open $path]
    gets $channel header
    if {$header ne "endpoint\tslack_ns"} {
        miss "$path does not start with the endpoint table's header"
        finish
    }
    set slacks {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            miss "$path: unread line '$line'"
            finish
        }
        dict set slacks {*}$fields
    }
    close $channel
    return $slacks
}

# the extracted timing of the routed database, or the table that REFERENCE names, and the stage's own
# worst endpoints
set margin [set ${stage}_setup_margin]
note "stage $stage, setup margin $margin ns"
set reference_path $build_dir/eco/endpoint_slacks.tsv
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} { set reference_path $::env(REFERENCE) }
note "reference $reference_path"
set stage_path $build_dir/$stage/endpoint_slacks.tsv
set design $build_dir/$stage/$stage.odb
foreach path [list $reference_path $stage_path $design] {
    if {![file readable $path]} { miss "$path is missing" }
}
if {$misses} finish
set reference [read_slacks $reference_path]
set listed [read_slacks $stage_path]
if {[dict size $reference] < 1000} { miss "$reference_path holds [dict size $reference] endpoints, not 1000" }

# The stage lists only its own worst 1,000 endpoints, so the rest of the reference's are timed again
# on the stage's database as the stage timed them.
read_db $design
if {$stage eq "place"} {
    read_constraints
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints cts
    set_propagated_clock [all_clocks]
    estimate_parasitics [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
}
proc slack_of {name} {
    set object [get_pins -quiet $name]
    if {$object eq {}} { set object [get_ports -quiet $name] }
    if {$object eq {}} { return {} }
    return [get_property $object slack_max]
}

# The estimate after reading a database can differ from the stage's own, so every endpoint timed
# again is charged the largest difference seen at the endpoints that the stage listed.
set allowance 0.0
dict for {name slack} $listed {
    set again [slack_of $name]
    if {$again eq {}} {
        miss "endpoint $name of $stage_path is not in $design"
        continue
    }
    set allowance [expr {max($allowance, abs($again - $slack))}]
}
note [format "timed again: largest difference from the stage's own list %.4f ns" $allowance]

set losses {}
set timed_again 0
dict for {name slack} $reference {
    if {[dict exists $listed $name]} {
        set before [dict get $listed $name]
    } else {
        set before [slack_of $name]
        if {$before eq {}} {
            miss "endpoint $name of $reference_path is not in $design"
            continue
        }
        set before [expr {$before + $allowance}]
        incr timed_again
    }
    lappend losses [list [expr {$before - $slack}] $name $before $slack]
}
set losses [lsort -real -index 0 $losses]
set count [llength $losses]
note "[expr {$count - $timed_again}] of $count reference endpoints listed by the stage, $timed_again timed again"
if {$count == 0} finish

# loss at or under which 99% of the endpoints lie, nearest rank
set rank [expr {int(ceil(0.99 * $count)) - 1}]
set loss_99 [lindex $losses $rank 0]
set loss_50 [lindex $losses [expr {int(ceil(0.5 * $count)) - 1}] 0]
note [format "slack lost from %s to the routed extraction: median %.3f ns, 99th percentile %.3f ns, largest %.3f ns" \
    $stage $loss_50 $loss_99 [lindex $losses end 0]]
if {$loss_99 > $margin} {
    miss [format "99th percentile loss %.3f ns is over the %s setup margin of %.3f ns" $loss_99 $stage $margin]
}
note "largest losses (ns, stage slack, routed slack):"
foreach entry [lrange [lreverse $losses] 0 9] {
    lassign $entry loss name before after
    note [format "  %7.3f %7.3f %7.3f  %s" $loss $before $after $name]
}

# every reference endpoint's worst path at the stage beside its routed one, largest loss first, in a
# table next to the report
set routed_path $build_dir/checks/margins_routed.tsv
if {[info exists ::env(ROUTED_PATHS)] && $::env(ROUTED_PATHS) ne ""} { set routed_path $::env(ROUTED_PATHS) }
set routed_header [join {endpoint slack_ns role start launch_ns capture_ns data_ns check_ns} \t]
if {[catch {open $routed_path} channel]} {
    miss "$routed_path is missing"
    finish
}
gets $channel header
if {$header ne $routed_header} {
    miss "$routed_path does not start with the routed path table's header"
    finish
}
set routed {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set routed [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

set table_path [file rootname $::env(REPORT)].tsv
set columns {loss_ns endpoint stage_slack_ns routed_slack_ns role
    stage_start stage_launch_ns stage_capture_ns stage_data_ns stage_check_ns stage_path_slack_ns
    routed_start routed_launch_ns routed_capture_ns routed_data_ns routed_check_ns routed_path_slack_ns}
set rows [list [join $columns \t]]
set difference 0.0
foreach entry [lreverse $losses] {
    lassign $entry loss name before after
    if {![dict exists $routed $name]} {
        miss "endpoint $name has no row in $routed_path"
        continue
    }
    set routed_terms [lassign [dict get $routed $name] routed_slack role routed_start]
    set difference [expr {max($difference, abs($routed_slack - $after))}]
    set terms [path_terms $name]
    if {$terms eq {}} {
        miss "endpoint $name has no path in $design"
        continue
    }
    lassign $terms stage_slack - stage_start launch capture data check
    lappend rows [join [list [format %.4f $loss] $name [format %.4f $before] [format %.4f $after] $role \
        $stage_start {*}[lmap value [list $launch $capture $data $check $stage_slack] {format %.4f $value}] \
        $routed_start {*}$routed_terms [format %.4f $routed_slack]] \t]
}
puts [format "routed paths: largest difference from the reference slacks %.4f ns" $difference]
if {[catch {
    set table [open $table_path w]
    puts $table [join $rows \n]
    close $table
} message]} {
    miss "$table_path could not be written: $message"
}
finish
