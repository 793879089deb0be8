# both corners and both modes, as sign-off times them, for the hold check of the changed paths
set repair_corners 1
source [file join [file dirname [info script]] .. common load.tcl]
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco/eco.odb
set ::clock_tree_built 1
read_constraints route {func shift limits}
set_mode func
read_sdc -mode func $flow_dir/../constraints/bullace_mrx_eco1/func.sdc
propagate_clocks
set build_dir $::env(ECO_DIR)
set folder $build_dir/eco
file mkdir $folder
set block [ord::get_db_block]
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock $clock_layers

# start state, for the figures of the change
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_count [dict size $start_cells]
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "start cells: $start_count"

# Fillers go while the new cells are legalized, and the routes of every net that the patch touches
# are updated at the end of the edit session.
remove_fillers
global_route -start_incremental

# Start cells stay where they are through every edit, legalization and repair of the stage.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# The database keeps the escapes of the netlist's brackets in its names.
proc find_instance {name} {
    return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

# net of an output pin of a start cell, made if the pin had none
proc output_net {name pin} {
    set inst [find_instance $name]
    if {$inst eq "NULL"} { error "output_net: no instance $name" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco1_open_[incr ::opened]]
        $iterm connect $net
    }
    set net [nearest_copy $net]
    lappend ::touched_nets [$net getName]
    return [sta_net $net]
}

# A signal that repeaters carry across the die is taken from the copy nearest to the changed registers.
proc nearest_copy {net} {
    lassign $::patch_center x y
    set best $net
    set nets [list $net]
    set distance {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [driver_of $net]
        if {$driver ne {}} {
            lassign [$driver getLocation] driver_x driver_y
            set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance eq {} || $d < $distance} {
                set best $net
                set distance $d
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return $best
}

proc sta_net {net} {
    set found [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {[llength $found] != 1} { error "no single timing net for [$net getName]" }
    return $found
}

# Inputs reach the logic through the buffer beside their pin. An input that release 1.1 left unread
# gets such a buffer now.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "port_net: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set first [expr {[llength $loads] ? [[lindex $loads 0] getInst] : {}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        set buffered [[$first findITerm X] getNet]
        lappend ::touched_nets [$buffered getName]
        return [sta_net $buffered]
    }
    if {[llength $loads]} { error "port_net: $name has [llength $loads] loads and no single input buffer" }
    set index [incr ::port_buffers]
    set buffer [make_instance eco1_input_$index $::port_buffer]
    set buffered [make_net eco1_input_net_$index]
    connect_pin [sta_net $net] eco1_input_$index/A
    connect_pin $buffered eco1_input_$index/X
    set box [$bterm getBBox]
    dict set ::pin_places eco1_input_$index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ::touched_nets [$net getName]
    return $buffered
}

# A new register takes the scan, clock and reset nets of the register of its name with the highest
# bit, and joins the scan chain right after it. Its clock net is a leaf of that register's tree with
# room under the fan-out limit, nearest to it.
proc new_register {name cell} {
    set stem [string map {[ \\[} [regsub {\[[0-9]+\]\$.*$} $name {}]]
    set sibling {}
    set highest -1
    foreach inst [$::block getInsts] {
        set other [$inst getName]
        if {[string first "$stem\\\[" $other] != 0} continue
        if {![regexp {^\\\[([0-9]+)\\\]\$} [string range $other [string length $stem] end] - bit]} continue
        if {$bit > $highest} {
            set sibling $inst
            set highest $bit
        }
    }
    if {$sibling eq {}} { error "new_register: no register like $name" }
    set scan_cell [dict get $::scan_cells $cell]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $scan_cell] [string map {[ \\[ ] \\]} $name]]
    set output [odb::dbNet_create $::block eco1_register_[incr ::registers]]
    dict set ::register_by_name [regsub {\$.*$} $name {}] $inst
    [$inst findITerm Q] connect $output
    foreach pin {RESET_B SCE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend ::touched_nets [$net getName]
    }
    if {[dict exists $::register_clocks $sibling]} {
        dict set ::register_clocks $inst [dict get $::register_clocks $sibling]
    } else {
        dict set ::register_clocks $inst [[$sibling findITerm CLK] getNet]
    }

    # chain: sibling, the new registers in order, then the sibling's old successor
    set previous [expr {[info exists ::chain_tail] ? $::chain_tail : $sibling}]
    set link [[$previous findITerm Q] getNet]
    set successor {}
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend successor $iterm }
    }
    if {[llength $successor] != 1} { error "new_register: [$previous getName] feeds [llength $successor] scan inputs" }
    set successor [lindex $successor 0]
    set ::chain_successors [list [[$successor getInst] getName]]
    $successor disconnect
    [$inst findITerm SCD] connect $link
    $successor connect $output
    set ::chain_tail $inst
    lappend ::touched_nets [$link getName] [$output getName]
    dict set ::near $inst [expr {[dict exists $::near $sibling] ? [dict get $::near $sibling] : $sibling}]
}

