# Lane tile floorplan rules

# Starting utilization and shape
set floorplan [open $build/reports/floorplan.rpt r]
set start_area [lindex [regexp -inline {cell_area_um2 ([0-9.]+)} [read $floorplan]] 1]
close $floorplan
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {$start_area / $core_area}]
expect {abs($start_utilization - $core_utilization) <= 0.01} \
    [format "starting utilization is %.3f, expected %.2f" $start_utilization $core_utilization]
set aspect [expr {double([$core dy]) / [$core dx]}]
expect {abs($aspect - $core_aspect) <= 0.02 * $core_aspect} [format "core is %.3f times as high as wide" $aspect]
puts [format "Starting utilization %.3f, aspect %.3f" $start_utilization $aspect]

# Pin sides
set clock_pin [$block findBTerm clk]
lassign [pin_place $clock_pin] clock_x clock_y
expect {[pin_edge $clock_pin] eq "south" && abs($clock_x - 0.5) <= 0.02} "clk is not at the middle of the south edge"
expect_pins smp_* south 0.0 0.5
expect_pins lane_id* south 0.0 0.5
expect_pins evt_* north 0.0 1.0
expect_pins pose_* west 0.0 0.5
expect_pins scan_* south 0.5 1.0
expect_pins rst_n south 0.5 1.0
puts "Pin sides checked"

# Keep every cell inside the core
set outside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        incr outside
    }
}
expect {$outside == 0} "$outside cells lie outside the core"
