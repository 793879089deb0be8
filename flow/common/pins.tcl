# pins by side
set block [ord::get_db_block]
set edges [dict create west left east right north top south bottom]
set layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical south $pin_layer_vertical]

dict for {name place} $fixed_pins {
    lassign $place side along
    set location [dict get [dict create west [list 0 $along] east [list $die_width $along] \
        south [list $along 0] north [list $along $die_height]] $side]
    place_pin -pin_name $name -layer [dict get $layers $side] -location $location -force_to_die_boundary
}

set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $fixed_pins $name]} continue
    dict lappend groups [side_of $name] $name
}
dict for {side names} $groups {
    lassign [dict get $pin_spans $side] begin end
    set_io_pin_constraint -pin_names $names -region [dict get $edges $side]:$begin-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2.0
