# Global routes of a level's clock trunk on their own, for flow/route.tcl
# Routed alone, each trunk net takes its shortest path on the clock layers; route.tcl then puts these routes in
# place of the ones that the full global route gave them. The database is route.tcl's, with its pins' access
# points, so that both sessions put each pin in the same place.

source flow/common/platform.tcl
set level $::env(LEVEL)
set build build/$level
source flow/$level/config.tcl
source flow/$level/cts.tcl
read_db $build/5_0_pin_access.odb
source flow/route_layers.tcl
set names [trunk_nets]
puts "Trunk nets: [llength $names]"
set_nets_to_route $names
global_route -verbose
write_global_route_segments $build/5_0_trunk.segments
