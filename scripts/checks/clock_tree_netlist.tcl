# Netlist and parasitics of one level for the clock tree check

set level $::env(LEVEL)
set module $::env(MODULE)
set database $::env(DATABASE)
set work $::env(WORK)
source flow/common/platform.tcl

# Read the slow corner and the database
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] $sram_libs] {
    read_liberty $lib
}
if {$::env(TILE_LIBERTY) ne ""} {
    read_liberty $::env(TILE_LIBERTY)
}
read_db $database
write_verilog $work/$level.v
puts "clock_tree: wrote $work/$level.v from $database"

# Estimate the wires from placement when no extracted parasitics exist
# ESTIMATE asks for them although extracted ones exist, to compare a placed database with a routed one
set spef [file rootname $database].spef
if {[file exists $spef] && !([info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne "")} {
    exit 0
}
source $platform_dir/setRC.tcl

# Take the clock layer from the level's tree settings, else from those of its top module, since a level built
# on another one's database keeps that one's trees
set clock_layer ""
foreach settings [list flow/$level/cts.tcl flow/$module/cts.tcl] {
    if {[file exists $settings]} {
        set file [open $settings]
        regexp -line {^\s*set\s+clock_rc_layer\s+(\S+)} [read $file] -> clock_layer
        close $file
        break
    }
}
# Estimate clock wires on the layer that the level's tree is timed with, as the flow does after the tree.
if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
    puts "clock_tree: note: $level clock wires estimated on $clock_layer"
} else {
    puts "clock_tree: note: $level clock wires estimated with the platform's clock wire values"
}
estimate_parasitics -placement -spef_file $work/$level.estimated.spef
puts "clock_tree: note: no $spef, wrote placement estimates to $work/$level.estimated.spef"
