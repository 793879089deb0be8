# outline
set die_width 3240.0
set die_height 2160.0
set core_margin 40.0

# The twiddle products missed setup after routing by 0.3 to 0.9 ns with the default effort.
set synthesis_effort high

# units kept apart in synthesis, so that every cell carries its unit's path
set kept_modules {sample_input fft corner_turn result_merge axi_config}

# macros
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $sram_master]
# Each SRAM stands on its side, two to a column, so that wires between the logic columns cross the SRAMs on
# Metal5, whose tracks run across them, rather than on TopMetal1 alone. R90 turns the pins to the east
# edge and R270 to the west edge.
set sram_places [list \
    {*u_fft.stage0.*} 40.32 115.0 R90 \
    {*u_fft.stage1.*} 40.32 817.83 R90 \
    {*u_bank0_frame_a*} 357.5 115.0 R270 \
    {*u_bank0_frame_b*} 357.5 817.83 R270 \
    {*u_bank1_frame_a*} 663.03 115.0 R270 \
    {*u_bank1_frame_b*} 663.03 817.83 R270]
set sram_halo 10.0
set partition_master detect_partition
set partition_x 810.0
set partition_y {40.0 557.5 1095.0 1612.5}

# fences: the result merge in the strip east of the partitions, clocks and resets at the southwest corner
# The strip is cut across into a fence for each partition's queue, beside that partition's result pins,
# and one for the turn and the skid buffer beside the result port. As one fence, each queue was spread
# over the whole 2 mm of the 50 um strip, and global routing ran up to 200 nets up it.
set fences [dict create \
    result_merge_0 {{u_result_merge.partition_queue\\[0\\].* u_reset_result_merge.final_stage\\[0\\]* u_result_merge.taken*\\[0\\]* u_result_merge.taken_data\\[[0-9]\\]* u_result_merge.taken_data\\[[1-3][0-9]\\]*} {3150.0 41.58 3199.68 480.06}} \
    result_merge_1 {{u_result_merge.partition_queue\\[1\\].* u_result_merge.taken*\\[1\\]* u_result_merge.taken_data\\[[4-7][0-9]\\]*} {3150.0 480.06 3199.68 880.74}} \
    result_merge_2 {{u_result_merge.partition_queue\\[2\\].* u_reset_result_merge.final_stage\\[2\\]* u_result_merge.taken*\\[2\\]* u_result_merge.taken_data\\[[89][0-9]\\]* u_result_merge.taken_data\\[1[01][0-9]\\]*} {3150.0 1311.66 3199.68 1700.99}} \
    result_merge_3 {{u_result_merge.partition_queue\\[3\\].* u_reset_result_merge.final_stage\\[3\\]* u_result_merge.taken*\\[3\\]* u_result_merge.taken_data\\[1[2-5][0-9]\\]*} {3150.0 1700.99 3199.68 2116.8}} \
    result_merge {{u_result_merge.* u_reset_result_merge.final_stage\\[1\\]*} {3150.0 880.74 3199.68 1311.66}} \
    clock_reset {{u_clock_reset.* u_core_clock_gate.*} {40.32 41.58 110.0 105.0}}]
# the result merge's fences, whose logic cells follow their registers, the first taking any that reach none
set merge_fences {result_merge result_merge_0 result_merge_1 result_merge_2 result_merge_3}

# pins, first matching pattern wins; spans in um along the edge
set pin_sides [list clk south rst_n south sample_* west result_* east axi_* north * south]
set pin_spans [dict create west {300.0 480.0} east {960.0 1200.0} north {60.0 780.0} south {100.0 780.0}]
set fixed_pins [dict create clk {south 60.0} rst_n {south 72.0}]

# routing layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# wire estimates before routing
# The estimates read the extraction rules. On the global routes of one layout the capacitance of nets
# over 200 um was off by 13.3% at the median and 46.9% at the 95th percentile with the layer values,
# which the layout tool raises again where the routes are crowded, and by 9.2% and 29.4% with the rules.
set estimate_from_rules 1

