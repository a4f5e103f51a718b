# Detailed routing and antenna repair

source flow/common/corners.tcl
open_stage $build/5_1_global_route.odb

# Route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Route again, afresh, the nets of the markers that the router's own iterations leave
# Run r11's top kept 19 markers through its last iterations, 18 M6 shorts among build bank 6's read wires and
# one V5 cut spacing beside them; r10a's routes had none.
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set block [ord::get_db_block]
    set channel [open $report r]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        # The report escapes brackets; read its words as text, not as a Tcl list
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "route: marker net $name not found"
            }
            if {![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    close $channel
    return [lsort -unique $nets]
}
for {set round 1} {$round <= 2} {incr round} {
    set nets [marker_nets $build/reports/5_route_drc.rpt]
    if {![llength $nets]} {
        break
    }
    puts "route: round $round, [llength $nets] nets of the markers routed again"
    if {$round == 1} {
        source flow/route_layers.tcl
    }
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
}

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
