source [file join [file dirname [info script]] flat_load.tcl]

# paths
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end > $report_dir/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report_dir/hold_paths.rpt

# paths across each partition boundary, both ways
set boundary [format "%-14s %-7s %9s %9s" instance pins setup hold]
foreach partition $partitions {
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $partition/*]
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
        }
        append boundary \n[format "%-14s %-7s %9s %9s" $partition $direction {*}$slacks]
        report_checks -through $pins -path_delay min_max -group_path_count 2 >> $report_dir/boundary_paths.rpt
    }
}
write_report boundary.rpt $boundary

# worst and total negative slack
proc slack_figure {command pattern} {
    with_output_to_variable text { {*}$command -digits 4 }
    if {![regexp "$pattern (\\S+)" $text -> value] || ![string is double -strict $value]} {
        error "no slack in the output of $command: $text"
    }
    return $value
}
set figures [dict create \
    setup_wns [slack_figure {report_worst_slack -max} {worst slack max}] \
    setup_tns [slack_figure {report_tns -max} {tns max}] \
    hold_wns [slack_figure {report_worst_slack -min} {worst slack min}] \
    hold_tns [slack_figure {report_tns -min} {tns min}]]
set row [list $mode $corner {*}[dict values $figures] [format %.3f [mean_clock_arrival clk]]]
set layout "%-6s %-6s %10s %10s %10s %10s %13s"
write_report summary.rpt "[format $layout mode corner {*}[dict keys $figures] mean_arrival]\n[format $layout {*}$row]"

if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
    puts "flat timing misses in $mode at $corner: $figures"
    exit 1
}
