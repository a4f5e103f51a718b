# Engineering change on the routed database

# Load the typical corner too, since sign-off judges hold there as well
set corners {SS TT FF}
set eco_hold_margin 15
set eco_hold_trigger 0
set eco_setup_room 50
set eco_setup_margin 5
set eco_hold_room 20
# Change by swaps alone, unless a level allows new cells
# The incremental global route drops the detailed wires of every net on a swapped cell, which left the tile's
# four setup swaps with open nets and 9,000 routing rule markers (run r07c).
set eco_hold_buffers 0
set eco_new_cells 0
# Delay cells for the hold misses that swaps leave, placed and routed in the session that applies the swaps
set eco_delay_cells 0
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_repeater_cell BUFx4_ASAP7_75t_L
set eco_delay_margin 2
set eco_port_delay_margin 2
# A BUFx2 of RVT adds about 12 ps at FF and 25 ps at SS
set eco_delay_step_ps 10.0
set eco_setup_step_ps 30.0
set eco_delay_chain_max 4
source flow/common/corners.tcl
source flow/$level/cts.tcl
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
source scripts/flow/hold_classes.tcl
# Rounds of the change, each in a session of its own (mk/backend.mk): round n reads the database that round n-1
# wrote (the routed one for the first) with that database's own extracted wires, and writes 5_2_eco_n, the last
# round 5_2_eco. The apply and report sessions take both names from the environment.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round < 1 || $eco_round > $eco_rounds} {
    error "eco: round $eco_round is outside 1 to $eco_rounds"
}
set eco_source [expr {$eco_round == 1 ? "5_route" : "5_2_eco_[expr {$eco_round - 1}]"}]
set eco_name [expr {$eco_round == $eco_rounds ? "5_2_eco" : "5_2_eco_$eco_round"}]
set ::env(ECO_SOURCE) $eco_source
set ::env(ECO_NAME) $eco_name
set ::env(ECO_ROUND) $eco_round
puts "eco: round $eco_round of $eco_rounds, from $eco_source.odb to $eco_name.odb"
open_stage $build/$eco_source.odb
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $post_tree_dont_use]
source flow/route_layers.tcl
set start [clock seconds]

source flow/common/eco_report.tcl

read_extracted ${eco_name}_before
report_eco ${eco_name}_before

# Keep each instance's master, place and status, and each net's pin count
set instances_before {}
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Track the nets that the change touches, where the level allows new cells
# The incremental global route drops the detailed wires of every net on a swapped cell (run r08b: 1,242 nets),
# so a change made of swaps alone leaves the router out.
if {$eco_new_cells} {
    global_route -start_incremental
}

# Change the clock tree where the level asks for it
file delete $build/$eco_name.splits
if {[info procs clock_eco] ne ""} {
    clock_eco
} else {
    puts "eco: no clock change at $level"
}

# Speed the data paths of setup misses by swapping their cells to SLVT, where hold allows
# The cell nearest the endpoint whose output keeps hold_room of hold slack goes first, one a path in each round.
# SLVT cells have the same outline and pins, so the routed wires stay valid.
proc speed_setup_paths {margin hold_room rounds} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $margin \
                              -group_path_count 2000 -endpoint_path_count 1] {
            set end_name [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
            set cells {}
            foreach point [lreverse [get_property $path_end points]] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
                    continue
                }
                if {[get_full_name [get_cells -of_objects $pin]] ne $end_name} {
                    lappend cells $pin
                }
            }
            lappend candidates $cells
        }
        set chosen {}
        foreach cells $candidates {
            foreach pin $cells {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $chosen [$inst getName]]} {
                    break
                }
                if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL other]} {
                    continue
                }
                set master [[ord::get_db] findMaster $other]
                if {$master eq "NULL" || [catch {get_property $pin slack_min} hold]
                    || ![string is double -strict $hold] || $hold < $hold_room} {
                    continue
                }
                dict set chosen [$inst getName] [list $inst $master]
                break
            }
        }
        dict for {name change} $chosen {
            [lindex $change 0] swapMaster [lindex $change 1]
            incr swapped
        }
        puts [format "eco: setup round %d: %d paths under %.1f ps, %d cells to SLVT, worst setup %.1f ps" $round \
                  [llength $candidates] $margin [dict size $chosen] [sta::worst_slack -max]]
        if {![dict size $chosen]} {
            break
        }
    }
    puts "eco: $swapped data path cells swapped to SLVT for setup"
}

set setup_before [sta::worst_slack -max]
if {$setup_before < $eco_setup_margin} {
    speed_setup_paths $eco_setup_margin $eco_hold_room 8
} else {
    puts [format "eco: setup slack %.1f ps, no repair" $setup_before]
}

