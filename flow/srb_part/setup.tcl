# MACROS
set grid_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set histogram_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# OUTLINE
# Fixed at RTL freeze, in um. The grid banks sit on the south edge, flipped so that their pins
# face north, and the histograms on the north edge, upright.
set die_size {1620.0 797.58}
set core_margin_x 3.84
set core_margin_y 3.78
set macro_halo 15.0             ;# also the widest gap that the grid banks leave between them
set macro_places {
    u_lookup/u_bank_even/u_macro {18.24 3.78 MX}
    u_lookup/u_bank_odd/u_macro {817.44 3.78 MX}
    {u_hist/g_window\[0\].u_ram/u_macro} {18.24 408.43 R0}
    {u_hist/g_window\[1\].u_ram/u_macro} {718.56 408.43 R0}
}

# PORTS
# Listed from south to north along the east edge of the logic band. The pair input sits
# near the lookup and the drain near the histogram update. Neighbouring ports alternate
# between the two horizontal layers, since the band is too short for one layer alone.
set pin_layers {Metal3 Metal5}
set pin_order {
    pair_valid pair_data
    cfg_valid cfg_write cfg_addr cfg_wdata cfg_done cfg_rdata
    test_mode scan_en scan_in scan_out
    core_clk core_rst_n
    idle retire retire_counted
    drain_valid drain_bin drain_data_valid drain_data
}

# SCAN
set scan_chains 4
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# TIMING
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set hold_margin 0.08            ;# ns, for repair at the tree, at global route and after routing
set estimate_margin 20          ;# percent of slew and capacitance limits, repair on estimated wires
set routed_margin 30            ;# percent, repair on extracted wires, which the final route moves by up to 15%

# PLACEMENT
set place_density 0.62
set signal_layers Metal2-Metal5

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most eight sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance 200.0        ;# um; 100 um gave 16 trunk levels and 2.06 ns of latency at the slow corner

# ROUTING
# Global-route capacity held back on each layer for detailed routing. Metal2 is crowded by the
# cells' pins. The horizontal layers keep most of theirs, since the 243 ports leave the east edge
# on Metal3 and Metal5, 0.75 um apart, and 0.5 on Metal3 or 0.15 on Metal5 overflowed there.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
