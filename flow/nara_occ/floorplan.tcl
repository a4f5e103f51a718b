# Top floorplan

# Find the lane tiles and the SRAM banks by master
set tiles {}
set build_banks {}
set cull_banks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master_name eq $tile_master} {
        regexp {u_lane(\d+)} $name -> index
        dict set tiles $index $inst
    } elseif {$master_name eq "fakeregfile_128x64"} {
        regexp $build_bank_pattern $name -> index
        dict set build_banks $index $inst
    } elseif {$master_name eq "fakeram_256x64"} {
        regexp $cull_bank_pattern $name -> index
        dict set cull_banks $index $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $build_banks] != 8 || [dict size $cull_banks] != 4} {
    error "floorplan: found [dict size $tiles] tiles, [dict size $build_banks] build banks and\
           [dict size $cull_banks] cull banks, expected 8, 8 and 4"
}

# Derive the die from the tile
set tile_master_db [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_db getHeight]) / $dbu}]
# The tiles' pins lie on their own routing tracks, so each tile sits on the top's tracks too: its origin and the
# tile pitch are multiples of the pin layers' track pitches as well as of the site and row. Off them, the router
# found no access point for some pins (DRT-0073).
proc common_step {a b} {
    global dbu
    set x [expr {round($a * $dbu)}]
    set y [expr {round($b * $dbu)}]
    set g [expr {$x}]
    set h [expr {$y}]
    while {$h} {
        set t [expr {$g % $h}]
        set g $h
        set h $t
    }
    return [expr {double($x / $g * $y) / $dbu}]
}
set tech [ord::get_db_tech]
set track_x [expr {double([[$tech findLayer $pin_layer_vertical] getPitch]) / $dbu}]
set track_y [expr {double([[$tech findLayer $pin_layer_horizontal] getPitch]) / $dbu}]
set grid_x [common_step $site_width $track_x]
set grid_y [common_step $row_height $track_y]
# The smallest point at or above value on the site or row grid from the core edge and on the track grid
proc on_both_grids {value base step track} {
    set point [expr {$base + ceil(($value - $base) / $step - 1e-6) * $step}]
    while {abs($point / $track - round($point / $track)) > 1e-6} {
        set point [expr {$point + $step}]
    }
    return $point
}
set channel_x [expr {[snap [expr {$tile_width + $tile_channel}] $grid_x] - $tile_width}]
set channel_y [expr {[snap [expr {$tile_height + $tile_channel}] $grid_y] - $tile_height}]
puts [format "Tile channels %.3f um across and %.3f um up, on grids of %.3f and %.3f um" $channel_x $channel_y $grid_x $grid_y]
set array_width [expr {4 * $tile_width + 3 * $channel_x}]
set array_height [expr {2 * $tile_height + $channel_y}]
set core_width [snap [expr {$array_width + 2 * $edge_margin}] [expr {10 * $site_width}]]
set core_height [snap [expr {$south_strip + $array_height + $band_height}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Tile %.2f x %.2f um, die %.2f x %.2f um" $tile_width $tile_height $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name

# Place an instance so that its outline starts at x, y (um)
proc place_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Place the lanes in two rows of four
# Lane k sits in column k div 2 and row k mod 2, row 0 to the south. Tile edges stay on the site and row grid
# and on the pin layers' tracks.
set array_x [on_both_grids [expr {$core_margin + ($core_width - $array_width) / 2 - 2 * $site_width}] $core_margin \
                 $site_width $track_x]
set array_y [on_both_grids [expr {$core_margin + $south_strip}] $core_margin $row_height $track_y]
set tile_pitch_x [expr {$tile_width + $channel_x}]
set tile_pitch_y [expr {$tile_height + $channel_y}]
dict for {lane inst} $tiles {
    set column [expr {$lane / 2}]
    set row [expr {$lane % 2}]
    place_at $inst [expr {$array_x + $column * $tile_pitch_x}] [expr {$array_y + $row * $tile_pitch_y}] R0
}

# Place the macro band above the array
# West to east: build banks 0 to 3, cull banks 0 to 3, build banks 4 to 7. Banks go in pairs whose pin
# edges face each other across a gap that holds the logic of both, so the west bank of a pair is mirrored.
set macros {}
foreach index {0 1 2 3} {
    lappend macros [dict get $build_banks $index]
}
foreach index {0 1 2 3} {
    lappend macros [dict get $cull_banks $index]
}
foreach index {4 5 6 7} {
    lappend macros [dict get $build_banks $index]
}
set macro_width_sum 0.0
foreach inst $macros {
    set macro_width_sum [expr {$macro_width_sum + double([[$inst getMaster] getWidth]) / $dbu}]
}
set pair_spacing [expr {($core_width - $macro_width_sum - 6 * $macro_gap) / 7.0}]
if {$pair_spacing < 2.0} {
    error "floorplan: the macro band is [format %.1f $core_width] um wide, too narrow for the banks"
}
set band_y [expr {$array_y + 2 * $tile_height + $channel_y}]
set macro_y [expr {[snap [expr {$band_y + $macro_row_offset}] $row_height]}]
set x [expr {$core_margin + $pair_spacing}]
set position 0
foreach inst $macros {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$position % 2 == 0} {
        place_at $inst [snap $x $site_width] $macro_y MY
        set x [expr {$x + $width + $macro_gap}]
    } else {
        place_at $inst [snap $x $site_width] $macro_y R0
        set x [expr {$x + $width + $pair_spacing}]
    }
    incr position
}
