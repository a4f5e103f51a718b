# Hand-off netlists linked with the kit's cells

set views $::env(VIEWS)
set expected {fakeram_256x64 fakeregfile_128x64}

# Read the slow corner's cells, but no macro view
source flow/common/platform.tcl
if {[info commands suppress_message] ne ""} {
    source $platform_dir/liberty_suppressions.tcl
}
foreach lib [cell_libs SS {L R SL}] {
    read_liberty $lib
}
read_verilog $views/occ_tile.v
read_verilog $views/nara_occ.v
link_design nara_occ

# List the leaf instances that no Liberty cell resolves
set unresolved {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        dict incr unresolved [get_property $inst ref_name]
    }
}
set tiles [llength [get_cells -filter "ref_name == occ_tile" *]]
puts "handoff: netlists linked: $tiles tiles, $leaves leaf instances, unresolved: $unresolved"
if {$tiles != 8 || [lsort [dict keys $unresolved]] ne [lsort $expected]} {
    puts "handoff: FAIL the netlists must leave exactly $expected unresolved, with 8 tiles"
    puts "HANDOFF NETLIST FAIL"
    exit 1
}
puts "HANDOFF NETLIST PASS"
