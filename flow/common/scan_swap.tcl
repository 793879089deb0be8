# scan swap
# Each flip-flop becomes the scan flip-flop of the same drive with the same pins, its scan enable on the
# scan_en port; the scan data pin holds the flop's own output until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [masters_of sg13g2_dfrbp*]

# shift-register segments
# A flip-flop whose D is driven straight by the Q of another flip-flop on the same clock and reset nets
# can stay plain, because that shift path is already its scan path. Each driver takes one such successor,
# and the head of every run stays a scan flip-flop.
set predecessor {}
set successor {}
foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set source {}
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq {} || [[$source getMTerm] getName] ne "Q"} continue
    set driver [$source getInst]
    if {$driver eq $inst || ![string match sg13g2_dfrbp* [[$driver getMaster] getName]]} continue
    if {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
    if {[[$driver findITerm RESET_B] getNet] ne [[$inst findITerm RESET_B] getNet]} continue
    if {[dict exists $successor [$driver getName]]} continue
    dict set successor [$driver getName] [$inst getName]
    dict set predecessor [$inst getName] [$driver getName]
}

# a closed ring has no head, so its first flip-flop found keeps the scan cell
foreach name [dict keys $predecessor] {
    set at $name
    while {[dict exists $predecessor $at]} {
        set at [dict get $predecessor $at]
        if {$at eq $name} {
            dict unset successor [dict get $predecessor $name]
            dict unset predecessor $name
            break
        }
    }
}
set heads 0
foreach name [dict keys $successor] {
    if {![dict exists $predecessor $name]} { incr heads }
}
set segment_flops [dict size $predecessor]
if {$scan_shift_segments} {
    set plain $segment_flops
    puts "scan swap: $segment_flops flip-flops behind $heads segment heads stay plain"
} else {
    set plain 0
    puts "scan swap: $segment_flops flip-flops behind $heads segment heads could stay plain, scan_shift_segments is off"
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    # the chain leaves every flop at Q, so an unloaded Q gets a net
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect [dict get $nets Q]
    }
    if {$scan_shift_segments && [dict exists $predecessor $name]} continue

    regexp {^sg13g2_(dfrbpq?)_(\d+)$} [[$inst getMaster] getName] - kind drive
    set scan_master [$db findMaster sg13g2_s${kind}_$drive]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $scan_inst }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left [llength [masters_of sg13g2_dfrbp*]]
puts "scan swap: $swapped flip-flops, $left left plain"
if {$left != $plain} { error "$left flip-flops are left plain, against $plain in shift segments" }
