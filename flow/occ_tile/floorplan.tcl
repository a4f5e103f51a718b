# Lane tile floorplan

# Sum the cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size a core one wide by two high at the starting utilization, to the nearest step of ten sites
set width_step [expr {10 * $site_width}]
set core_width [expr {round(sqrt($cell_area / $core_utilization / $core_aspect) / $width_step) * $width_step}]
set core_height [snap [expr {$core_width * $core_aspect}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell area %.1f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $core_width $core_height \
          [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name

set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
close $report
