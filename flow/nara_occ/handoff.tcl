# Top hand-off views

source flow/common/open.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out build/handoff
file mkdir $out

# Read the routed top with its extracted wires and the mode's constraints without drivers
# write_timing_model would fold an input driver into every arc, and it leaves out every timing derate.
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

# Write the timing model, named by mode where it is not the functional one
set lib_name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $lib_name -cell_name $level $out/$lib_name.lib

# Make the supplies power and ground pins
# The writer lists VDD and VSS as signal inputs, which a netlist tool would expect to be driven.
set channel [open $out/$lib_name.lib]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set supplies 0
incr supplies [regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);\n" text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
    incr supplies [regsub "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}" $text \
                       "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
}
if {$supplies != 3} {
    error "the supply pins of $lib_name.lib were not found as written"
}

# Measure what the derates take from each input's setup and hold slack
# write_timing_model times the arcs without the derates, which would leave every input's setup and hold arc
# optimistic by 5% of the macro's clock tree and data path. Each input's arcs are raised by the slack that the
# derates take, less the change in the arrival at the register that its budget counts from.
proc input_slacks {} {
    set arrivals [dict create]
    foreach clock {clk ring_clk} {
        lassign [reference_arrival $clock] pin early late
        dict set arrivals $clock [list $early $late]
    }
    set slacks [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk rst_n ring_rst_n}} {
            continue
        }
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return [list $arrivals $slacks]
}
lassign [input_slacks] derated_arrivals derated_slacks
foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
}
lassign [input_slacks] plain_arrivals plain_slacks
foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $type
    set_timing_derate -late 1.05 $type
}
set corrections [dict create]
dict for {name slacks} $derated_slacks {
    set clock [expr {[regexp {^(ring_|scan_in\[19\])} $name] ? "ring_clk" : "clk"}]
    lassign [dict get $plain_arrivals $clock] early_plain late_plain
    lassign [dict get $derated_arrivals $clock] early_derated late_derated
    lassign $slacks setup_derated hold_derated
    lassign [dict get $plain_slacks $name] setup_plain hold_plain
    set setup 0.0
    set hold 0.0
    if {[string is double -strict $setup_derated] && abs($setup_derated) < 1e6} {
        set setup [expr {$setup_plain - $setup_derated + $late_plain - $late_derated}]
    }
    if {[string is double -strict $hold_derated] && abs($hold_derated) < 1e6} {
        set hold [expr {$hold_plain - $hold_derated - ($early_plain - $early_derated)}]
    }
    dict set corrections $name [list $setup $hold]
}

# Raise the input arcs by their corrections
set lines {}
set pin ""
set check ""
set raised 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
        set check ""
    } elseif {$check ne "" && [dict exists $corrections $pin] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        set offset [lindex [dict get $corrections $pin] [expr {$check eq "setup" ? 0 : 1}]]
        set line [format "%s%.5f%s" $head [expr {$value + $offset}] $tail]
        incr raised
    }
    lappend lines $line
}
set text [join $lines "\n"]
set largest 0.0
dict for {name values} $corrections {
    foreach value $values {
        set largest [expr {max($largest, abs($value))}]
    }
}
puts [format "Raised %d input constraint values by the derates' share, at most %.1f ps" $raised $largest]
set channel [open $out/$lib_name.lib w]
puts -nonewline $channel $text
close $channel
puts "Wrote $out/$lib_name.lib"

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
