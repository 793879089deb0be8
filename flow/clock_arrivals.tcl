# Clock arrivals of a routed top at the slow corner, with the sign-off run's parasitics, for the designed
# arrivals that placement is given (placement_clock_arrivals in flow/bullace_mrx/setup.tcl): each FFT
# clock gate's clock pin, the mean of the top's register clock pins and each partition's clock pin.
# SIGNOFF_DIR names the sign-off run's folder (its layout and parasitics), PARTITION_LIB the partition's
# slow view and SDC the top's functional constraints.
set folder $::env(SIGNOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/libs.ref/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_liberty $::env(PARTITION_LIB)
read_db $folder/layout/final.odb
read_spef $folder/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_fft*.gate.gate $name]} continue
    puts [format "%-44s %.3f" $name/CLK [get_property [get_pins $name/CLK] arrival_max_rise]]
}
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20} continue
    set total [expr {$total + $arrival}]
    incr count
}
puts [format "%-44s %.3f (%d pins)" "top registers, mean" [expr {$total / $count}] $count]
foreach pin [get_pins u_partition*/clk] {
    puts [format "%-44s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
