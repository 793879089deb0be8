set top $::env(LEVEL)
set output $::env(OUTPUT)
set flow_dir $::env(FLOW_DIR)
set tech_dir $::env(TECH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
file mkdir [file dirname $output]
source $flow_dir/$top/setup.tcl

set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters { read_liberty $kit/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
read_lef $tech_dir/sg13g2_tech.lef
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef }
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
set_dont_use [cell_list $flow_dir/cells/dont_use.txt synthesis]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
# Registers are kept as written, so that the checks against the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$kept_modules
foreach box $::env(BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(CONSTRAINTS_DIR)/$top/func.sdc

# inner stages, which guide the equivalence check
set effort [expr {[info exists synthesis_effort] ? $synthesis_effort : "medium"}]
synthesize -effort $effort -stages [file dirname $output]/stages
report_cell_usage
report_design_area
report_checks -path_count 50 -format end
report_wns
report_tns
write_netlist -flat -paths $output
