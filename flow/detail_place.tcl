# Detailed placement

source flow/common/open.tcl
source flow/common/legalize.tcl
open_stage $build/3_2_repair_design.odb

# Release the lane registers from their scripted sites, then legalize within their row limit
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
legalize
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies
global_connect

report_stage 3_place
write_db $build/3_place.odb
write_verilog $build/3_place.v