# placement
# a buffer at every port, beside its pin, in the fence of the logic behind it
set port_buffers 1
# Sizing alone took placement setup from -0.86 to +0.09 ns, and buffering then added about 9,000
# buffers for the last 0.2 ns to a region that was already full, so the top's setup repair only sizes,
# swaps pins, rebuilds logic and removes buffers.
set placement_density 0.70
# cells that global placement leaves on a partition, an SRAM or a blockage move out beside it
set move_off_blocks 1
# repeaters in the channel between partitions 1 and 2 for nets between the top region and the result
# merge, at most this far apart in um
set channel_repeater sg13g2_buf_8
set channel_repeater_spacing 600.0
# cell density allowed in the channel between partitions 1 and 2
set channel_max_density 20
set place_repair_options {-sequence {size swap remap unbuffer}}
# Slew at the registers' clock pins before the tree: the median of the routed layout of commit 22713cc at
# the slow corner (0.075 ns at the top, 0.079 ns in the partition). With none, placement had each launching
# register's clock to output about 0.05 ns short of the routed one.
set placement_clock_transition 0.08
# Designed clock arrivals in ns at the slow corner, against the top's registers at
# placement_register_arrival, read by flow/clock_arrivals.tcl off the routed layout and sign-off
# parasitics of run 14 of the run record Stage margins by design (section Held channel cells and
# repairs on failing paths). The partitions' entry is the top registers' mean less the 0.05 ns by which
# the middle of the partitions' registers lay ahead of the middle of the top's in the clock tree check
# of that layout. The FFT gates sit at the heads of their branches, so with ideal clocks placement saw
# their enables up to 1.4 ns later than the tree puts them, and they lost up to 3.2 ns to the routed
# extraction. An ideal latency on a partition's clock pin counts to the partition's registers, since
# the timer takes the view's own tree off it, so the partitions' entry is the middle arrival at their
# registers, not that at the pin (1.10 ns).
set placement_register_arrival 2.73
set placement_clock_arrivals {
    u_fft.gate.gate/CLK 1.35
    u_fft.stage2.delay_line.gate.gate/CLK 1.57
    u_fft.stage3.delay_line.gate.gate/CLK 1.48
    u_fft.stage4.delay_line.gate.gate/CLK 1.77
    u_fft.stage5.delay_line.gate.gate/CLK 1.79
    u_fft.stage6.delay_line.gate.gate/CLK 1.92
    u_fft.stage7.delay_line.gate.gate/CLK 1.93
    u_partition*/clk 2.68
}
# Nets on these partition pins get repeaters of their own after global placement, at most the spacing
# apart in um, kept from later sizing: the links' tone and configuration outputs and tone_ready, about
# 0.3 to 0.8 mm from the corner turn, and the scan pins, which run up to 2 mm to the south edge and
# are timed in the functional mode too. Repair after the tree left them on chains of sg13g2_buf_1.
set partition_repeater sg13g2_buf_4
set partition_repeater_spacing 400.0
set partition_repeater_pins {tone_* cfg_* scan_in* scan_out*}
# Register stages of a reset line are placed evenly along its way after global placement. Each line is
# a pattern of its source cells and the patterns of its stages in order, by unescaped instance names.
# Every region's reset comes from the core reset synchronizer through four stages and a last one, whose
# copies each stand in the middle of their own share of the region's reset pins, so that the hops are
# about a millimetre and every tree that repair builds on a reset is local to its region.
set register_lines {}
foreach region {fft sample_input corner_turn result_merge axi partition0 partition1 partition2 partition3} {
    lappend register_lines u_clock_reset.u_core_reset_sync.* [list \
        u_reset_$region.stage?0?\$_DFF_P_ u_reset_$region.stage?1?\$_DFF_P_ u_reset_$region.stage?2?\$_DFF_P_ \
        u_reset_$region.stage?3?\$_DFF_P_ u_reset_$region.final_stage*\$_DFF_P_]
}
# The links' registers, by a pattern whose first group is the link, and the cells that their shared data
# nets and the fan-out of their registered ready get, this many cells deep. Repair after the tree drove
# the shared nets, 1.1 mm from the first link to the last, on sg13g2_buf_1 at 1.28 ns of slew. Without
# the shared nets' buffers placement ended at -0.05 ns on the core reset's recovery and global routing
# left two gcell edges short of tracks in the result merge strip.
set link_register_pattern {^u_corner_turn\.partition_link\\\[([0-3])\\\]\.u_link\.}
set link_buffer sg13g2_buf_4
set link_inverter sg13g2_inv_4
set link_ready_depth 6

