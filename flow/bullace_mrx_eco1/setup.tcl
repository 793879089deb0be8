# synthesis of the patch's modules
# Their cells drive wires across a crowded region, where the weakest sizes were the slowest stages
# after routing, so those are left out. The period leaves the subtraction about 2.7 ns.
set module_period 3.0
set module_dont_use {sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_o21ai_1 sg13g2_nand3_1 sg13g2_nor3_1
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21o_1
    sg13g2_mux2_1 sg13g2_nand2b_1 sg13g2_nor2b_1 sg13g2_nand3b_1 sg13g2_and3_1 sg13g2_and4_1 sg13g2_or3_1 sg13g2_or4_1
    sg13g2_nor4_1 sg13g2_nand4_1 sg13g2_buf_1}

# cells of the patch
set scan_cells {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set port_buffer sg13g2_buf_2
set fanout_buffer sg13g2_buf_4
set pin_places {}
set near {}

# the kit's fan-out limit binds clock leaves too
set clock_leaf_sinks 8
set eco1_setup_margin 0.3
set eco1_repair_rounds 3
set eco1_density 0.95
set eco1_repair_options {-skip_cell_moves -skip_size_down}
set eco1_window 125

# registers around which the patch is placed
set eco1_center_registers {u_sample_input.cut_drops u_sample_input.resync_count u_corner_turn.busy_drops}

# what the ports of the module instances join
set eco1_ports {
    u_count_take {
        axi_clock_high {register u_clock_reset.axi_clock_high Q}
        write_done {register u_axi_config.write_done Q}
        write_word {register u_axi_config.write_word Q}
        write_value {register u_axi_config.write_value Q}
        write_strobe {register u_axi_config.write_strobe Q}
        cut_drops {register u_sample_input.cut_drops Q}
        cut_increment {register u_sample_input.cut_increment Q}
        busy_drops {register u_corner_turn.busy_drops Q}
        resync_count {register u_sample_input.resync_count Q}
        cut_taking {net cut_taking}
        busy_taking {net busy_taking}
        resync_taking {net resync_taking}
        taken {net taken}
        taken_counted {net taken_counted}
    }
    u_busy_pick {
        count_low {register u_corner_turn.busy_drops[0] Q}
        kept {kept u_corner_turn.busy_drops}
        taken {net taken}
        taken_counted {net taken_counted}
        picked {net busy_picked}
    }
    u_busy_take {
        taking {net busy_taking}
        kept {kept u_corner_turn.busy_drops}
        taken {net busy_picked}
        next {data u_corner_turn.busy_drops}
    }
    u_resync_pick {
        count_low {register u_sample_input.resync_count[0] Q}
        kept {kept u_sample_input.resync_count}
        taken {net taken}
        taken_counted {net taken_counted}
        picked {net resync_picked}
    }
    u_resync_take {
        taking {net resync_taking}
        kept {kept u_sample_input.resync_count}
        taken {net resync_picked}
        next {data u_sample_input.resync_count}
    }
    u_cut_take {
        taking {net cut_taking}
        kept {kept u_sample_input.cut_drops}
        taken {net taken}
        next {data u_sample_input.cut_drops}
    }
}
set eco1_routed_setup_margin 0.15
set eco1_routed_rounds 2
set eco1_legalizer dpl
