# Top abstract

source flow/common/open.tcl
set database $::env(DATABASE)
set lef_file $::env(LEF_FILE)
file mkdir [file dirname $lef_file]

# Read the routed top and write its abstract
read_db $database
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

# Put them in place of the writer's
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
