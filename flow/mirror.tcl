# Cell mirroring

set build build/$::env(LEVEL)
read_db $build/$::env(MIRROR_SOURCE).odb
set block [ord::get_db_block]

# Mirror the cells
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring

# List every mirrored cell with its orientation and place
set channel [open $build/$::env(MIRROR_SOURCE).orients w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        puts $channel [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
        incr count
    }
}
close $channel
puts "mirror: $count cells mirrored"