# Slow the data paths of hold misses by swapping their cells to RVT, where setup allows
# The cell nearest the endpoint whose output keeps setup_room of setup slack at every corner goes first, one
# a path in each round. RVT cells have the same outline and pins, so the routed wires stay valid.
proc slow_hold_paths {margin setup_room rounds} {
    global corners
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Collect each path's cells first, because a slack query frees the paths found
        set candidates {}
        foreach corner $corners {
            foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                set end_name [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
                set cells {}
                foreach point [lreverse [get_property $path_end points]] {
                    set pin [get_property $point pin]
                    set name [get_full_name $pin]
                    if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
                        continue
                    }
                    if {[get_full_name [get_cells -of_objects $pin]] ne $end_name} {
                        lappend cells $pin
                    }
                }
                lappend candidates $cells
            }
        }
        set chosen {}
        foreach cells $candidates {
            foreach pin $cells {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {![regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_R other]} {
                    continue
                }
                set master [[ord::get_db] findMaster $other]
                if {$master eq "NULL" || [catch {get_property $pin slack_max} setup]
                    || ![string is double -strict $setup] || $setup < $setup_room} {
                    continue
                }
                dict set chosen [$inst getName] [list $inst $master]
                break
            }
        }
        dict for {name change} $chosen {
            [lindex $change 0] swapMaster [lindex $change 1]
            incr swapped
        }
        puts [format "eco: hold round %d: %d paths under %.1f ps, %d cells to RVT, worst hold %.1f ps" $round \
                  [llength $candidates] $margin [dict size $chosen] [sta::worst_slack -min]]
        if {![dict size $chosen]} {
            break
        }
    }
    puts "eco: $swapped data path cells swapped to RVT for hold"
}

# Repair hold at every corner with a margin, where the level misses it
# Cells swapped to another threshold voltage need no new routes. Hold buffers do, and are added only where the
# level allows them.
set hold_before [sta::worst_slack -min]
if {$hold_before < $eco_hold_trigger} {
    slow_hold_paths $eco_hold_margin $eco_setup_room 8
    if {$eco_hold_buffers && [sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -verbose
    }
} else {
    puts [format "eco: hold slack %.1f ps, no repair" $hold_before]
}

# Sharpen slow edges by swapping each driver of a pin over its slew limit to SLVT, where hold allows
# The router left a few long wires that global routing had estimated under the limit (run r10a: five pins, the
# worst 0.364 ns against 0.32 ns on a 196 um net).
proc sharpen_slow_edges {hold_room} {
    global build eco_name
    set drivers {}
    report_check_types -max_slew -violators -no_line_splits > $build/reports/${eco_name}_slew.rpt
    set channel [open $build/reports/${eco_name}_slew.rpt r]
    set report [read $channel]
    close $channel
    foreach line [split $report "\n"] {
        set pin_name [lindex $line 0]
        if {[llength $line] < 4 || [string first / $pin_name] < 0 || [catch {get_pins $pin_name} pin]} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    set swapped 0
    dict for {name driver} $drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL other]} {
            continue
        }
        if {[catch {get_property $driver slack_min} hold] || ![string is double -strict $hold] || $hold < $hold_room} {
            puts "eco: slow edge after $name left, hold slack $hold"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $other]
        incr swapped
    }
    puts "eco: [dict size $drivers] drivers of slow edges, $swapped swapped to SLVT"
}
sharpen_slow_edges $eco_hold_room

