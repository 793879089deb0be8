source [file join [file dirname [info script]] load.tcl]

set stage $::env(ABSTRACT_STAGE)
read_db $build_dir/$stage/$stage.odb

# The views are timed without the boundary drivers, which the top replaces with its own cells, so the
# constraints are read from a copy without those lines.
set folder $build_dir/abstract
file mkdir $folder
set channel [open $flow_dir/../constraints/$level/func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set channel [open $folder/view.sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $folder/view.sdc
source $tech_dir/layer_rc.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $folder/$level.lef
write_timing_model -library_name ${level}_slow $folder/${level}_slow.lib
