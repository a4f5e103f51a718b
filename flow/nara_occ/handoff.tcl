# Top hand-off constraints and abstract

source flow/common/open.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out build/handoff
file mkdir $out

# Read the routed top with its extracted wires and the mode's constraints without drivers
# The timing views take an ideal edge at the clock pin, so the mean arrival is counted the same way.
set ::timing_view 1
set ::clock_tree_built 1
read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc constraints/$level.$mode.sdc

# Write the boundary constraints of this mode and corner
# Each budget counts from the mean clock arrival at the macro's registers, which the virtual clocks take as
# their latency. The views carry the insertion delay in their arcs.
set sdc_template [read [set file [open flow/nara_occ/handoff.$mode.sdc]]]
close $file
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unnamed"}]
set values [list @MODE@ $mode @CORNER@ $corner @RUN@ $run @DATABASE@ $build/6_final.odb]
foreach clock {clk ring_clk} tag {CORE RING} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "no mean clock arrival for $clock"
    }
    lappend values @${tag}_MEAN@ [format %.1f $mean]
    puts [format "%s %s: budgets count from the mean clock arrival, %.1f ps" $mode $clock $mean]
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
