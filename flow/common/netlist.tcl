source [file join [file dirname [info script]] load.tcl]

# netlist of a stage that writes none of its own
set stage $::env(STAGE)
read_db $build_dir/$stage/$stage.odb
write_verilog $build_dir/$stage/$level.v
