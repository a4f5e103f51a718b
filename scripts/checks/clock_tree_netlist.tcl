# Netlist and parasitics of one level for the clock tree check

set level $::env(LEVEL)
set stage $::env(STAGE)
set work $::env(WORK)
set database build/$level/$stage.odb
source flow/common/platform.tcl

# Read the slow corner and the database
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] $sram_libs] {
    read_liberty $lib
}
if {$level eq "nara_occ"} {
    read_liberty build/occ_tile/occ_tile_SS.lib
}
read_db $database
write_verilog $work/$level.v
puts "clock_tree: wrote $work/$level.v from $database"

# Estimate the wires from placement when no extracted parasitics exist
if {[file exists build/$level/$stage.spef]} {
    exit 0
}
source $platform_dir/setRC.tcl
set clock_layer ""
if {[file exists flow/$level/cts.tcl]} {
    set file [open flow/$level/cts.tcl]
    regexp -line {^\s*set\s+clock_rc_layer\s+(\S+)} [read $file] -> clock_layer
    close $file
}
# Estimate clock wires on the layer that the level's tree is timed with, as the flow does after the tree.
if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
    puts "clock_tree: note: $level clock wires estimated on $clock_layer"
} else {
    puts "clock_tree: note: $level clock wires estimated with the platform's clock wire values"
}
estimate_parasitics -placement -spef_file $work/$level.estimated.spef
puts "clock_tree: note: no build/$level/$stage.spef, wrote placement estimates to $work/$level.estimated.spef"
