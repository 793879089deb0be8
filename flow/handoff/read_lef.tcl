set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)
set report $::env(REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2

# the abstract on the kit's own technology LEF, as the chip reads it
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $folder/$level.lef

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$folder/$level.lef holds no macro $level" }
if {[$master getType] ne "BLOCK"} { error "$level is of class [$master getType], not BLOCK" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# pins, with the layers of their shapes
set channel [open $report w]
puts $channel "size\t$width\t$height"
set signals 0
foreach mterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$master getMTerms]] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    if {![llength $layers]} { error "pin [$mterm getName] of $level has no shape" }
    if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
    puts $channel "pin\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[$mterm getSigType]\t[join [lsort -unique $layers] ,]"
}
close $channel
if {!$signals} { error "$level has no signal pin" }
puts "lef: $level is $width x $height um with [llength [$master getMTerms]] pins"
