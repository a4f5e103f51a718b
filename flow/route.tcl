# Routing

source flow/common/corners.tcl
source flow/$level/cts.tcl
open_stage $build/4_cts.odb
set_dont_use [concat $dont_use_cells $post_tree_dont_use]

# Route signals on M2 up to the level's top layer and the clock on its own layers
set_routing_layers -signal $min_signal_layer-$max_layer -clock $clock_min_layer-$clock_max_layer

# Reserve most of M2 and M3 for pin access
# With 0.3 there, global routing kept M4 and M5 under a quarter full, and detailed routing was left with about
# 2,000 M2 end-of-line and spacing markers after three passes.
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Route globally
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_global_route_before_repair

# Repair slew, setup and hold on the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners 5_1_global_route
write_db $build/5_1_global_route.odb

# Stop here unless timing is nearly met
# Detailed routing takes most of the stage, and a miss at this point only grows after it.
set route_setup_limit 20
set route_hold_limit 5
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < -$route_setup_limit || $hold_wns < -$route_hold_limit} {
    error [format "route: setup %.1f ps or hold %.1f ps at global route is past the limits of -%s and -%s ps" \
               $setup_wns $hold_wns $route_setup_limit $route_hold_limit]
}

# Route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas
# The platform's technology LEF states no antenna rules, so this finds nothing on ASAP7.
set antenna_nets [check_antennas -report_file $build/reports/5_route_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $build/reports/5_route_antennas.rpt]
}
puts "Nets with antenna violations: $antenna_nets"

write_db $build/5_route.odb
