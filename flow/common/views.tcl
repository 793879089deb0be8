source [file join [file dirname [info script]] load.tcl]

# the routed partition as the top sees it, one corner a session, so that no corner's delays leak
# into another's view
read_db $build_dir/eco/eco.odb
set folder $build_dir/views
file mkdir $folder

# timed without the boundary drivers, which the top replaces with its own cells
set channel [open $flow_dir/../constraints/$level/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set channel [open $folder/view_$corner.sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $folder/view_$corner.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $folder/$corner.spef
read_spef $folder/$corner.spef

if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $folder/$level.lef }
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
