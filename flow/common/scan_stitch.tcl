# scan chains by location
# The flip-flops are taken in a serpentine over rows of bands, west to east and back, each shift segment as
# one unit, and the order is cut into chains of about equal length between units. Each chain runs from a free
# scan_in port to a scan_out port that the RTL ties low. Within a chain the units of each clock branch are
# taken together, and a hop from one branch to another passes a lockup latch.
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

# clock branches
# A register's branch is the source of the clock at its clock pin, through buffers and inverters: the clk
# port, a clock gate, the AXI clock mux or a divider. The clock structure of the top also feeds the
# dividers and the result merge's fences (merge_fences) from trunks of their own, so these are branches
# too.
proc clock_source {net} {
    while {![llength [$net getBTerms]]} {
        set inst [driver_of $net]
        if {$inst eq {}} { return [$net getName] }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc branch_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists ::clock_branch_cache($name)]} { return $::clock_branch_cache($name) }
    set branch [clock_source [[$inst findITerm CLK] getNet]]
    foreach pattern [expr {[info exists ::clock_dividers] ? $::clock_dividers : {}}] {
        if {[string match $pattern $name]} { set branch $name }
    }
    set group [$inst getGroup]
    if {[info exists ::merge_fences] && $group ne "NULL" && [$group getName] in $::merge_fences} {
        append branch " [lindex $::merge_fences 0]"
    }
    set ::clock_branch_cache($name) $branch
}

# Whether a unit's last register may not drive a lockup latch (the first stage of a synchronizer, which
# the crossings check then sees read twice), or may not end a chain (that stage, whose output the shift
# would sample, or a divider, whose clock comes from the head of the tree, 1.8 ns ahead of the other
# registers that drive a scan output).
proc first_stage {unit} {
    string match $::synchronizer_first_stage_pattern [string map {\\ {}} [[lindex $unit end] getName]]
}
proc chain_end_avoided {unit} {
    set last [string map {\\ {}} [[lindex $unit end] getName]]
    set avoided [first_stage $unit]
    foreach pattern [expr {[info exists ::clock_dividers] ? $::clock_dividers : {}}] {
        if {[string match $pattern $last]} { set avoided 1 }
    }
    return $avoided
}

proc crossings {units} {
    set count 0
    foreach unit [lrange $units 0 end-1] next [lrange $units 1 end] {
        if {[branch_of [lindex $unit end]] ne [branch_of [lindex $next 0]]} { incr count }
    }
    return $count
}

