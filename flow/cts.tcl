# Clock tree

source flow/common/corners.tcl
source flow/common/clock_balance.tcl
read_db $build/3_place.odb
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
source flow/$level/cts.tcl

# Buffer the scan enable
# The functional constraints hold scan_en at 0, so repair in placement left it one unbuffered net to every
# scan flop (4,300 fF at the tile's port). Its case analysis is lifted while a port buffer and a fanout tree
# are built, and comes back when the constraints are read again after the tree.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_enable_port -net_name scan_enable_tree
estimate_parasitics -placement
repair_design

# Give every load of a constant its own tie cell
# Synthesis left single tie cells driving up to 414 pins, whose slew sign-off judges.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
}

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

# Balance the branches where the level asks for it
if {[info procs balance_clock_tree] ne ""} {
    balance_clock_tree
    estimate_parasitics -placement
    report_corners 4_2_balanced
}

# Legalize the tree around the lane registers
legalize
estimate_parasitics -placement

# Repair setup at SS, then hold at FF
set_dont_use [concat $dont_use_cells $post_tree_dont_use]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
legalize

# Mirror the cells in a session of its own
# In this session optimize_mirroring turned one or two cells differently from run to run (a ring clock buffer and
# a hold buffer on release run r13's placement), and the other turn of that ring clock buffer changed the top's
# whole global route in a clean build of release 1.1. A session that has read only the database repeats its
# choices, so the cells are mirrored on a copy there and turned here from its list.
write_db $build/4_cts_legal.odb
exec env MIRROR_SOURCE=4_cts_legal openroad -no_init -exit flow/mirror.tcl > $build/logs/4_cts_mirror.log 2>@1
set channel [open $build/4_cts_legal.orients r]
while {[gets $channel line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
}
close $channel
file delete $build/4_cts_legal.odb $build/4_cts_legal.orients
puts [exec tail -n 1 $build/logs/4_cts_mirror.log]
check_placement -verbose

# Join the new cells to the supplies
global_connect

estimate_parasitics -placement
report_corners 4_cts
write_db $build/4_cts.odb
