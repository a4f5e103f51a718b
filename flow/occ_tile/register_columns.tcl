# Lane register columns

# Give the pipeline stage of a lane register, or -1 for a register outside the columns
# Stages run south to north: partial products, terms, checks, the divide steps and the projected result.
proc register_stage {name} {
    global divide_steps
    if {[regexp {^u_multiply/product\\\[\d+\\\]\.partial_(sum|carry)_q} $name]} {
        return 0
    }
    if {[regexp {^u_multiply/product\\\[\d+\\\]\.term_q} $name]} {
        return 1
    }
    if {[regexp {^u_check/(column_numerator|row_numerator|depth_numerator|divisor)_q} $name]} {
        return 2
    }
    if {[regexp {^u_divide/(stage|depth|coordinate)\\\[(\d+)\\\]\.} $name -> kind step]} {
        return [expr {3 + $step}]
    }
    if {[regexp {^u_divide/result_(cell|depth)_q} $name]} {
        return [expr {3 + $divide_steps}]
    }
    return -1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]

# Group the registers into stages and buses
set divide_steps 0
foreach inst [$block getInsts] {
    if {[regexp {^u_divide/depth\\\[(\d+)\\\]\.} [$inst getName] -> step]} {
        set divide_steps [expr {max($divide_steps, $step + 1)}]
    }
}
set stages {}
set widest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set stage [register_stage $name]
    if {$stage < 0 || ![regexp {^(.*)\\\[(\d+)\\\]\$_[A-Z_]+$} $name -> bus bit]} {
        continue
    }
    dict lappend stages $stage [list $bus $bit $inst]
    set widest [expr {max($widest, $bit + 1)}]
}
if {![dict size $stages]} {
    error "register columns: no lane register matches the stage patterns"
}

# Mark the rows that taps and end caps already take
set row_orient {}
foreach db_row [$block getRows] {
    dict set row_orient [lindex [$db_row getOrigin] 1] [$db_row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Spread the stages from a fifth of the height to near the top, two rows for each bus
set bus_count 0
dict for {stage registers} $stages {
    set buses [lsort -unique [lmap register $registers {lindex $register 0}]]
    dict set stage_buses $stage $buses
    incr bus_count [llength $buses]
}
set first_row [expr {int(0.20 * [$core dy] / $row_dbu)}]
set last_row [expr {int(0.90 * [$core dy] / $row_dbu)}]
set stage_count [dict size $stages]
set gap_rows [expr {($last_row - $first_row - 2 * $bus_count) / $stage_count}]
if {$gap_rows < 2} {
    error "register columns: [expr {2 * $bus_count}] register rows do not fit the tile"
}
set column_pitch [expr {double([$core dx] - 4 * $site_dbu - round(1.8 * $dbu)) / max(1, $widest - 1)}]

# Find the nearest free site in a row, east first, past taps, end caps and registers placed before
proc free_site {y x width} {
    global taken core site_dbu
    set low [expr {[$core xMin] + 2 * $site_dbu}]
    set high [expr {[$core xMax] - 2 * $site_dbu}]
    foreach direction {east west} {
        set candidate $x
        while {$candidate >= $low && $candidate + $width <= $high} {
            set blocker {}
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    lassign $span from to
                    if {$candidate < $to && $candidate + $width > $from} {
                        set blocker $span
                        break
                    }
                }
            }
            if {$blocker eq {}} {
                return $candidate
            }
            lassign $blocker from to
            if {$direction eq "east"} {
                set candidate [expr {[$core xMin] + ($to - [$core xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
            } else {
                set candidate [expr {[$core xMin] + ($from - $width - [$core xMin]) / $site_dbu * $site_dbu}]
            }
        }
    }
    error "register columns: no free site in the row at y = $y for a register at x = $x"
}

# Place every bit of a bus in its column, even bits and odd bits on alternate rows
set sites [open $build/register_sites.tsv w]
puts $sites "register\tx_um\ty_um"
set row $first_row
set placed 0
foreach stage [lsort -integer [dict keys $stages]] {
    incr row $gap_rows
    foreach bus [dict get $stage_buses $stage] {
        foreach register [dict get $stages $stage] {
            lassign $register name bit inst
            if {$name ne $bus} {
                continue
            }
            set y [expr {[$core yMin] + ($row + $bit % 2) * $row_dbu}]
            set x [expr {[$core xMin] + 2 * $site_dbu + round($bit * $column_pitch)}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_dbu * $site_dbu}]
            set width [[$inst getMaster] getWidth]

            set x [free_site $y $x $width]
            dict lappend taken $y [list $x [expr {$x + $width}]]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr placed
        }
        incr row 2
    }
}
close $sites
puts "Placed $placed lane registers in $widest columns over $stage_count stages"