proc clock_leaf {net inst} {
    lassign [$inst getLocation] x y

    # up the tree's buffers to its root, then every net below it that clocks registers
    while 1 {
        set driver [driver_of $net]
        if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set best {}
    set distance {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        if {!$sinks || $loads >= $::clock_leaf_sinks} continue
        lassign [[driver_of $net] getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance eq {} || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$best eq {}} { error "clock_leaf: no leaf of the tree has room" }
    return $best
}

# A changed register takes the patch's net on its data input.
proc take_data_pin {name net} {
    set inst [find_instance $name]
    dict set ::changed_registers [$inst getName] 1
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::touched_nets [$old getName] }
    $iterm disconnect
    connect_pin $net [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
}

# registers by the names of the RTL, without the synthesis suffix
set register_by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set register_by_name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}
proc register_instance {name} {
    if {![dict exists $::register_by_name $name]} { error "no register $name" }
    return [dict get $::register_by_name $name]
}

# middle of the registers that the patch changes most
set sum_x 0
set sum_y 0
set count 0
dict for {name inst} $register_by_name {
    foreach pattern $eco1_center_registers {
        if {![string match "$pattern\\\[*" $name]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set patch_center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Ports of the module instances join what the port map names: a register's output, a net shared
# between the instances, a register's present data input (kept), or a register's new data input.
proc port_entry {instance port} {
    set base [regsub {\[[0-9]+\]$} $port {}]
    set bit [expr {[regexp {\[([0-9]+)\]$} $port - index] ? $index : {}}]
    set entry [dict get [dict get $::eco1_ports $instance] $base]
    lassign $entry kind name pin
    if {$bit ne {} && $kind in {register kept data}} { set name "$name\[$bit\]" }
    if {$bit ne {} && $kind eq "net"} { set name "${name}_$bit" }
    return [list $kind $name $pin]
}

proc shared_net {name} {
    set net [$::block findNet eco1_$name]
    if {$net eq "NULL"} { return [make_net eco1_$name] }
    return [sta_net $net]
}

proc module_input {instance port} {
    lassign [port_entry $instance $port] kind name pin
    switch $kind {
        register { return [output_net [string map {\\ {}} [[register_instance $name] getName]] $pin] }
        net { return [shared_net $name] }
        kept {
            set net [[[register_instance $name] findITerm D] getNet]
            lappend ::touched_nets [$net getName]
            return [sta_net $net]
        }
    }
    error "module_input: $instance $port is $kind"
}

proc module_output {instance port} {
    lassign [port_entry $instance $port] kind name pin
    switch $kind {
        net { return [shared_net $name] }
        data {
            set net [shared_net next_[regsub -all {[^A-Za-z0-9]} $name _]]
            lappend ::module_data [list [[register_instance $name] getName] $net]
            return $net
        }
    }
    error "module_output: $instance $port is $kind"
}

set touched_nets {}
set register_clocks {}
set changed_registers {}
set chain_successors {}
set module_data {}
puts "changed registers around [expr {[lindex $patch_center 0] / 1000.0}] [expr {[lindex $patch_center 1] / 1000.0}] um"
source $::env(PATCH)
foreach data $module_data {
    take_data_pin [string map {\\ {}} [lindex $data 0]] [lindex $data 1]
}

# A start net that the patch's loads take over the fan-out limit gets a buffer for the new loads, and
# for as many of its own as the limit needs.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set new_loads {}
    set start_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {[dict exists $start_cells [[$iterm getInst] getName]]} { lappend start_loads $pin } else { lappend new_loads $pin }
    }
    set loads [expr {[llength $new_loads] + [llength $start_loads]}]
    if {$loads <= $clock_leaf_sinks || ![llength $new_loads]} continue
    set moved [expr {max(0, [llength $start_loads] + 1 - $clock_leaf_sinks)}]
    set pins [concat $new_loads [lrange $start_loads 0 [expr {$moved - 1}]]]
    insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell $fanout_buffer -buffer_name eco1_fanout -net_name eco1_fanout_net
    puts "fan-out buffer on $name: [llength $pins] of $loads loads"
}

# gates that feed nothing any more, swept until none is left
set swept {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        if {[string match eco1_* [$inst getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend swept [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } else {
                lappend touched_nets [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    }
}
puts "swept gates: [llength $swept]"
set channel [open $folder/swept.txt w]
puts $channel [join [lsort $swept] \n]
close $channel

# new cells where their pins are: each at the mean of the placed pins on its nets, repeated so that
# cells between new cells settle between their ends
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}

# A cell that drives a register's data input stands beside that register, since the register's own
# late paths run through it.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $start_cells [$register getName]]} {
                dict set near $inst $register
            }
        }
    }
}
foreach inst $new_cells {
    if {[dict exists $pin_places [$inst getName]]} {
        lassign [dict get $pin_places [$inst getName]] x y
    } elseif {[dict exists $near $inst]} {
        lassign [[dict get $near $inst] getLocation] x y
    } else {
        set x {}
    }
    dict set places $inst [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $pin_places [$inst getName]] || [dict exists $near $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $places $peer]} {
                    lassign [dict get $places $peer] x y
                    if {$x eq {}} continue
                } else {
                    lassign [$peer getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
# Each new cell takes the free sites nearest to its place, the widest first, around the cells that stay.
proc place_new_cells {cells places folder} {
    set channel [open $folder/layout.txt w]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        puts $channel "row [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[[$row getSite] getWidth] / 1000.0}] [$row getOrient]"
    }
    set moving [dict create]
    foreach inst $cells { dict set moving $inst 1 }
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![dict exists $moving $inst]} { lappend boxes [$inst getBBox] }
    }
    foreach blockage [$::block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach region [$::block getRegions] { lappend boxes {*}[$region getBoundaries] }
    foreach box $boxes {
        puts $channel "taken [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
    }
    close $channel
    set channel [open $folder/new_cells.txt w]
    foreach inst $cells {
        lassign [dict get $places $inst] x y
        puts $channel "[$inst getName] [expr {[[$inst getMaster] getWidth] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    close $channel
    puts [exec python3 $::flow_dir/bullace_mrx_eco1/free_sites.py $folder/layout.txt $folder/new_cells.txt $folder/places.tcl]
    source $folder/places.tcl
}

foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    if {$x eq {}} { error "no place for [$inst getName]" }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The placer spreads the new cells for short wires into the free room with the start cells held, and
# each then takes the free sites nearest to where the placer left it.
proc spread_new_cells {folder} {
    set cells {}
    set places {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} { lappend cells $inst }
    }

    # the patch's logic kept to a window around the changed registers while it is spread
    lassign $::patch_center x y
    set half [expr {int($::eco1_window * 1000)}]
    set region [odb::dbRegion_create $::block eco1_window]
    odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    set group [odb::dbGroup_create $region eco1_window]
    foreach inst $cells {
        if {![dict exists $::pin_places [$inst getName]]} { $group addInst $inst }
    }
    # cells placed beside a register or a pin stay where they are while the others are spread
    set firm {}
    foreach inst $cells {
        if {[dict exists $::near $inst] || [dict exists $::pin_places [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend firm $inst
        }
    }
    global_placement -incremental -skip_io -density $::eco1_density
    foreach inst $firm { $inst setPlacementStatus PLACED }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    return $cells
}

proc legalize_new_cells {folder} {
    set cells {}
    set places {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            lappend cells $inst
            dict set places $inst [$inst getLocation]
        }
    }
    if {$::eco1_legalizer eq "dpl"} {
        # Cells that stand beside a register take the free sites nearest to it first, and stay there
        # while the legalizer places the rest.
        set beside {}
        set beside_places {}
        foreach inst $cells {
            if {[dict exists $::near $inst]} {
                lappend beside $inst
                dict set beside_places $inst [[dict get $::near $inst] getLocation]
            }
        }
        if {[llength $beside]} { place_new_cells $beside $beside_places $folder }
        foreach inst $beside { $inst setPlacementStatus FIRM }
        detailed_placement
        foreach inst $beside { $inst setPlacementStatus PLACED }
    } else {
        place_new_cells $cells $places $folder
    }
    return $cells
}
spread_new_cells $folder
legalize_new_cells $folder

# A new register's clock is the nearest leaf of its neighbour's tree with room under the fan-out limit.
dict for {inst net} $register_clocks {
    set leaf [clock_leaf $net $inst]
    [$inst findITerm CLK] connect $leaf
    lappend touched_nets [$leaf getName]
}

# The patch is sized and buffered with every start cell held, then placed again among them.
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -format end -group_path_count 20 > $folder/patch_setup_placed.rpt
set touched [dict create]
foreach name $touched_nets { dict set touched $name 1 }
set held_objects {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} { lappend held_objects $inst }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} { lappend held_objects $net }
}
# The muxes in front of the counters stay as synthesis sized them, the least delay on the counters' own
# late paths.
foreach inst [$block getInsts] {
    if {[string match {u_*_take_cell_*} [$inst getName]]} { lappend held_objects $inst }
}
foreach object $held_objects { $object setDoNotTouch 1 }
for {set round 1} {$round <= $eco1_repair_rounds} {incr round} {
    repair_design
    if {$eco1_repair_options ne "none"} { repair_timing -setup -setup_margin $eco1_setup_margin {*}$eco1_repair_options }
    set new_cells [legalize_new_cells $folder]
    estimate_parasitics -placement
    report_worst_slack -max
}
foreach object $held_objects { $object setDoNotTouch 0 }

