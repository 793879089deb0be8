# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# test mode takes the resets straight from the pin, as the tester drives them
set_case_analysis 1 [get_ports test_mode]
# scan enable stays high, so that only the shift paths are timed here
set_case_analysis 1 [get_ports scan_en]

# boundary drivers and loads, as in the functional mode
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_inputs [get_ports {rst_n tone_valid tone_first tone_pilot tone_restart tone_column* tone_index* tone_data* cfg_* result_ready scan_in*}]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs
