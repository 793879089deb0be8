source [file join [file dirname [info script]] .. common load.tcl]

# every entry of the cell lists names a cell of the kit and gives its reason, as the flow reads it
set stages {synthesis placement cts route}
set faults {}
foreach name {dont_use clock_tree hold_fix filler} {
    set channel [open $flow_dir/cells/$name.txt]
    set entries {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [llength $line] == 0} continue
        set cell [lindex $line 0]
        lappend entries $cell
        set reason [lrange $line [expr {$name eq "dont_use" ? 2 : 1}] end]
        if {[llength $reason] < 2} { lappend faults "$name.txt: $cell has no reason" }
        if {$name eq "dont_use"} {
            foreach stage [split [lindex $line 1] ,] {
                if {$stage ne "all" && $stage ni $stages} { lappend faults "$name.txt: $cell names $stage, which is no stage of the flow" }
            }
        }
        if {![llength [get_lib_cells -quiet */$cell]]} { lappend faults "$name.txt: $cell is in no Liberty of the kit" }
        if {[[ord::get_db] findMaster $cell] eq "NULL"} { lappend faults "$name.txt: $cell has no LEF" }
    }
    close $channel
    if {![llength $entries]} { lappend faults "$name.txt lists no cell" }
    if {$name ne "dont_use" && [cell_list $name] ne $entries} { lappend faults "$name.txt: the flow reads [cell_list $name]" }
}
if {[llength $faults]} { error [join $faults \n] }

# what each stage takes from the lists
set channel [open $::env(REPORT) w]
foreach stage $stages { puts $channel "dont_use\t$stage\t[join [cell_list dont_use $stage] { }]" }
foreach name {clock_tree hold_fix filler} { puts $channel "$name\t-\t[join [cell_list $name] { }]" }
close $channel
