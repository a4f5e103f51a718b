# Electrical repair

source flow/common/open.tcl
open_stage $build/3_1_global_place.odb
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_max_fanout $max_fanout [current_design]

# Buffer the ports, now that the chains have reached theirs
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design

# Buffer the scan enable
# The functional case analysis holds scan_en constant, which hides its net from repair, so repair it once more
# without that case.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_floating_nets -verbose

# Join the new cells to the supplies
global_connect

report_stage 3_2_repair_design
write_db $build/3_2_repair_design.odb
