# Lane tile pins

# Clock at the middle of the south edge
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Samples and their credit in from the south, beside the lane number
pin_region bottom [expr {0.08 * $die_width}] [expr {0.46 * $die_width}] \
    {smp_valid smp_sof smp_depth* smp_credit lane_id*}

# Reset and scan on the south edge east of the clock
pin_region bottom [expr {0.54 * $die_width}] [expr {0.92 * $die_width}] {rst_n scan_en scan_in* scan_out*}

# Pose coefficients on the west edge, level with the affine step and the multipliers
pin_region left [expr {0.10 * $die_height}] [expr {0.45 * $die_height}] {pose_valid pose_index* pose_data*}

# Evictions and their credit out to the north
pin_region top [expr {0.08 * $die_width}] [expr {0.92 * $die_width}] {evt_valid evt_cell* evt_depth* evt_last evt_credit}
