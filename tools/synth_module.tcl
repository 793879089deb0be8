set top $::env(TOP)
set output $::env(OUTPUT)
set flow_dir $::env(FLOW_DIR)
set tech_dir $::env(TECH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
file mkdir [file dirname $output]
set_thread_count $::env(THREADS)

# one module of logic alone, for an ECO that places its cells in a routed level
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $tech_dir/sg13g2_tech.lef
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
source $tech_dir/layer_rc.tcl

proc cell_list {path where} {
    set channel [open $path]
    set names {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [llength $line] == 0} continue
        if {[lindex $line 1] eq "all" || $where in [split [lindex $line 1] ,]} { lappend names [lindex $line 0] }
    }
    close $channel
    return $names
}
source $::env(SETTINGS)
set_dont_use [concat [cell_list $flow_dir/cells/dont_use.txt synthesis] $module_dont_use]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(RTL)

# The period bounds the module's paths from input to output, with a fifth of it at each end.
synthesize -effort high -period $module_period
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
write_netlist -flat $output
