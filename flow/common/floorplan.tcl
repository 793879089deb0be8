source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_constraints

# outline
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tech_dir/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, keep-outs, pins and grid of the level
source $flow_dir/$level/floorplan.tcl
cut_rows

# scan flip-flops, before the grid
source $flow_dir/common/scan_swap.tcl

repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI

global_connect
pdngen
save_stage floorplan