# List a repeater for each net whose loads are still over the slew limit, halfway between driver and loads
# After its SLVT swap, run r10c's worst net (196 um from a BUFx3) still read 0.353 ns.
proc plan_repeaters {cell} {
    global build eco_name
    report_check_types -max_slew -violators -no_line_splits > $build/reports/${eco_name}_slew_left.rpt
    set channel [open $build/reports/${eco_name}_slew_left.rpt r]
    set report [read $channel]
    close $channel
    set nets {}
    foreach line [split $report "\n"] {
        set pin_name [lindex $line 0]
        if {[llength $line] < 4 || [string first / $pin_name] < 0 || [catch {get_pins $pin_name} pin]
            || [get_property $pin direction] ne "input"} {
            continue
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set repeaters {}
    foreach net_name [dict keys $nets] {
        set loads {}
        set driver_xy {}
        set load_x 0.0
        set load_y 0.0
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {[get_property $pin direction] eq "output"} {
                set driver_xy [list $x $y]
            } else {
                lappend loads [get_full_name $pin]
                set load_x [expr {$load_x + $x}]
                set load_y [expr {$load_y + $y}]
            }
        }
        if {$driver_xy eq "" || ![llength $loads]} {
            continue
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([lindex $driver_xy 0] + $load_x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {([lindex $driver_xy 1] + $load_y / [llength $loads]) / 2.0 / $dbu}]
        lappend repeaters [list $loads $cell $x $y]
    }
    puts "eco: [llength $repeaters] repeaters for nets still over the slew limit"
    return $repeaters
}
set repeaters {}
if {$eco_delay_cells} {
    set repeaters [plan_repeaters $eco_repeater_cell]
}

# List the hold misses left for delay cells, each ahead of its endpoint, where setup allows
# The swaps cannot mend a register driving a scan input directly; the apply session places and routes the cells.
set delay_pins {}
if {$eco_delay_cells} {
    # Read the path ends first and the setup slacks after, since a slack query can free the path ends
    set endpoints {}
    foreach corner $corners {
        foreach path_end [find_timing_paths -path_delay min -corner $corner \
                              -slack_max [expr {max($eco_delay_margin, $eco_port_delay_margin)}] \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set launch [get_full_name [get_property $path_end startpoint]]
            set margin [expr {[string first / $launch] < 0 ? $eco_port_delay_margin : $eco_delay_margin}]
            if {[get_property $path_end slack] >= $margin} {
                continue
            }
            set name [get_full_name [get_property $path_end endpoint]]
            if {![dict exists $endpoints $name] || [dict get $endpoints $name] < $margin} {
                dict set endpoints $name $margin
            }
        }
    }
    # A miss deeper than one cell gets a chain, one cell for each eco_delay_step_ps that it lacks (run r11's
    # ring node endpoint was 21 ps short at FF), where setup has eco_setup_step_ps for each
    set cells 0
    dict for {name margin} $endpoints {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input" || [string first / $name] < 0} {
            continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        set count 1
        if {[string is double -strict $hold]} {
            set count [expr {max(1, min($eco_delay_chain_max, int(ceil(($margin - $hold) / $eco_delay_step_ps))))}]
        }
        if {[string is double -strict $setup]} {
            while {$count > 1 && $setup < $eco_setup_room + ($count - 1) * $eco_setup_step_ps} {
                incr count -1
            }
            if {$setup < $eco_setup_room} {
                puts "eco: hold at $name left, setup slack $setup"
                continue
            }
        }
        dict set delay_pins $name [list $eco_delay_cell $count]
        incr cells $count
    }
    puts "eco: [dict size $delay_pins] hold endpoints for $cells delay cells"
}

# List the instances that the change made, moved or gave another outline
# A cell swapped to another threshold voltage keeps its outline and pins, and stays where it is.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        dict set changed $name $inst
        continue
    }
    set master_before [[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]]
    set master [$inst getMaster]
    if {[$master_before getWidth] != [$master getWidth] || [$master_before getHeight] != [$master getHeight]} {
        dict set changed $name $inst
    }
}
puts "eco: [dict size $changed] instances made or resized"
if {!$eco_new_cells && [dict size $changed]} {
    error "eco: $level allows no new cells, but [dict size $changed] were made or resized"
}

# Legalize the changed cells around the others
# Every other cell is locked, so that only new and resized cells move, and gets its status back after.
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {[dict size $changed]} {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $instances_before [$inst getName]] 2]
    }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved, and route them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $changed $name] || [lindex [dict get $instances_before $name] 1] ne [$inst getLocation]
                     || [lindex [dict get $instances_before $name] 3] ne [$inst getOrient]}]
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                              || [dict get $pins_before [$net getName]] != [llength [$net getITerms]])} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
if {$eco_new_cells} {
    global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt
    global_connect
}

if {[dict size $touched]} {
    detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set antenna_nets [check_antennas -report_file $build/reports/${eco_name}_antennas.rpt]
    puts "Nets with antenna violations: $antenna_nets"
}
puts "eco: changed and routed in [expr {[clock seconds] - $start}] s"

# Write the changed database from the routed one
# Extraction in this session rewrites the wires in a way that the written database no longer holds (run r07d:
# half the DEF's routes gone, 7,200 minimum area markers), so a session of its own applies the swaps to the
# routed database.
if {$eco_new_cells} {
    write_db $build/$eco_name.odb
} else {
    set swaps [open $build/$eco_name.swaps w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne [lindex [dict get $instances_before [$inst getName]] 0]} {
            puts $swaps [list [$inst getName] $master]
        }
    }
    close $swaps
    set delays [open $build/$eco_name.delays w]
    dict for {pin entry} $delay_pins {
        lassign $entry cell count
        for {set index 0} {$index < $count} {incr index} {
            puts $delays [list [list $pin] $cell]
        }
    }
    foreach repeater $repeaters {
        puts $delays $repeater
    }
    close $delays
    exec openroad -no_init -exit flow/eco_apply.tcl > $build/logs/${eco_name}_apply.log 2>@1
    puts [exec tail -n 1 $build/logs/${eco_name}_apply.log]
}

# Time the changed database on its own extracted wires, in a session of its own where delay cells were added
if {[dict size $delay_pins] || [llength $repeaters]
    || ([file exists $build/$eco_name.splits] && [file size $build/$eco_name.splits])} {
    exec openroad -no_init -exit flow/eco_report.tcl > $build/logs/${eco_name}_report.log 2>@1
    puts "$eco_name:\n[exec cat $build/reports/$eco_name.rpt]"
} else {
    read_extracted $eco_name
    report_eco $eco_name
}
puts "eco: round $eco_round done in [expr {[clock seconds] - $start}] s"

