set repair_corners 1
source [file join [file dirname [info script]] common load.tcl]
source [file join [file dirname [info script]] common path_terms.tcl]

# the routed database as the routed endpoint table was timed, every mode at every corner of the
# repairs on that corner's extraction
read_db $build_dir/eco/eco.odb
set ::clock_tree_built 1
read_constraints route {func shift limits}
propagate_clocks
foreach corner $corners {
    foreach scene [list $corner shift_$corner limits_$corner] {
        read_spef -corner $scene $build_dir/eco/$corner.spef
    }
}

set reference_path $build_dir/eco/endpoint_slacks.tsv
set channel [open $reference_path]
gets $channel header
set names {}
while {[gets $channel line] >= 0} { lappend names [lindex [split $line \t] 0] }
close $channel

set table [open $::env(TABLE) w]
puts $table [join {endpoint slack_ns role start launch_ns capture_ns data_ns check_ns} \t]
set unfound 0
foreach name $names {
    set terms [path_terms $name]
    if {$terms eq {}} {
        puts "endpoint $name of $reference_path has no path"
        incr unfound
        continue
    }
    lassign $terms slack role start launch capture data check
    set times [lmap value [list $slack $launch $capture $data $check] {format %.4f $value}]
    puts $table [join [list $name [lindex $times 0] $role $start {*}[lrange $times 1 end]] \t]
}
close $table
puts "routed paths: [llength $names] endpoints, $unfound without a path"
exit [expr {$unfound > 0}]
