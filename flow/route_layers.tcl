# Routing layers and global-routing capacity, for flow/route.tcl and flow/trunk_route.tcl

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
