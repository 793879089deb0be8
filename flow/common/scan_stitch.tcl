# scan chains by location
# The flip-flops are taken in a serpentine over rows of bands, west to east and back, and the order is cut
# into chains of equal length; each chain runs from a free scan_in port to a scan_out port that the RTL ties low.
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

set flops [masters_of sg13g2_sdfrbp*]
set core [$block getCoreArea]
set bands [expr {max(1, int(sqrt([llength $flops] / 200.0)))}]
set band_height [expr {double([$core dy]) / $bands}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
}
set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
set length [expr {int(ceil([llength $order] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain may not end on the first stage of a synchronizer, whose output the shift would sample.
    if {[string match $synchronizer_first_stage_pattern [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [[lindex $free_inputs $chain] getNet]
    foreach inst $members {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [lindex $free_outputs $chain]
    set old [$port getNet]
    $port connect $previous
    remove_unread $old
    puts "scan chain [$port getName]: [llength $members] flip-flops from [[lindex $free_inputs $chain] getName]"
}
