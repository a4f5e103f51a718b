# Top hand-off constraints and abstract

source flow/common/open.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out build/handoff
file mkdir $out

# Read the routed top with its extracted wires and the mode's constraints without drivers
# The timing views take an ideal edge at the clock pin, so the reference arrivals are counted the same way.
set ::timing_view 1
set ::clock_tree_built 1
read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc constraints/$level.$mode.sdc

# Give the early and late clock arrival, in ps, at the register that the port budgets count from
proc reference_arrival {clock} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
        set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
        return [list [lindex [split $key ,] 1] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
    }
    error "no reference register was chosen for $clock"
}

# Write the boundary constraints of this mode and corner
# Each budget counts from the mean clock arrival at the macro's registers. The views carry the insertion delay
# in their arcs, so a virtual clock with that register's latency stands for the outside registers.
set sdc_template [read [set file [open flow/nara_occ/handoff.$mode.sdc]]]
close $file
set values [list @MODE@ $mode @CORNER@ $corner @RUN@ [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unnamed"}]]
foreach clock {clk ring_clk} tag {CORE RING} {
    lassign [reference_arrival $clock] pin early late
    lappend values @${tag}_PIN@ $pin @${tag}_EARLY@ [format %.1f $early] @${tag}_LATE@ [format %.1f $late]
    puts [format "%s %s: budgets count from %s, %.1f ps early, %.1f ps late" $mode $clock $pin $early $late]
}
set sdc_file $out/$level.$mode.$corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel [string map $values $sdc_template]
close $channel
puts "Wrote $sdc_file"

# Write the abstract once, from the slow functional session
if {$corner eq "SS" && $mode eq "func"} {
    set lef_file $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                     [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    # Obstruct every signal layer over the whole die, and M8 only under its straps
    # The writer bloats each layer to the extent of its own shapes, which stops short of the die's east edge,
    # and it blocks all of M8 and M9 although the supply grid there leaves room between the straps.
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
    }
    append obstruction "    LAYER M8 ;\n"
    set straps 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([$box xMin]) / $dbu}] \
                                        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                        [expr {double([$box yMax]) / $dbu}]]
                incr straps
            }
        }
    }
    append obstruction "  END\n"
    if {!$straps} {
        error "no M8 strap found for the obstruction"
    }

    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    if {![regsub "\n  OBS\n.*?\n  END\n(END $level)" $text "\n$obstruction\\1" text]} {
        error "write_abstract_lef wrote no obstruction section to replace"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
    puts "Wrote $lef_file, obstructions M1 to M7 over the die and $straps M8 straps"
}
