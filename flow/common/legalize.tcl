# Bounded legalization

# Read the lane registers' scripted sites, as a list of instance, x and y in database units
proc lane_register_sites {} {
    global build
    set result {}
    if {![file exists $build/register_sites.tsv]} {
        return $result
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sites [open $build/register_sites.tsv r]
    gets $sites
    while {[gets $sites line] >= 0} {
        lassign [split $line "\t"] name x y
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend result [list $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
    }
    close $sites
    return $result
}

# Legalize new and resized cells, with the lane registers free to move within their row limit
# The placer takes no bound finer than a micron, so a register that it moves further than the limit from its
# scripted site is put back there, held while the placer runs again, and then released.
proc legalize {} {
    global register_column_limit_rows row_height
    detailed_placement
    set sites [lane_register_sites]
    if {![llength $sites]} {
        return
    }

    # Find each row's orientation
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }

    # Return the registers that moved too far
    set limit [expr {$register_column_limit_rows * $row_height * $dbu}]
    set returned {}
    set worst 0.0
    foreach site $sites {
        lassign $site inst x y
        lassign [$inst getLocation] placed_x placed_y
        set distance [expr {hypot($placed_x - $x, $placed_y - $y)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend returned $inst
        }
    }
    puts [format "legalize: %d lane registers, worst move %.3f um, %d returned to their sites" \
              [llength $sites] [expr {$worst / $dbu}] [llength $returned]]

    # Legalize the rest around them
    if {[llength $returned]} {
        detailed_placement
        foreach inst $returned {
            $inst setPlacementStatus PLACED
        }
    }
}
