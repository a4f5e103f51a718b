# Lane tile views

source flow/common/open.tcl
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]

# Read the constraints without drivers, which write_timing_model would fold into every arc
set ::timing_view 1
if {$source eq "3_place"} {
    open_stage $build/3_place.odb
    estimate_parasitics -placement
} else {
    # Time a later stage with its built tree, and its extracted wires where they exist, read ahead of the
    # constraints so that the port budgets count from the registers' mean clock arrival
    set ::clock_tree_built 1
    read_db $build/$source.odb
    if {[file exists $build/$source.spef]} {
        read_spef $build/$source.spef
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    read_sdc constraints/$level.func.sdc
}

# Write the view
# write_timing_model leaves the derates out and gives each output one arc, from its latest path, for setup and
# hold alike. The outputs' hold budget in the constraints covers what that hides from the top.
write_timing_model -library_name occ_tile_$corner -cell_name occ_tile $build/occ_tile_$corner.lib
puts "Wrote $build/occ_tile_$corner.lib from $source"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/occ_tile.lef
    puts "Wrote $build/occ_tile.lef from $source"
}
