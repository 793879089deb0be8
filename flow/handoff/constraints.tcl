source [file join [file dirname [info script]] .. common load.tcl]

# constraints of one mode as signed off, with the port budgets fixed to this layout's reference pins
read_db $build_dir/eco/eco.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/$level/$::env(MODE).sdc
# an ECO level's own constraints, read after the design's
if {[info exists ::env(EXTRA_SDC)]} {
    foreach path $::env(EXTRA_SDC) { read_sdc $path }
}
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUTPUT)
