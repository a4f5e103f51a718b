# Detailed placement

source flow/common/open.tcl
open_stage $build/3_2_repair_design.odb

# Legalize around the lane registers, which stay firm on their sites until now
detailed_placement
optimize_mirroring
check_placement -verbose

# Release the lane registers to later stages
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Join the new cells to the supplies
global_connect

report_stage 3_place
write_db $build/3_place.odb
write_verilog $build/3_place.v
