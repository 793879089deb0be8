# sram rows
# The channel store and factor bank A sit along the north edge with their pins, on the lower edge of the
# macro, facing the pipes in the middle band; bank B is mirrored under bank A so that its pins face north.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

set channel_sram [instance_of $sram_master $channel_sram_pattern]
set bank_a [lmap pattern $bank_a_patterns { instance_of $sram_master $pattern }]
set bank_b [lmap pattern $bank_b_patterns { instance_of $sram_master $pattern }]
set sram_width [expr {[[$channel_sram getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[$channel_sram getMaster] getHeight] / 1000.0}]

set north_y [expr {$core_top - $sram_height}]
set x $north_row_x
foreach inst [list $channel_sram {*}$bank_a] {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    lappend north_x $x
    set x [expr {$x + $sram_width + $sram_halo}]
}
foreach inst $bank_b x [lrange $north_x 1 end] {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
}

# halos
foreach inst [masters_of $sram_master] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0, [$box xMin] / 1000.0 - $sram_halo)}] [expr {max(0, [$box yMin] / 1000.0 - $sram_halo)}] \
        [expr {min($die_width, [$box xMax] / 1000.0 + $sram_halo)}] [expr {min($die_height, [$box yMax] / 1000.0 + $sram_halo)}]]
}

# pins
# Tone, configuration, reset and scan pins face the corner turn on the west edge, with the clock in the
# middle of it; result pins face the result merge on the east edge.
source $flow_dir/common/pins.tcl

# power grid
# Cells take their supply from Metal1 rails joined to TopMetal1 straps, which are also the block's pins.
# The SRAMs bring their supplies up on Metal4, so Metal5 straps cross them and join TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
