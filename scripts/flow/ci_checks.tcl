# Flow checks for CI

source flow/common/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set failures {}
puts "Checking $build/$stage.odb with $sdc"

# Read the constraints and fail on every object query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::ci_COMMAND {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::ci_$command ::$command
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}
puts "Constraints read, [llength $unmatched] queries matched nothing"

# Check that every endpoint is constrained
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks \
          > $build/reports/ci_check_setup.rpt]} {
    lappend failures "check_setup: [exec head -n 5 $build/reports/ci_check_setup.rpt]"
}
puts "Endpoints checked"

# Check that macros are placed, on the grid, inside the core, unrotated or mirrored, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is rotated ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on its net and that each grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "[expr {$open_supplies - 5}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
        lappend failures "power grid $net is not connected: $message"
    }
}
puts "Supplies checked"

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CI FLOW CHECKS FAIL: [llength $failures] problems"
    exit 1
}
puts "CI FLOW CHECKS PASS"
