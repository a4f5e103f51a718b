# Global placement

source flow/common/open.tcl
open_stage $build/2_floorplan.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Limit fanout, so that scan_en and the stall get buffer trees instead of chains
set_max_fanout $max_fanout [current_design]

# Fix the lane registers in their columns
if {[file exists flow/$level/register_columns.tcl]} {
    source flow/$level/register_columns.tcl
}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by placement
source flow/scan_stitch.tcl

# Join the new cells to the supplies
global_connect

report_stage 3_1_global_place
write_db $build/3_1_global_place.odb
