# Cell map of the change, for its picture

source flow/common/open.tcl
read_db $build/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_ring_node u_pose_cdc u_frame_ctrl u_cull_port}

# Write the die, the macros, the cells of the units that the change touches, and the new cells
set new_cells {}
set channel [open $build/reports/eco_patch.rpt r]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "new"} {
        dict set new_cells [lindex $fields 1] 1
    }
}
close $channel
proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}
set channel [open $build/reports/eco_cells.tsv w]
puts $channel "kind\tname\tx0\ty0\tx1\ty1"
puts $channel "die\t[$block getName]\t[join [box_um [$block getDieArea]] \t]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind ""
    if {[dict exists $new_cells $name]} {
        set kind new
    } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
    } else {
        foreach unit $units {
            if {[string match $unit/* $name]} {
                set kind $unit
            }
        }
    }
    if {$kind ne ""} {
        puts $channel "$kind\t$name\t[join [box_um [$inst getBBox]] \t]"
    }
}
close $channel
puts "picture: wrote $build/reports/eco_cells.tsv"