# scan wire from one unit to the next, in dbu
proc hop {unit next} {
    lassign [[lindex $unit end] getLocation] x0 y0
    lassign [[lindex $next 0] getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
proc hop_length {units} {
    set length 0
    foreach unit [lrange $units 0 end-1] next [lrange $units 1 end] { incr length [hop $unit $next] }
    expr {$length / 1000}
}
proc longest_crossing {units} {
    set longest 0
    foreach unit [lrange $units 0 end-1] next [lrange $units 1 end] {
        if {[branch_of [lindex $unit end]] ne [branch_of [lindex $next 0]]} { set longest [expr {max($longest, [hop $unit $next])}] }
    }
    expr {$longest / 1000}
}

# Each branch's units are taken together, in serpentine order, so that a chain changes branch only where
# one run of units ends. The largest branch of a chain gives its first run, and every other branch's run,
# forwards or backwards, goes where it adds the least scan wire. The hop into and out of a run then stays
# short, which matters because the functional mode times the path from a lockup latch to the next scan
# input over half a cycle. A first synchronizer stage is never followed by another branch, and no chain
# ends on a unit that may not end it.
proc order_by_branch {units} {
    set runs [dict create]
    foreach unit $units { dict lappend runs [branch_of [lindex $unit 0]] $unit }
    set runs [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [dict values $runs]]
    set runs [lmap run $runs {
        if {[llength $run] > 1 && [first_stage [lindex $run end]]} {
            set run [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
        }
        if {[llength $run] > 1 && [first_stage [lindex $run 0]]} {
            set run [lreplace $run 0 1 [lindex $run 1] [lindex $run 0]]
        }
        set run
    }]
    set sequence [lindex $runs 0]
    if {[llength $sequence] > 1 && [chain_end_avoided [lindex $sequence end]]} {
        set sequence [lreplace $sequence end-1 end [lindex $sequence end] [lindex $sequence end-1]]
    }
    foreach run [lrange $runs 1 end] {
        set best {}
        foreach candidate [list $run [lreverse $run]] {
            set first [lindex $candidate 0]
            set last [lindex $candidate end]
            for {set position 0} {$position <= [llength $sequence]} {incr position} {
                set cost 0
                if {$position > 0} {
                    set before [lindex $sequence $position-1]
                    if {[first_stage $before]} continue
                    incr cost [hop $before $first]
                }
                if {$position < [llength $sequence]} {
                    set after [lindex $sequence $position]
                    if {[first_stage $last]} continue
                    incr cost [hop $last $after]
                    if {$position > 0} { incr cost [expr {-[hop $before $after]}] }
                } elseif {[chain_end_avoided $last]} continue
                if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $position $candidate] }
            }
        }
        if {$best eq {}} { error "scan stitch: no place in the chain for the run of [[lindex $run 0 0] getName]" }
        lassign $best cost position candidate
        set sequence [linsert $sequence $position {*}$candidate]
    }
    return $sequence
}

# Lockup latch beside the launching register, transparent while its clock is low, so that the bit launched
# at a rising edge reaches the next register's scan input half a cycle later and holds there over the
# next rising edge at the other branch. It joins the register's fence, whose clock branch it must share.
proc lockup_latch {launch} {
    set block [ord::get_db_block]
    set index [incr ::lockup_latches]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_latch_$index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$index]
    set high [odb::dbNet_create $block scan_lockup_tie_${index}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$launch findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    set output [odb::dbNet_create $block scan_lockup_latch_${index}_q]
    [$latch findITerm Q] connect $output
    lassign [$launch getLocation] x y
    set group [$launch getGroup]
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $inst }
    }
    return $output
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

set lockup_latches 0
set serpentine_crossings 0
set serpentine_length 0
set grouped_length 0
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set units [lindex $chains $chain]
    if {![llength $units]} { error "scan stitch: chain $chain is empty" }
    incr serpentine_crossings [crossings $units]
    incr serpentine_length [hop_length $units]
    set units [order_by_branch $units]
    incr grouped_length [hop_length $units]
    set longest [expr {max($longest, [longest_crossing $units])}]

    set previous [[lindex $free_inputs $chain] getNet]
    set members 0
    set latches 0
    set launch {}
    foreach unit $units {
        if {$launch ne {} && [branch_of $launch] ne [branch_of [lindex $unit 0]]} {
            if {[first_stage [list $launch]]} { error "scan stitch: the synchronizer stage [$launch getName] ends the run of its branch" }
            set previous [lockup_latch $launch]
            incr latches
        }
        set data [[lindex $unit 0] findITerm SCD]
        $data disconnect
        $data connect $previous
        set launch [lindex $unit end]
        set previous [[$launch findITerm Q] getNet]
        incr members [llength $unit]
    }
    set port [lindex $free_outputs $chain]
    set old [$port getNet]
    $port connect $previous
    remove_unread $old
    puts "scan chain [$port getName]: $members flip-flops in [llength $units] units from [[lindex $free_inputs $chain] getName], $latches lockup latches"
}
puts "scan stitch: $serpentine_crossings changes of clock branch in serpentine order, $lockup_latches after ordering by branch, each with a lockup latch"
puts "scan stitch: $serpentine_length um between units in serpentine order, $grouped_length um after ordering, longest change of branch $longest um"
