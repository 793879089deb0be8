# counts taken by a write, read after the top's functional constraints
# The AXI registers that hold a counter write load on the rising edges of the AXI clock, and the
# counters choose the outcome that uses them only on the core edges where the AXI clock rises
# (take_edge, which axi_clock_high drives and which stays timed in one cycle). On every other core edge
# the counters take an outcome that does not depend on these registers, so each value is used two core
# cycles after it was loaded. The hold check stays on the launching edge. The testbench asserts that
# these registers never change on a core edge where the AXI clock falls.
set take_sources [get_cells {u_axi_config.write_done* u_axi_config.write_word* u_axi_config.write_value* u_axi_config.write_strobe*}]
set take_counters [get_cells {u_sample_input.cut_drops* u_sample_input.resync_count* u_corner_turn.busy_drops*}]
set_multicycle_path 2 -setup -end -from $take_sources -to $take_counters
set_multicycle_path 1 -hold -end -from $take_sources -to $take_counters
