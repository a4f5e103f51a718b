# Lane tile views

source flow/common/open.tcl

# Read the constraints without drivers, which write_timing_model would fold into every arc
set ::timing_view 1
open_stage $build/3_place.odb
estimate_parasitics -placement

write_timing_model -library_name occ_tile_$corner -cell_name occ_tile $build/occ_tile_$corner.lib
puts "Wrote $build/occ_tile_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/occ_tile.lef
    puts "Wrote $build/occ_tile.lef"
}
