# Hold endpoints by class and clock skew

# Give the class of a hold path from its start and end pins
proc hold_class {start end} {
    set pins [list $start $end]
    set scan [expr {[string match */SI [get_full_name $end]] ? "scan_shift_" : ""}]
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "occ_tile"} {
            return ${scan}tile_boundary
        }
        if {[string match fake* $cell]} {
            return ${scan}sram
        }
    }
    foreach pin $pins {
        if {[string match u_ring_node/* [get_full_name $pin]]} {
            return ${scan}ring_node
        }
    }
    return ${scan}other
}

# Give the early clock arrival at the clock pin of a path's launching instance, in ps, or 0 at a port
proc launch_arrival {start corner} {
    if {[string first / [get_full_name $start]] < 0} {
        return 0.0
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[sta::is_clock $pin]} {
            set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
            dict for {key time} $times {
                if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
                    return [sta::time_sta_ui $time]
                }
            }
        }
    }
    return 0.0
}

# Count the failing hold endpoints of a corner by class and by how much later the capture clock comes
# Skew is the capture clock's late arrival less the launch clock's early one at the register or tile pin, both
# derated, so a tile's own latency is left out.
proc hold_classes {corner file} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0]
    set table [open $file w]
    puts $table "slack_ps\tskew_ps\tclass\tstart\tend"
    set counts {}
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set slack [sta::time_sta_ui [$path_end slack]]
        set capture [get_property [$path_end target_clk_path] arrival]
        set skew [expr {$capture - [launch_arrival $start $corner]}]
        set class [hold_class $start $end]
        puts $table [format "%.1f\t%.1f\t%s\t%s\t%s" $slack $skew $class [get_full_name $start] [get_full_name $end]]
        set bin [expr {$skew < 0 ? "<0" : $skew < 20 ? "0-20" : $skew < 40 ? "20-40" : $skew < 60 ? "40-60" : ">=60"}]
        dict incr counts "$class $bin"
        dict incr counts "$class all"
        if {![dict exists $counts "$class worst"] || $slack < [dict get $counts "$class worst"]} {
            dict set counts "$class worst" $slack
        }
    }
    close $table
    puts "hold classes at $corner: [llength $ends] failing endpoints, written to $file"
    foreach class [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
        set line [format "  %-26s %5d endpoints, worst %7.1f ps, capture later by (ps):" $class \
                      [dict get $counts "$class all"] [dict get $counts "$class worst"]]
        foreach bin {<0 0-20 20-40 40-60 >=60} {
            set n [expr {[dict exists $counts "$class $bin"] ? [dict get $counts "$class $bin"] : 0}]
            append line " $bin:$n"
        }
        puts $line
    }
}
