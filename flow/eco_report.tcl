# Timing of the changed database

set corners {SS TT FF}
source flow/common/corners.tcl
source flow/$level/cts.tcl
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
source scripts/flow/hold_classes.tcl
set eco_name $::env(ECO_NAME)
open_stage $build/$eco_name.odb
set block [ord::get_db_block]
source flow/common/eco_report.tcl

read_extracted $eco_name
report_eco $eco_name