# the start cells held, the legalizer must find nothing to move
detailed_placement
set channel [open $folder/new_cells.tsv w]
puts $channel "cell\tmaster\tx_um\ty_um"
foreach inst $new_cells {
    lassign [$inst getLocation] placed_x placed_y
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[expr {$placed_x / 1000.0}]\t[expr {$placed_y / 1000.0}]"
}
close $channel
puts "new cells: [llength $new_cells]"

# Hold on the registers that the patch feeds is mended by delay cells at their inputs, chosen by how
# far each input misses.
proc patch_endpoints {} {
    set pins {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && ![dict exists $::changed_registers $name]} continue
        if {![[$inst getMaster] isSequential]} continue
        foreach pin {D SCD} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins [get_pins [string map {[ \\[ ] \\]} $name]/$pin] }
        }
    }
    foreach successor $::chain_successors { lappend pins [get_pins [string map {[ \\[ ] \\]} $successor]/SCD] }
    return $pins
}

proc mend_hold {margin folder} {
    # The delay goes before the first input of a new cell on the path, where only the short path from an
    # early register passes, rather than at the register, where the long paths arrive too.
    set mended 0
    set done {}
    foreach path [find_timing_paths -path_delay min -to [patch_endpoints] -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        foreach point [get_property $path points] {
            set candidate [get_property $point pin]
            if {[get_property $candidate direction] ne "input"} continue
            set owner [$::block findInst [get_full_name [get_cells -of_objects $candidate]]]
            if {$owner ne "NULL" && ![dict exists $::start_cells [$owner getName]]} {
                set pin $candidate
                break
            }
        }
        set name [get_full_name $pin]
        if {[dict exists $done $name]} continue
        dict set done $name 1
        set miss [expr {$margin - [get_property $path slack]}]
        set cell [expr {$miss > 0.4 ? "sg13g2_dlygate4sd3_1" : $miss > 0.15 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco1_hold -net_name eco1_hold_net
        incr mended
    }
    if {$mended} { legalize_new_cells $folder }
    return $mended
}

set hold_cells [mend_hold $eco_hold_margin $folder]
estimate_parasitics -placement
puts "hold cells before routing: $hold_cells"

# timing of the patch on estimated wires
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -format end -group_path_count 20 > $folder/patch_setup.rpt
report_checks -path_delay min -to [patch_endpoints] -format end -group_path_count 40 > $folder/patch_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -fields {slew cap fanout} > $folder/patch_setup_path.rpt
report_worst_slack -max
report_worst_slack -min

# routes of every net that the patch touched or made
proc route_patch {folder top_layer} {
    set nets {}
    foreach name [lsort -unique $::touched_nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    set rerouted 0
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer -output_drc $folder/drc_patch.rpt -verbose 1
    return $rerouted
}
set rerouted [route_patch $folder $top_layer]
puts "nets routed again: $rerouted"

# antennas of the new wires, then hold on extracted wires, each round routed again
check_antennas -report_file $folder/antenna_first.rpt
if {[file size $folder/antenna_first.rpt]} {
    global_route -start_incremental
    repair_antennas -ratio_margin 30
    legalize_new_cells $folder
    route_patch $folder $top_layer
}

# hold of the patch on extracted wires, mended by delay cells, each round routed again
proc hold_rounds {folder top_layer} {
    set cells 0
    for {set round 1} {$round <= 2} {incr round} {
        extract_parasitics -ext_model_file [dict get $::extraction_rules fast]
        global_route -start_incremental
        set mended [mend_hold $::eco_hold_margin $folder]
        puts "hold cells on routed wires, round $round: $mended"
        if {!$mended} {
            global_route -end_incremental
            break
        }
        route_patch $folder $top_layer
        incr cells $mended
    }
    return $cells
}
incr hold_cells [hold_rounds $folder $top_layer]

# Setup of the patch on extracted wires, with the start cells held, repaired and routed again in
# rounds that are kept only where they gain, then hold once more.
source $::env(ROUTED_REPAIR)
for {set round 1} {$round <= $eco1_routed_rounds} {incr round} {
    foreach object $held_objects { $object setDoNotTouch 1 }
    repair_on_routes $eco1_routed_setup_margin -1.0 [dict get $extraction_rules slow] {} $top_layer
    foreach object $held_objects { $object setDoNotTouch 0 }
    extract_parasitics -ext_model_file [dict get $extraction_rules slow]
    report_worst_slack -max
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells -quiet {u_count_take_* u_busy_take_* u_resync_take_* u_cut_take_* eco1_*}]] -format end -group_path_count 20 > $folder/patch_setup_routed.rpt
incr hold_cells [hold_rounds $folder $top_layer]
check_antennas -report_file $folder/antenna.rpt

# filler, then the router's own check of the whole layout
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]] && [lindex [dict get $start_cells [$inst getName]] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement [cell_list filler]
check_placement -verbose
drt::check_drc -output_file $folder/drc.rpt

# nominal parasitics for the views and flat timing, then each corner on its own extraction
extract_parasitics -ext_model_file [dict get $extraction_rules typ]
write_spef $folder/$level.spef
read_corner_parasitics $folder
save_stage eco
report_worst_slack -min >> $folder/summary.rpt
report_checks -path_delay min -group_path_count 3 -format end > $folder/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
write_verilog $folder/$level.v

# figures of the change against the start
set added 0
set resized 0
set moved 0
set resized_cells {}
set moved_cells {}
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr added }
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_cells $name] master location
    if {[string match sg13g2_fill_* $master]} continue
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        lappend resized_cells "$name $master [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location} {
        incr moved
        lappend moved_cells "$name $master [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
    }
}
foreach {file lines} [list resized.txt $resized_cells moved.txt $moved_cells] {
    set channel [open $folder/$file w]
    puts $channel [join $lines \n]
    close $channel
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $kept $name] && ![string match sg13g2_fill_* [lindex [dict get $start_cells $name] 0]]} { incr removed }
}
set channel [open $folder/change.rpt w]
puts $channel "cells added $added"
puts $channel "cells removed $removed"
puts $channel "cells swept [llength $swept]"
puts $channel "cells resized $resized"
puts $channel "cells moved $moved"
puts $channel "hold cells $hold_cells"
puts $channel "nets routed again $rerouted"
close $channel
puts [exec cat $folder/change.rpt]