# stage margins
# These stay below the slack that the stages lose to the routed extraction (2.40, 0.86 and 0.64 ns in
# run V of the record Layer RC correlation), mostly at the core reset's recovery. Closed with margins
# of that size (run X), setup after the ECO stage fell from +0.44 to -1.39 ns and the losses grew to
# 6 ns.
set place_setup_margin 0.20
set cts_setup_margin 0.15
# The setup repairs after placement change only the cells of failing paths. Sizing all cells together for
# slack and area, the repair after the tree took back 1.7 to 2.1 ns of the slack that placement had left
# on the links' data paths (5,052 cells sized down and 1,330 buffers removed in the release 1.1 build),
# and that loss set the placement stage's margin figure.
set cts_repair_options {-few_cells}
set groute_repair_options {-few_cells}
set cts_hold_margin 0.10
# corners of the hold repair after the tree, with the routed partition's view of each
set hold_corners {slow fast}
# a bound of 0.5 ns left the SRAM clock pins up to 0.55 ns ahead of the registers
set cts_max_skew 0.3
# The clock structure's own script levels the SRAM clock pins with the registers of their branch.
set macro_clock_balance 0
# Setup repair at global routing, with the electrical limits left to the ECO stage, which reads them on
# the slow corner's extraction. An electrical repair here put 11,504 buffers on 10,938 nets for 684
# slew and 300 wire-length misses, in chains of one-load buffers 40 um apart on the FFT's twiddle
# products, and setup after the ECO stage was -1.17 ns; without it +0.21 ns.
set groute_repair 1
set groute_repair_design 0
# diodes beside the inputs of the SRAMs and partitions on nets longer than this, in um
set macro_input_diodes [list $sram_master $partition_master]
set diode_min_span 300.0
set groute_setup_margin 0.10

# repair on the routed database, each corner extracted as sign-off extracts it
# A setup margin of 0.40 ns here took sign-off setup from +0.27 to +0.36 ns, but the losses after the
# tree and global routing from 0.65 and 0.55 to 0.96 and 0.95 ns (run record Stage margins by design,
# run 17), so it stays at 0.15 ns. With 0.08 ns of hold margin, hold at sign-off was +0.082 ns in the
# first release 1.1 build, below the +0.098 ns of the sign-off run of the merge strip and lockup layouts.
set eco_setup_margin 0.15
set eco_hold_margin 0.10
# Electrical margins, and the nets of test_mode and scan_en, which repair else leaves whole under case
# analysis: two corner-turn outputs stayed 0.04 to 0.06 pF over their limit and three pins 0.18 ns over
# their slew limit at sign-off.
set eco_design_args {-cap_margin 20 -slew_margin 20 -case_ports}

# scan
set scan_chains 4
set scan_shift_segments 1
set synchronizer_first_stage_pattern *first_stage*

# clock tree
# the AXI clock's divider, whose clock comes on a trunk of its own
set clock_dividers {u_clock_reset.axi_clock_high*}
# cells that the clock structure moves from the clock and reset fence to the AXI registers under the north
# pins, with the divider's own next-state gate and data buffer: the divider, the AXI clock mux, the
# forwarded clock's buffer and the AXI reset synchronizer
set axi_clock_cells {u_clock_reset.axi_clock_high* u_clock_reset.u_axi_clock_mux.* u_clock_reset.u_axi_clock_buffer.* u_clock_reset.u_axi_reset_sync.* u_divider_reset_sync.*}
# trunk buffers of sg13g2_buf_16 at most this far apart, in um; at 400 um the channel trunk took 0.15 ns
# for each buffer and 700 um took 0.18 ns
set clock_repeater_spacing 700.0
# trunks keep this far, in um, from the SRAM halos and from each other
set clock_spine_gap 12.0
# halvings of the result merge strip down to the taps, 16 taps of about 40 registers
set merge_tap_levels 4
# In shift mode the divider is a port register, held by sign-off to 1.2 ns of the mean (3% of 40 ns).
set clock_divider_lead 1.1
# most rounds of branch padding after the first
set clock_pad_rounds 6
# The result merge's branch counts this much later, in ns, when the branches are padded. Its routed
# registers came 0.07 and 0.13 ns later than the estimate that pads it (runs 14 and 15 of the run
# record Stage margins by design), which made them the tree's latest sinks and set the port skew of the
# result port's registers.
set merge_clock_lead 0.07
# In shift mode the forwarded axi_aclk is data at its pin, held to the registers' mean arrival, and it
# comes through the test-mode input. Level with the divided clock it reached the pin 0.12 ns early
# after the ECO stage, and 0.2 ns later still 0.02 ns early at the fast corner, so that input arrives
# this much later, in ns. At 0.35 ns, with the reset pipelines on the core clock, it was 0.01 ns early.
set clock_test_lead 0.40
