# Clock tree

source flow/common/corners.tcl
read_db $build/3_place.odb
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
source flow/$level/cts.tcl

# Estimate clock wires on the layers that the tree is routed on
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_min_layer-$clock_max_layer
set_wire_rc -clock -layer $clock_rc_layer

# Build the level's tree
set_dont_use $dont_use_cells
build_clock_tree

# Time the built tree
# The constraints are read again, so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_corners 4_1_tree

# Legalize the tree around the lane registers
legalize
estimate_parasitics -placement

# Repair setup at SS, then hold at FF
set_dont_use [concat $dont_use_cells $post_tree_dont_use]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
legalize
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect

estimate_parasitics -placement
report_corners 4_cts
write_db $build/4_cts.odb
