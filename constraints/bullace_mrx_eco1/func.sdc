# counts taken by a write, read after the top's functional constraints
# The AXI registers that hold a counter write are clocked by the AXI clock, which rises only on the
# core edges where axi_clock_high rises, so they change on no other core edge. The counters choose
# the outcome that uses them only on those edges (take_edge, from axi_clock_high, stays timed in one
# cycle), and on every other core edge take an outcome that does not depend on them, so each value is
# used two core cycles after it was loaded. The hold check stays on the launching edge.
set take_sources [get_cells {u_axi_config.write_done* u_axi_config.write_word* u_axi_config.write_value* u_axi_config.write_strobe*}]
set take_counters [get_cells {u_sample_input.cut_drops* u_sample_input.resync_count* u_corner_turn.busy_drops*}]
set_multicycle_path 2 -setup -end -from $take_sources -to $take_counters
set_multicycle_path 1 -hold -end -from $take_sources -to $take_counters
