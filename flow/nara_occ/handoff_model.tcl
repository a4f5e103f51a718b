# Top timing view from flat timing

set mode $::env(MODE)
set corner $::env(CORNER)
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set level nara_occ
set top build/[expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : $level}]
set tile build/occ_tile

# Read the corner's cells and macros
source flow/common/platform.tcl
if {[info commands suppress_message] ne ""} {
    source $platform_dir/liberty_suppressions.tcl
}
foreach lib [concat [cell_libs $corner {L R SL}] $sram_libs] {
    read_liberty $lib
}

# Link the top with every tile copy and read both levels' parasitics
# The tiles are timed from their netlist, so that their scan and port paths reach the view as they are.
read_verilog $tile/6_final.v
read_verilog $top/6_final.v
link_design $level
set tiles [get_cells -filter "ref_name == occ_tile" *]
if {[llength $tiles] != 8} {
    error "[llength $tiles] tile instances linked, 8 expected"
}
foreach instance $tiles {
    read_spef -path [get_full_name $instance] $tile/6_final.spef
}
read_spef $top/6_final.spef
puts "handoff: $mode $corner: linked $level with [llength $tiles] tiles and both levels' parasitics"

# Read the boundary constraints that handoff.tcl wrote for this mode and corner
set sdc_file $out/$level.$mode.$corner.sdc
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
source $sdc_file
if {![regexp {set_timing_derate -early ([0-9.]+) -cell_delay} $sdc_text -> early_derate]
    || ![regexp {set_timing_derate -late ([0-9.]+) -cell_delay} $sdc_text -> late_derate]
    || ![regexp {set_load ([0-9.]+) \[all_outputs\]} $sdc_text -> output_load]} {
    error "$sdc_file has no derate or output load to read"
}

# Give each input's setup and hold slack and each output's latest and earliest arrival, in ps
proc port_timing {} {
    set timing [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk}} {
            continue
        }
        dict set timing $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    foreach port [all_outputs] {
        set values {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            lappend values [get_property [sta::get_port_pin $port] $property]
        }
        dict set timing [get_full_name $port] $values
    }
    return $timing
}

proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Time the ports with the derates, then without them, and write the model without them
# write_timing_model leaves out every timing derate, and the boundary constraints derate the view's arcs
# again, so the arcs are corrected below to give the derated flat timing.
set derated [port_timing]
foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
}
set plain [port_timing]
set lib_name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
set lib_file $out/$lib_name.lib
write_timing_model -library_name $lib_name -cell_name $level $lib_file
puts "handoff: $mode $corner: wrote the flat model to $lib_file"

set channel [open $lib_file]
set text [read $channel]
close $channel

# Interpolate a one-axis table at a value, as the timer does
proc table_value {axis values x} {
    set last [expr {[llength $axis] - 1}]
    set index 0
    while {$index < $last - 1 && $x > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Rewrite one clock-to-output group for a latest or earliest arrival
# Each delay table is moved so that, at the boundary load and under the boundary derate, it gives the flat
# arrival of its edge. The table keeps the output driver's slope over the load.
proc output_group {group rise fall derate label} {
    set lines {}
    set table ""
    foreach line [split $group "\n"] {
        if {$label ne "" && [regexp {^(\s*)timing_type : rising_edge;$} $line -> indent]} {
            lappend lines $line
            set line "${indent}sdf_cond : \"$label\";"
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis_text]} {
            set axis [split [string map {" " ""} $axis_text] ,]
        } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values_text tail]} {
            set values [split [string map {" " ""} $values_text] ,]
            set arrival [expr {$table eq "cell_rise" ? $rise : $fall}]
            set offset [expr {$arrival / $derate - [table_value $axis $values $::output_load]}]
            set moved {}
            foreach value $values {
                lappend moved [format %.5f [expr {$value + $offset}]]
            }
            set line $head[join $moved ,]$tail
            set ::largest_offset [expr {max($::largest_offset, abs($offset))}]
        }
        lappend lines $line
    }
    return [join $lines "\n"]
}

# Give every output a latest and an earliest clock-to-output group
# The writer keeps one group per output from its latest paths, which would serve hold as well. Of two
# parallel arcs the timer takes the larger for setup and the smaller for hold. OpenSTA merges two groups
# that differ only in their tables, so the earliest one carries an sdf_cond label, without a when condition.
set largest_offset 0.0
set outputs 0
set pattern {(\n      timing\(\) \{\n        related_pin : "[^"]+";\n        timing_type : rising_edge;\n.*?\n      \}\n)}
set result ""
set rest $text
while {[regexp -indices {\n    pin\("([^"]+)"\) \{\n      direction : output;} $rest match name_range]} {
    set name [string range $rest {*}$name_range]
    set pin_end [string first "\n    \}\n" $rest [lindex $match 1]]
    append result [string range $rest 0 [lindex $match 1]]
    set body [string range $rest [expr {[lindex $match 1] + 1}] $pin_end]
    set rest [string range $rest [expr {$pin_end + 1}] end]
    if {[regexp -indices $pattern $body group_range] && [dict exists $derated $name]} {
        set group [string range $body {*}$group_range]
        lassign [dict get $derated $name] max_rise max_fall min_rise min_fall
        if {![timed $max_rise] || ![timed $max_fall] || ![timed $min_rise] || ![timed $min_fall]} {
            error "$name has no clocked arrival in the flat session"
        }
        set latest [output_group $group $max_rise $max_fall $late_derate ""]
        set earliest [output_group $group $min_rise $min_fall $early_derate hold]
        set body [string replace $body {*}$group_range [string trimright $latest "\n"]$earliest]
        incr outputs
    }
    append result $body
}
set text $result$rest
puts [format "handoff: $mode $corner: %d outputs have latest and earliest groups, tables moved by at most %.1f ps" \
          $outputs $largest_offset]

# Raise each input's setup and hold arcs by the slack that the derates take from it
set corrections [dict create]
dict for {name slacks} $derated {
    if {[llength $slacks] != 2} {
        continue
    }
    lassign $slacks setup_derated hold_derated
    lassign [dict get $plain $name] setup_plain hold_plain
    set setup [expr {[timed $setup_derated] ? $setup_plain - $setup_derated : 0.0}]
    set hold [expr {[timed $hold_derated] ? $hold_plain - $hold_derated : 0.0}]
    dict set corrections $name [list $setup $hold]
}
set lines {}
set pin ""
set check ""
set raised 0
set largest 0.0
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
        set check ""
    } elseif {$check ne "" && [dict exists $corrections $pin] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        set offset [lindex [dict get $corrections $pin] [expr {$check eq "setup" ? 0 : 1}]]
        set line [format "%s%.5f%s" $head [expr {$value + $offset}] $tail]
        set largest [expr {max($largest, abs($offset))}]
        incr raised
    }
    lappend lines $line
}
set text [join $lines "\n"]
puts [format "handoff: $mode $corner: raised %d input constraint values by the derates' share, at most %.1f ps" \
          $raised $largest]

# Add the supplies and give the cell the area of its outline
# The flat netlist has no supply ports, and the writer takes the area of the cells.
set channel [open $out/$level.lef]
set lef [read $channel]
close $channel
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    error "no SIZE found in $out/$level.lef"
}
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set edits 0
incr edits [regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);\n" text]
incr edits [regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" [expr {$width * $height}]] text]
set supplies "    pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
append supplies "    pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n"
incr edits [regsub {(\n    is_macro_cell : true;\n)} $text "\\1$supplies" text]
if {$edits != 3} {
    error "the header of $lib_name.lib was not found as written"
}

set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "handoff: $mode $corner: wrote $lib_file"
