source [file join [file dirname [info script]] .. common load.tcl]

# LEF abstract and timing model of one corner, from the final database and that corner's extraction
read_db $build_dir/eco/eco.odb
set folder $::env(HANDOFF_DIR)

# The model is timed without the port drivers, since write_timing_model would count the clock port's
# driver into every arc and the chip drives the ports with cells of its own.
set channel [open $folder/${level}_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set view_sdc $::env(LOG_DIR)/view_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $view_sdc
read_spef $folder/${level}_[dict get {slow max typ typ fast min} $corner].spef

if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $folder/$level.lef }
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
