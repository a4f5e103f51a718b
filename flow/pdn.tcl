# Power grid

source flow/common/open.tcl
read_db $build/2_2_die.odb

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level/pdn.tcl
pdngen

write_db $build/2_3_pdn.odb
