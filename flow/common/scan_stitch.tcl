# scan chains by location
# The flip-flops are taken in a serpentine over rows of bands, west to east and back, each shift segment as
# one unit, and the order is cut into chains of about equal length between units. Each chain runs from a free
# scan_in port to a scan_out port that the RTL ties low.
set block [ord::get_db_block]

# whether a tie cell lies behind a net, through buffers
proc tied {net} {
    set inst [driver_of $net]
    while {$inst ne {} && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    expr {$inst ne {} && [string match sg13g2_tie* [[$inst getMaster] getName]]}
}

# cells left driving nothing once a scan output is taken over, and their nets
proc remove_unread {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    set inst [driver_of $net]
    odb::dbNet_destroy $net
    if {$inst eq {}} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
}

set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match scan_in* $name] && [llength [$net getITerms]] == 0} { lappend free_inputs $bterm }
    if {[string match scan_out* $name] && [tied $net]} { lappend free_outputs $bterm }
}
set free_inputs [lmap name [lsort -dictionary [lmap bterm $free_inputs { $bterm getName }]] { $block findBTerm $name }]
set free_outputs [lmap name [lsort -dictionary [lmap bterm $free_outputs { $bterm getName }]] { $block findBTerm $name }]
if {[llength $free_inputs] != $scan_chains || [llength $free_outputs] != $scan_chains} {
    error "scan stitch: [llength $free_inputs] free scan inputs and [llength $free_outputs] tied scan outputs for $scan_chains chains"
}

# shift segments: each plain flip-flop follows the register that drives its D
set follower {}
foreach inst [masters_of sg13g2_dfrbp*] {
    set source {}
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq {} || [[$source getMTerm] getName] ne "Q" || ![string match sg13g2_*dfrbp* [[[$source getInst] getMaster] getName]]} {
        error "scan stitch: the plain flip-flop [$inst getName] is not driven by the Q of a flip-flop"
    }
    set driver [[$source getInst] getName]
    if {[dict exists $follower $driver]} { error "scan stitch: $driver drives two plain flip-flops" }
    dict set follower $driver $inst
}

# units of the chain order: every scan flip-flop with the plain flip-flops that follow it, placed at the
# middle of its first and last
set core [$block getCoreArea]
set flops [masters_of sg13g2_sdfrbp*]
set registers 0
set bands [expr {max(1, int(sqrt(([llength $flops] + [dict size $follower]) / 200.0)))}]
set band_height [expr {double([$core dy]) / $bands}]
set keyed {}
foreach inst $flops {
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    incr registers [llength $unit]
    lassign [[lindex $unit 0] getLocation] x0 y0
    lassign [[lindex $unit end] getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
}
if {$registers != [llength $flops] + [dict size $follower]} {
    error "scan stitch: [expr {[llength $flops] + [dict size $follower] - $registers}] plain flip-flops have no scan head"
}
set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]

# chains cut at the unit boundary nearest each multiple of the length
set length [expr {int(ceil($registers / double($scan_chains)))}]
set chains [lrepeat $scan_chains {}]
set count 0
foreach unit $order {
    set chain [expr {min($scan_chains - 1, int(($count + [llength $unit] / 2.0) / $length))}]
    lset chains $chain end+1 $unit
    incr count [llength $unit]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set units [lindex $chains $chain]
    if {![llength $units]} { error "scan stitch: chain $chain is empty" }

    # A chain may not end on the first stage of a synchronizer, whose output the shift would sample, nor on
    # a clock divider, whose clock comes from the head of the tree, 1.8 ns ahead of the other registers
    # that drive a scan output.
    set last [string map {\\ {}} [[lindex $units end end] getName]]
    set avoided [expr {[string match $synchronizer_first_stage_pattern $last]}]
    foreach pattern [expr {[info exists clock_dividers] ? $clock_dividers : {}}] {
        if {[string match $pattern $last]} { set avoided 1 }
    }
    if {$avoided} {
        set units [lreplace $units end-1 end [lindex $units end] [lindex $units end-1]]
    }

    set previous [[lindex $free_inputs $chain] getNet]
    set members 0
    foreach unit $units {
        set data [[lindex $unit 0] findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[[lindex $unit end] findITerm Q] getNet]
        incr members [llength $unit]
    }
    set port [lindex $free_outputs $chain]
    set old [$port getNet]
    $port connect $previous
    remove_unread $old
    puts "scan chain [$port getName]: $members flip-flops in [llength $units] units from [[lindex $free_inputs $chain] getName]"
}
