# Detailed routing and antenna repair

source flow/common/corners.tcl
open_stage $build/5_1_global_route.odb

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
