# Pin placement

source flow/common/open.tcl
read_db $build/2_3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Name the ports that match some patterns
proc ports {args} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $args"
    }
    return $names
}

# Keep an edge segment, given in um, for some ports
proc pin_region {edge from to patterns} {
    set_io_pin_constraint -pin_names [ports {*}$patterns] -region $edge:[format %.3f $from]-[format %.3f $to]
}

source flow/$level/pins.tcl

# Keep each bus together and in bit order
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[\d+\]$} [$bterm getName] -> bus]} {
        dict lappend buses $bus [$bterm getName]
    }
}
dict for {bus names} $buses {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 \
    -min_distance_in_tracks

write_db $build/2_floorplan.odb
