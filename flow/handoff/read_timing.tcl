source [file join [file dirname [info script]] .. common load.tcl]

# one corner and mode of the hand-off views, read as the chip's timing reads them
set folder $::env(HANDOFF_DIR)
set mode $::env(MODE)
set extraction [dict get {slow max typ typ fast min} $corner]
set channel [open $::env(REPORT) w]

read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$extraction.spef
read_sdc $folder/${level}_$mode.sdc

# every driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    error "no count of annotated drivers in: $annotation"
}
# A driver whose net has no load has no wire either, so extraction leaves it out: the read ports of
# the two-port SRAMs' write side and the result_last outputs of partitions 0 to 2, which the merge
# does not read.
set unloaded 0
foreach line [lrange [split [string trim $annotation] \n] 1 end-1] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {![llength $loads] && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} { incr unloaded }
}
if {$unannotated - $unloaded || $partial} {
    error "[expr {$unannotated - $unloaded}] loaded drivers without parasitics and $partial in part:\n$annotation"
}

# nothing unconstrained, no clock or loop left open
# The top leaves open by design: the asynchronous resets, bounded by a maximum delay to their
# synchronizers' first stages and given no input delay, the forwarded AXI clock, which is a clock at
# its port, and the divider register's output into the AXI clock mux, on whose output the divided
# clock is defined.
set expected_open [dict create bullace_mrx {
    rst_n axi_aresetn axi_aclk
    {u_clock_reset.u_core_reset_sync.first_stage$_DFF_P_/D} {u_clock_reset.u_axi_reset_sync.first_stage$_DFF_P_/D}
    u_clock_reset.u_axi_clock_mux.u_mux/A0}]
# The scan data inputs behind a lockup latch, through any buffers and inverters, are open too, since
# the functional constraints make the latches' paths false.
set pins [get_pins -quiet -of_objects [get_cells -quiet scan_lockup_latch_*] -filter "direction == output"]
while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
        set cell [get_property [get_property $load instance] ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            lappend next [get_pins -of_objects [get_property $load instance] -filter "direction == output"]
        } elseif {[get_property $load lib_pin_name] eq "SCD"} {
            dict lappend expected_open $level [get_full_name $load]
        }
    }
    set pins $next
}

sta::redirect_string_begin
check_setup -verbose
set setup_check [string trim [sta::redirect_string_end]]
set open_items {}
set unexpected {}
foreach line [split $setup_check \n] {
    if {![string match "  *" $line]} continue
    set item [string trim $line]
    lappend open_items $item
    if {![dict exists $expected_open $level] || $item ni [dict get $expected_open $level]} { lappend unexpected $item }
}
if {[llength $unexpected] || ($setup_check ne "" && ![llength $open_items])} {
    error "the constraints leave open:\n$setup_check"
}
puts "constraints: [llength $open_items] items left open as the constraints intend"

# ports of the netlist, against the abstract's pins
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
set lef_pins {}
set lef_channel [open $::env(LEF_PINS)]
foreach line [split [read $lef_channel] \n] {
    lassign [split $line \t] kind name direction use
    if {$kind eq "pin" && $use eq "SIGNAL"} { dict set lef_pins $name $direction }
}
close $lef_channel
proc compare {what theirs ours} {
    set faults {}
    foreach name [lsort [dict keys $ours]] {
        if {![dict exists $theirs $name]} {
            lappend faults "$what lacks $name"
        } elseif {[dict get $theirs $name] ne [dict get $ours $name]} {
            lappend faults "$name is [dict get $theirs $name] in $what, [dict get $ours $name] in the netlist"
        }
    }
    foreach name [lsort [dict keys $theirs]] {
        if {![dict exists $ours $name]} { lappend faults "$what has $name, which the netlist lacks" }
    }
    if {[llength $faults]} { error [join [lrange $faults 0 19] \n] }
}
compare "the LEF abstract" $lef_pins $ports

# the timing model of this corner, read after the link so that the netlist stays the design
# The reader warns of outputs without a timing arc, and these are held to a list here. At the top they
# are the constant response bits and axi_aclk, since a Liberty model states no generated clock, so the
# chip times the AXI port from the netlist and the SDC.
set expected_untimed [dict create bullace_mrx {axi_aclk axi_bresp[0] axi_rresp[0]}]
read_liberty $folder/${level}_$corner.lib
set model_text [open $folder/${level}_$corner.lib]
set text [read $model_text]
close $model_text
set untimed {}
set starts [regexp -all -inline -indices {(?:pin|bus)\("[^"]+"\)} $text]
foreach start $starts next [concat [lrange $starts 1 end] [list [list [string length $text] 0]]] {
    set group [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
    if {[regexp {^pin\("([^"]+)"\)} $group - pin] && [regexp {direction : output} $group] && ![regexp {timing\(\)} $group]} {
        lappend untimed $pin
    }
}
set expected [expr {[dict exists $expected_untimed $level] ? [dict get $expected_untimed $level] : {}}]
if {[lsort $untimed] ne [lsort $expected]} {
    error "outputs of ${level}_$corner.lib without a timing arc: [lsort $untimed], expected: [lsort $expected]"
}
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {[llength $model] != 1} { error "${level}_$corner.lib holds no cell $level" }
set model_pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    dict set model_pins [get_property $pin name] [get_property $pin direction]
}
compare "the timing model" $model_pins $ports

# the model's operating point is that of the corner's cell library
proc operating_point {path} {
    set library [open $path]
    set text [read $library 20000]
    close $library
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text - voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text - temperature]} {
        error "$path states no nominal voltage and temperature"
    }
    list [expr {double($voltage)}] [expr {double($temperature)}]
}
set cells_library $stdcell_dir/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib
if {[operating_point $folder/${level}_$corner.lib] ne [operating_point $cells_library]} {
    error "${level}_$corner.lib is at [operating_point $folder/${level}_$corner.lib], the cells at [operating_point $cells_library]"
}

# figures
proc worst {kind} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none\t-" }
    set path [lindex $paths 0]
    format "%.3f\t%s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts $channel "level\tcorner\tmode\textraction\tsetup_ns\tsetup_endpoint\thold_ns\thold_endpoint"
puts $channel "$level\t$corner\t$mode\t$extraction\t[worst max]\t[worst min]"

# clock arrival at the port registers of each interface, named by the ports' first word
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set arrivals {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set interface [lindex [split [get_full_name $port] _] 0]
    if {[get_property $port direction] eq "input"} {
        set pins {}
        foreach end [get_fanout -from $port -endpoints_only] {
            lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == true"]
        }
    } else {
        set pins [lsearch -all -inline -not [lmap start [get_fanin -to $port -startpoints_only] {
            expr {[get_property $start is_register_clock] ? $start : ""}
        }] {}]
    }
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && $late > -1e20} { dict set arrivals $interface [get_full_name $pin] $late }
    }
}
puts $channel "\ninterface\tregisters\tearliest_ns\tlatest_ns\tmean_ns"
dict for {interface pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s\t%d\t%.3f\t%.3f\t%.3f" $interface [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# forwarded clocks at their output ports, early and late
foreach port [get_ports -quiet $clock_ports] {
    if {[get_property $port direction] ne "output"} continue
    puts $channel [format "\nforwarded\t%s\t%.3f\t%.3f" [get_full_name $port] \
        [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]]
}
close $channel
