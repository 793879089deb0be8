# core clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# the tester holds test_mode low, so the resets come through their register stages
set_case_analysis 0 [get_ports test_mode]
# scan enable stays low in operation, so every register takes its functional data
set_case_analysis 0 [get_ports scan_en]

# boundary drivers and loads
# The top drives every partition input from a register or a buffer placed beside the pin, one size
# below its own port driver, and loads every output with one register input about 40 um away.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# boundary budgets, half of the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_inputs [get_ports {rst_n tone_valid tone_first tone_pilot tone_restart tone_column* tone_index* tone_data* cfg_* result_ready scan_in*}]
set boundary_outputs [get_ports {tone_ready result_valid result_last result_data* scan_out*}]
set_input_delay {*}$outside -max 3.333 $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max 3.333 $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs
