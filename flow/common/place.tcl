source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/floorplan/floorplan.odb
read_constraints

# global placement
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
source $flow_dir/common/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
save_stage global_place

# repair at the slow corner
estimate_parasitics -placement
# a buffer at every port, so that the boundary sees one cell whatever the logic behind it
if {$port_buffers} { buffer_ports -inputs -outputs }
repair_design
# A level whose rows are full limits setup repair to the cells of failing paths (place_repair_options).
set repair_options [expr {[info exists place_repair_options] ? $place_repair_options : {}}]
repair_timing -setup -setup_margin $place_setup_margin {*}$repair_options
join_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/electrical.rpt
