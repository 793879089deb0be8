# core clock
create_clock -name clk -period 6.666 [get_ports clk]

# axi clock, divided by two, and its forwarded copy
# The divided clock is defined on the clock mux after the divider register: the tree builder fails on a
# generated clock at a register's own output.
set axi_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" *axi_clock_mux*]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins -of_objects $axi_clock_mux -filter "direction == output"]
create_generated_clock -name axi_aclk -source [get_pins -of_objects $axi_clock_mux -filter "direction == output"] -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# the tester holds test_mode low, so the resets come through their synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan enable stays low in operation, so every register takes its functional data
set_case_analysis 0 [get_ports scan_en]

# lockup latches of the scan chains
# Each latch drives only the scan data input of the next register of its chain, which scan_en low
# deselects, so its paths are false in this mode. The equivalence check of the last netlist, with
# scan_en low and each latch read as a buffer, proves that no register or output reads them. Timed,
# they would take half a period, since the latch opens on the falling edge, across the 2.4 mm from the
# corner turn to the result merge. The shift mode times them. The latches are placed in layout, so
# synthesis finds none.
set lockup_latches [get_cells -quiet scan_lockup_latch_*]
if {[llength $lockup_latches]} {
    set_false_path -from $lockup_latches
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample port
set sample_inputs [get_ports sample_*]
set_input_delay {*}$outside -max 2.7 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# result port
set result_outputs [get_ports {result_valid result_last result_symbol* result_data*}]
set_input_delay {*}$outside -max 3.0 [get_ports result_ready]
set_input_delay {*}$outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$outside -max 3.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# axi port, against the forwarded clock at its pin
set axi_inputs [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay -clock axi_aclk -max 6.7 $axi_inputs
set_input_delay -clock axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock axi_aclk -max 6.7 $axi_outputs
set_output_delay -clock axi_aclk -min 0.0 $axi_outputs

# asynchronous resets
# rst_n and axi_aresetn change at any time and each is sampled by a two-register synchronizer beside
# its pin, so the wire to the first stage keeps a bound of half a core period and has no hold check.
# Their other paths run only through the test-mode bypasses of the synchronizers and reset stages,
# which test_mode low deselects, so the bound names the first stages.
set reset_first_stages [get_pins -quiet {u_clock_reset.u_core_reset_sync.first_stage*/D u_clock_reset.u_axi_reset_sync.first_stage*/D}]
if {[llength $reset_first_stages] == 2} {
    set_max_delay -ignore_clock_latency 3.333 -from [get_ports {rst_n axi_aresetn}] -to $reset_first_stages
} else {
    set_max_delay -ignore_clock_latency 3.333 -from [get_ports {rst_n axi_aresetn}]
}
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

# scan ports
# they carry no data while scan_en is low, so their budget is kept small enough never to bind the
# layout; the shift mode times them against the tester
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 0.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 0.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
