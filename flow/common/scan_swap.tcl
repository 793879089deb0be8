# scan swap
# Each flip-flop becomes the scan flip-flop of the same drive with the same pins, its scan enable on the
# scan_en port; the scan data pin holds the flop's own output until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?)_(\d+)$} $master_name - kind drive]} continue
    set scan_master [$db findMaster sg13g2_s${kind}_$drive]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set group [$inst getGroup]
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $scan_inst }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set left [llength [masters_of sg13g2_dfrbp*]]
puts "scan swap: $swapped flip-flops, $left left"
if {$left} { error "$left flip-flops have no scan twin" }
