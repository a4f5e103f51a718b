# Global routing, and repair on the global routes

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
# The top's signals over the cull banks leave a few gcells of M6 one track over after 100 rounds (run r09a: 109
# tracks in 5 places of 0.57 um), which detailed routing can take, so the top routes on after 30 rounds.
if {$level eq "nara_occ"} {
    global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
} else {
    global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
}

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
# Detailed routing lengthens the wires, so slew and capacitance keep a 10% margin here. The functional case
# analysis hides scan_en's tree from repair, so it is repaired once more without the case.
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners 5_1_global_route
write_db $build/5_1_global_route.odb

# Write the worst paths on the global routes, which a later session can only estimate from placement
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -format end \
    > $build/reports/5_1_setup_endpoints.rpt
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/reports/5_1_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -format end \
    > $build/reports/5_1_hold_endpoints.rpt
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/reports/5_1_hold_paths.rpt

# Stop here unless timing is nearly met
# Detailed routing takes most of the route, and a miss at this point only grows after it. The top's first pass
# goes on at any slack, so that its sign-off run shows every class of miss (run r06c: setup -155.7 ps and hold
# -41.5 ps here).
set route_setup_limit 20
set route_hold_limit 5
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set message [format "global route: setup %.1f ps and hold %.1f ps, limits -%s and -%s ps" \
                 $setup_wns $hold_wns $route_setup_limit $route_hold_limit]
if {$setup_wns < -$route_setup_limit || $hold_wns < -$route_hold_limit} {
    if {$level ne "nara_occ"} {
        error "$message: detailed routing not started"
    }
    puts "$message: routed on regardless, as the top's first pass"
}
