set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints bullace_mrx]]
file delete -force $report_dir
file mkdir $report_dir
set_thread_count $::env(THREADS)

foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

# libraries of one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/libs.ref/sg13g2_sram/lib/${master}_$memories.lib
}

# both levels, linked from Liberty alone
# With LEF read, the link flattens the partitions and read_spef -path finds no instance.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes bullace_mrx]} { error "the netlists name cells that no library holds" }

# parasitics of the top, then of each partition instance
read_spef $::env(TOP_SPEF)
set partitions [lmap partition [get_cells -quiet -filter "ref_name == detect_partition" *] { get_full_name $partition }]
if {![llength $partitions]} { error "the top netlist holds no detect_partition instance" }
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

proc write_report {name text} {
    set channel [open $::report_dir/$name w]
    puts $channel $text
    close $channel
}

# every net with a load must have its wires; the unused SRAM outputs and AXI inputs have none
proc load_count {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { return -1 }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $pins] + [llength $ports] - ([get_property $object is_port] ? 0 : 1)}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unread {}
foreach line [split $annotation \n] {
    if {[string match " *" $line] && [load_count [string trim $line]] != 0} { lappend unread [string trim $line] }
}
write_report annotation.rpt "$annotation\nloaded nets without parasitics: [llength $unread]\n[join $unread \n]"
if {[llength $unread]} { error "[llength $unread] loaded nets have no parasitics, the first at [lindex $unread 0]" }

# constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
# an ECO level adds constraints of its own to the functional mode
if {$mode eq "func" && [info exists ::env(EXTRA_SDC)]} {
    foreach path $::env(EXTRA_SDC) { read_sdc $path }
}
set_propagated_clock [all_clocks]

# on-chip variation as at sign-off
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# gaps in the constraints
# The top's own unconstrained endpoints are judged at its level. Any other finding here leaves part of a
# partition or of the tree untimed.
with_output_to_variable gaps { check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops }
write_report check_setup.rpt $gaps
set untimed {}
set finding {}
foreach line [split $gaps \n] {
    if {[string match Warning:* $line]} {
        set finding $line
    } elseif {[string match " *" $line]} {
        set object [string trim $line]
        set inside [expr {[lindex [split $object /] 0] in $partitions}]
        if {$inside || ![string match "*unconstrained endpoints*" $finding]} { lappend untimed $object }
    }
}
if {[llength $untimed]} { error "[llength $untimed] objects are untimed flat, the first [lindex $untimed 0]" }

