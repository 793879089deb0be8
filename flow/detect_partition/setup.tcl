# outline
set die_width 2340.0
set die_height 507.5
set core_margin 2.0

# units kept apart in synthesis, so that every cell carries its unit's path
set kept_modules {tone_input channel_estimate factor_store result_output factor_engine detect_engine}

# macros
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_masters [list $sram_master]
set channel_sram_pattern *channel_store*
set bank_a_patterns [list {*bank_memory\[0\]*} {*bank_memory\[1\]*}]
set bank_b_patterns [list {*bank_memory\[2\]*} {*bank_memory\[3\]*}]
set sram_halo 10.0
set channel_sram_x 522.5
# The banks end 5 um short of the east edge, so that the bank row starts just east of a TopMetal1 strap.
# A strap within the halo west of a south SRAM gave the router cut spacing faults on TopVia1, where the
# vias of the rails beside the SRAM met those of the SRAM grid's Metal5 stripes.
set bank_row_x 1129.9

# unit regions, by the patterns of their cells' names less the exclusions
# The factor engine, over half the cell area, is held together in the full-height rows west of the banks.
# Tone input and estimation are left free and settle under the east end of the channel store, beside its
# pins. A strip of their own at the west edge made the global routes 5 to 7% longer.
set region_units {
    factor {pipes*.lane.factor.*} {}
}
set region_density 0.90
# the regions guide only the first global placement
set guide_regions 1

# pins, first matching pattern wins; spans in um along the edge
set pin_sides [list result_* east * west]
set pin_spans [dict create west {143.75 363.75} east {183.75 323.75}]
set fixed_pins [dict create clk {west 253.75}]

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# wire estimates before routing
# The estimates read the extraction rules, which see the few neighbours of long Metal5 wires and the
# clock tree's wider spacing. On one set of global routes the capacitance of nets over 200 um was off
# by 35.4% at the 95th percentile with the layer values and by 24.7% with the rules.
set estimate_from_rules 1

# rule for long nets
# Nets over 200 um on their first global routes get twice the spacing on every layer, which keeps the
# tracks beside them free. Without it the estimate took their neighbours from the gcells' crowding, and
# long Metal5 wires were estimated up to 60% over their extraction (record Layer RC correlation).
set long_net_um 200.0
set long_net_spacing *2

# placement
# port buffers; sign-off asks for a buffer at every port
set port_buffers 1
set utilization_target 0.62
set placement_density 0.70

# stage margins
# The margins after the tree and after global routing cover the slack that these stages lost to the
# routed extraction in run V of the record Layer RC correlation (0.38 and 0.16 ns), with headroom.
# Placement keeps 0.20 ns, since at 0.25 and 0.30 ns the layout moved so that it lost 0.49 and 0.65 ns.
set place_setup_margin 0.20
# Slew at the registers' clock pins before the tree: the median of the routed layout of commit 22713cc at
# the slow corner (0.075 ns at the top, 0.079 ns in the partition). With none, placement had each launching
# register's clock to output about 0.05 ns short of the routed one.
set placement_clock_transition 0.08
# Placed cells held through the tree and its repair (load.tcl, hold_placed_cells): the placement stage's
# loss fell from 0.325 to 0.205 ns, but the partition's own tree came out 0.1 to 0.2 ns later, its setup
# at sign-off fell from +0.43 to +0.34 ns, its port skew rose from 0.07 to 0.13 ns and its VDD drop from
# 0.11% to 0.16%, and the top's tree on it ended 0.24 ns later (run P3 of the run record Stage margins
# by design), so it stays off.
set tree_holds_placement 0
set cts_setup_margin 0.45
set cts_hold_margin 0.10
# corners of the hold repair after the tree; hold into the SRAMs binds at the fast corner
set hold_corners {slow fast}
set cts_max_skew 0.5
# SRAM clock pins brought level with the registers after the tree
set macro_clock_balance 1
# setup repair at global routing; the read ports of the factor matrix lose about 0.5 ns to their routes
set groute_repair 1
set groute_setup_margin 0.25

# repair on the routed database
set eco_setup_margin 0.05
# With 0.02 ns here, hold at sign-off was +0.037 ns in the release 1.1 build and +0.062 ns in the sign-off
# run of the merge strip and lockup layouts; 0.07 ns keeps it at least at the latter.
set eco_hold_margin 0.07

# scan
set scan_chains 4
# shift segments would leave 33 flip-flops plain (about 480 um2), too few to reopen the routed layout
set scan_shift_segments 0
set synchronizer_first_stage_pattern *first_stage*
