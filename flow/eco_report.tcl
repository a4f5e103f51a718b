# Timing of the changed database

set corners {SS TT FF}
source flow/common/corners.tcl
source flow/$level/cts.tcl
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
source scripts/flow/hold_classes.tcl
open_stage $build/5_2_eco.odb
set block [ord::get_db_block]
source flow/common/eco_report.tcl

read_extracted 5_2_eco
report_eco 5_2_eco
