# Top pins

# Clock and reset at the south-west corner
place_pin -pin_name clk -layer $pin_layer_vertical -location {4.0 0} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location {5.0 0} -force_to_die_boundary

# Source stream on the south edge, west end
pin_region bottom 6.0 [expr {0.45 * $die_width}] {src_*}

# Scan on the west edge, south end
pin_region left 4.0 [expr {0.30 * $die_height}] {scan_*}

# Ring with its clock and reset on the west edge, north end
pin_region left [expr {0.62 * $die_height}] [expr {$die_height - 4.0}] {ring_*}

# Cull port on the north edge, centre
pin_region top [expr {0.38 * $die_width}] [expr {0.62 * $die_width}] {cull_*}
