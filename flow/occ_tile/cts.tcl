# Lane tile clock settings

# Route the clock on M4 and M5, whose resistance is well under the platform's mean wire
set clock_min_layer M4
set clock_max_layer M5
set clock_rc_layer M5

# Repair margins in ps, and cells kept out of repair
# Hold keeps 20 ps: the routed tile read 4.5 ps at FF with 10, and a block's hold paths read some ps worse in
# flat timing than alone.
set setup_margin 10
set hold_margin 20
set post_tree_dont_use {*_SL}

# Build one tree from the south pin through the clock gates
proc build_clock_tree {} {
    clock_tree_synthesis \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -root_buf BUFx16f_ASAP7_75t_L \
        -sink_clustering_enable \
        -repair_clock_nets
}

# Delay the early gated branches to the latest one
proc balance_clock_tree {} {
    balance_clock clk {} 6
}
