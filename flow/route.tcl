# Routing

source flow/common/corners.tcl
source flow/common/clock_balance.tcl
source flow/$level/cts.tcl
open_stage $build/4_cts.odb
set_dont_use [concat $dont_use_cells $post_tree_dont_use]
source flow/route_layers.tcl

# Find the pins' access points
pin_access

# Route the level's clock trunk on its own first, where it names one, from a copy of the database with the same
# access points, and hold the trunk's buffers in place
if {[info procs trunk_nets] ne ""} {
    write_db $build/5_0_pin_access.odb
    exec openroad -no_init -exit flow/trunk_route.tcl > $build/logs/5_0_trunk_route.log 2>@1
    file delete $build/5_0_pin_access.odb
    foreach inst [trunk_cells] {
        $inst setPlacementStatus FIRM
    }
}

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Give the trunk back its own routes: every net's routes are written out, the trunk's replaced by those of its
# own route, and all read back, since reading routes drops those of every net that the file leaves out; an
# empty incremental round then writes them into the guides
proc merge_segments {all trunk merged} {
    set routes {}
    set channel [open $trunk r]
    set name ""
    while {[gets $channel line] >= 0} {
        if {$name eq ""} {
            set name $line
            set block [list $line]
        } else {
            lappend block $line
            if {$line eq ")"} {
                dict set routes $name [join $block "\n"]
                set name ""
            }
        }
    }
    close $channel
    set input [open $all r]
    set output [open $merged w]
    set name ""
    set replaced 0
    while {[gets $input line] >= 0} {
        if {$name eq ""} {
            set name $line
            set block [list $line]
        } else {
            lappend block $line
            if {$line eq ")"} {
                if {[dict exists $routes $name]} {
                    puts $output [dict get $routes $name]
                    incr replaced
                } else {
                    puts $output [join $block "\n"]
                }
                set name ""
            }
        }
    }
    close $input
    close $output
    if {$replaced != [dict size $routes]} {
        error "route: replaced the routes of $replaced trunk nets, but the trunk route has [dict size $routes]"
    }
    puts "Replaced the global routes of $replaced trunk nets"
}
if {[info procs trunk_nets] ne ""} {
    write_global_route_segments $build/5_1_all.segments
    merge_segments $build/5_1_all.segments $build/5_0_trunk.segments $build/5_1_merged.segments
    read_global_route_segments $build/5_1_merged.segments
    global_route -start_incremental
    global_route -end_incremental
}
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
