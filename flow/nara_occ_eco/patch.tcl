# Cull margin change on the released routed top

source flow/common/open.tcl
set start $::env(ECO_START)
set edits_file $build/eco_patch.edits
set chains_in [file join [file dirname $start] scan_chains.tsv]
set prefix eco12
open_stage $start
source flow/$level/cts.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Find the start's signal nets that stand near a capacitance or slew limit, on the start's own parasitics at SS
# The router reroutes neighbours of the new wires, and in run r14 it lengthened the net of
# u_cull_port/_1122_/Y, 22.97 fF at FF in release 1.1 against its limit of 23.04, to 23.10. These nets keep
# their wiring like the clock nets below: within 5% of the capacitance limit (SS reads about 2% under FF) or
# within 10% of the slew limit. The parasitics are the release's ECO stage's output beside the start database,
# which make hashes for this stage.
read_spef [file rootname $start].spef
proc limit_rows {check} {
    set rows {}
    set in_table 0
    set file $::build/reports/eco_start[string map {- _} $check].rpt
    report_check_types $check -max_count 5000 > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[string match "---*" $line]} {
            set in_table 1
            continue
        }
        if {!$in_table || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^max } $line]} {
            set in_table 0
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)( \(\w+\))?\s*$} $line -> pin limit value slack]} {
            error "eco_patch: cannot read the $check line: $line"
        }
        lappend rows [list $pin $limit $value $slack]
    }
    if {[llength $rows] == 0} {
        error "eco_patch: report_check_types $check gave no rows"
    }
    return $rows
}
set near_limit {}
foreach {check share} {-max_capacitance 0.05 -max_slew 0.10} {
    set rows [limit_rows $check]
    foreach row $rows {
        lassign $row pin limit value slack
        if {$slack >= $share * $limit} {
            continue
        }
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "eco_patch: no pin $pin"
        }
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set near_limit [$net getName] [list $pin $check $limit $value]
        }
    }
    if {[lindex $rows end 3] < $share * [lindex $rows end 1]} {
        error "eco_patch: the $check report ends inside the margin, so more pins may stand near the limit"
    }
}
puts "eco_patch: [dict size $near_limit] start signal nets near a capacitance or slew limit keep their wiring"

# Names from the synthesized netlist carry bus brackets, which the database escapes
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the start database"
    }
    return $inst
}

# Record every net whose pins change, so that it is routed again
set changed_nets {}
proc touch {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Give the net that a patch reference names
# An input port's own net feeds only its port buffer, so new loads go on the buffer's output.
proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set net [[find_inst $name] findITerm $pin]
            set net [$net getNet]
            if {$net eq "NULL"} {
                error "eco_patch: $name/$pin has no net"
            }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "eco_patch: no port $name"
            }
            set net [$port getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y]
                set net [$net getNet]
            }
            return $net
        }
    }
    error "eco_patch: unknown reference $reference"
}

# Read the patch
set cells {}
set flops {}
set endpoints {}
set channel [open $edits_file r]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cell {lappend cells [lrange $line 1 end]}
        flop {lappend flops [lrange $line 1 end]}
        endpoint {lappend endpoints [lrange $line 1 end]}
        default {error "eco_patch: cannot read the line: $line"}
    }
}
close $channel
puts "eco_patch: [llength $cells] gates, [llength $flops] registers, [llength $endpoints] changed endpoints"
global_route -start_incremental

# Add the cones' gates
set new_insts {}
foreach cell $cells {
    lassign $cell name master_name pins source
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach pin $pins {
        lassign $pin term reference
        connect [$inst findITerm $term] [reference_net $reference]
    }
    lappend new_insts $inst
}

# Add the new registers, their data and outputs
set new_flops {}
foreach flop $flops {
    lassign $flop name master_name clock data output
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    connect [$inst findITerm D] [reference_net $data]
    connect [$inst findITerm QN] [reference_net $output]
    lappend new_insts $inst
    lappend new_flops [list $inst $clock]
}

# Move each changed endpoint to its new cone, keeping the old cone's gates for the sweep
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: $name has no pin $pin"
    }
    lappend old_nets [[$iterm getNet] getName]
    connect $iterm [reference_net $reference]
}
puts "eco_patch: cones added and endpoints moved"

# Sweep the gates that nothing reads any more
# Only logic cells of the old cones go: registers, clock gates, clock buffers and macros stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable] || [$master isBlock]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_logic $inst] || [lsearch -exact $new_insts $inst] >= 0} {
            continue
        }
        set outputs_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set outputs_free 0
            }
        }
        if {!$outputs_free} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco_patch: [llength $removed] gates swept"

# List the swept gates for the sign-off command's comparison with the start database
set channel [open $build/frozen_removed.toml w]
puts $channel "# Gates of release 1.1 that the change swept, written by flow/nara_occ_eco/patch.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach entry [lsort -index 0 $removed] {
    puts $channel "    \"[string map {\\ \\\\} [lindex $entry 0]]\","
}
puts $channel "\]"
close $channel

# Place each new cell at the mean of the pins it shares nets with
# Wide nets (resets, enables) and new cells' own pins take part only once those have a place.
proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set placed {}
foreach inst $new_insts {
    dict set placed $inst ""
}
for {set pass 0} {$pass < 40} {incr pass} {
    set moves {}
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $placed $other_inst]} {
                    set at [dict get $placed $other_inst]
                    if {$at eq ""} {
                        continue
                    }
                } else {
                    set at [pin_center $other]
                }
                set sum_x [expr {$sum_x + [lindex $at 0]}]
                set sum_y [expr {$sum_y + [lindex $at 1]}]
                incr count
            }
        }
        if {$count} {
            lappend moves $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
    foreach {inst at} $moves {
        dict set placed $inst $at
    }
}
puts "eco_patch: new cells placed by their nets"
foreach inst $new_insts {
    set at [dict get $placed $inst]
    if {$at eq ""} {
        error "eco_patch: [$inst getName] shares no net with a placed cell"
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
}

# Hang each new register on the nearest leaf net of its clock gate or clock root
# A leaf net drives register clock pins, never a clock gate's, so no tap net of a gate takes a new load.
proc clock_leaves {net visited} {
    set leaves {}
    set drives_register 0
    set drives_gate 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master_name]} {
            set drives_register 1
        } elseif {[regexp {^ICG} $master_name] || [[$inst getMaster] isBlock]} {
            set drives_gate 1
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $visited [$output getName]]} {
                dict set visited [$output getName] 1
                lappend leaves {*}[clock_leaves $output $visited]
            }
        }
    }
    if {$drives_register && !$drives_gate} {
        lappend leaves $net
    }
    return $leaves
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# A leaf takes new registers up to half its own number (four at least), so that its delay and slew move
# little; a gate's leaves then share its new registers
set leaf_share 0.5
set leaf_sinks {}
set leaf_added {}
set clock_changes {}
foreach entry $new_flops {
    lassign $entry inst clock
    lassign $clock kind name
    if {$kind eq "gate"} {
        set gate [find_inst $name]
        set root_net [[$gate findITerm GCLK] getNet]
        set domain_net [[$gate findITerm CLK] getNet]
    } else {
        set root_net [[$block findBTerm $name] getNet]
        set domain_net $root_net
    }
    set leaves [clock_leaves $root_net [dict create [$root_net getName] 1]]
    if {![llength $leaves]} {
        error "eco_patch: no leaf net under $kind $name for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set sinks [register_sinks $leaf]
        set leaf_name [$leaf getName]
        if {![dict exists $leaf_sinks $leaf_name]} {
            dict set leaf_sinks $leaf_name [llength $sinks]
            dict set leaf_added $leaf_name 0
        }
        if {[dict get $leaf_added $leaf_name] >= max(4, int(ceil($leaf_share * [dict get $leaf_sinks $leaf_name])))} {
            continue
        }
        foreach sink $sinks {
            lassign [pin_center $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_place [[$sink getInst] getLocation]
            }
        }
    }
    if {$best eq ""} {
        error "eco_patch: every leaf net under $kind $name is full for [$inst getName]"
    }
    dict incr leaf_added [$best getName]
    connect [$inst findITerm CLK] $best

    # Move the register beside that sink, so that the leaf's wiring grows little
    # Placed by its data alone, a ring register landed up to 45 um from its leaf, and two ring clock leaves
    # grew from about 32 to 187 um of wire, with 277 ps of clock slew at TT (run r14).
    $inst setLocation {*}$best_place
    lappend clock_changes [list [$inst getName] [$best getName] [format %.1f [expr {double($best_distance) / $dbu}]]]
}

# Find the clock port behind each domain from the chain table
set chain_rows {}
set channel [open $chains_in r]
gets $channel header
while {[gets $channel line] >= 0} {
    lappend chain_rows [split $line "\t"]
}
close $channel

# Join each new register to the nearest chain position of its own clock, after a register that is not a
# synchronizer's first stage, and take its scan enable from that neighbour
set chains {}
foreach row $chain_rows {
    lassign $row chain clock position flop
    dict lappend chains $chain $flop
    dict set chain_clock $chain $clock
}
proc flop_clock_port {inst} {
    global block
    set net [[$inst findITerm CLK] getNet]
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set scan_changes {}
set scan_enable_groups {}
set scan_enable_net {}
foreach entry $new_flops {
    lassign $entry inst clock
    set port [flop_clock_port $inst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $port} {
            continue
        }
        # The last position feeds the chain's output port, so a new register goes only after an inner one
        foreach flop [lrange $members 0 end-1] {
            if {[string match $sync_first_stage $flop]} {
                continue
            }
            set other [$block findInst $flop]
            if {$other eq "NULL"} {
                error "eco_patch: chain register $flop is not in the database"
            }
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $flop $other]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco_patch: no chain on $port for [$inst getName]"
    }
    lassign $best chain flop neighbour
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $flop]
    set next_name [lindex $members [expr {$index + 1}]]
    set next [$block findInst $next_name]
    set next_input [$next findITerm SI]
    set chain_net [$next_input getNet]
    connect [$inst findITerm SI] $chain_net
    connect $next_input [[$inst findITerm QN] getNet]
    # A neighbour that is itself new takes its scan enable from the net it was given
    if {[dict exists $scan_enable_net $neighbour]} {
        set enable_name [dict get $scan_enable_net $neighbour]
    } else {
        set enable_name [[[$neighbour findITerm SE] getNet] getName]
    }
    dict set scan_enable_net $inst $enable_name
    dict lappend scan_enable_groups $enable_name $inst
    set name [$inst getName]
    dict set chains $chain [linsert $members [expr {$index + 1}] $name]
    lappend scan_changes [list $name $chain $flop]
}

# Give the new registers on each scan enable net a buffer of their own
# On their neighbours' nets directly, 84 scan enable pins read 0.38 ns of slew at SS against 0.32 ns in a
# trial; with a buffer each net gains one load.
set index 0
dict for {net_name insts} $scan_enable_groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_scan_enable_$index]
    set output [odb::dbNet_create $block ${prefix}_scan_enable_${index}_net]
    connect [$buffer findITerm A] [$block findNet $net_name]
    connect [$buffer findITerm Y] $output
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        connect [$inst findITerm SE] $output
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    incr index
}
puts "eco_patch: $index scan enable buffers"

# Write the chain table with the new registers in place
set channel [open $build/scan_chains.tsv w]
puts $channel $header
dict for {chain members} $chains {
    set position 0
    foreach flop $members {
        puts $channel "$chain\t[dict get $chain_clock $chain]\t$position\t$flop"
        incr position
    }
}
close $channel

# Legalize the new cells with every start cell locked
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# Keep the new cells off the sites under clock wiring on M1 and M2
# A clock net keeps its wires through the change, so a new cell under them could lose the way to its pins (a
# short of a new net with a hole fill clock leaf on M2 in a trial).
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
set reach [expr {50 * $dbu}]
set blockages {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            if {[$shape xMax] < $x_min - $reach || [$shape xMin] > $x_max + $reach
                || [$shape yMax] < $y_min - $reach || [$shape yMin] > $y_max + $reach} {
                continue
            }
            lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
puts "eco_patch: [llength $blockages] clock wire shapes kept free of new cells"
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose
global_connect

# Report where the new cells went
set channel [open $build/reports/eco_patch.rpt w]
puts $channel "start $start"
puts $channel "gates added [llength $cells], registers added [llength $flops], endpoints moved [llength $endpoints],\
    gates swept [llength $removed]"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $channel [format "new %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $removed {
    puts $channel "swept [join $entry]"
}
foreach entry $clock_changes {
    puts $channel "clock [join $entry]"
}
foreach entry $scan_changes {
    puts $channel "scan [join $entry]"
}
close $channel
write_db $build/4_eco_place.odb
puts "eco_patch: placed, wrote $build/4_eco_place.odb"

# Keep a copy of the wiring of every clock net and near-limit net that gains no pin, to show afterwards that
# the router left it alone
# The copies belong to no net, which the database warns of at every step.
suppress_message ODB 62
set held_copies {}
dict for {name flag} $changed_nets {
    set changed($name) 1
}

# An unchanged net on which an earlier try of this stage stopped keeps its wiring too
# The router rips up neighbours of its new wires and stops when one of them has a pin without an access point
# (DRT-1231), on pins beside held clock wiring. scripts/eco/route.sh lists each such pin and runs the stage
# again.
set unreachable {}
set pins_file $build/eco_unreachable_pins.txt
if {[file exists $pins_file]} {
    set channel [open $pins_file r]
    while {[gets $channel pin] >= 0} {
        if {[string match "inputs *" $pin]} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "eco_patch: no pin $pin, which an earlier try listed"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[info exists changed([$net getName])]} {
            error "eco_patch: the router found no access point at $pin, on the changed net [$net getName]"
        }
        dict set unreachable [$net getName] $pin
    }
    close $channel
}
foreach net [$block getNets] {
    if {([$net getSigType] ne "CLOCK" && ![dict exists $near_limit [$net getName]]
         && ![dict exists $unreachable [$net getName]])
        || [info exists changed([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend held_copies $net $copy
}

# Route afresh the nets on which the release's ECO rounds stopped in an earlier run
# Their router stopped with DRT-1231 at a pin beside the rounds' new repeaters (u_ring_node/status_shadow[42]\
# $_SDFFE_PN0P_/SE in the clean run after r14), which this router had left with the release's wiring and no
# access point of its own. The list holds the pins of flow/nara_occ_eco/reroute_pins.txt and those that
# scripts/eco/rounds.sh listed in this build folder (mk/eco.mk).
set reroute_file $build/eco_reroute_pins.txt
set rerouted_listed {}
if {[file exists $reroute_file]} {
    set channel [open $reroute_file r]
    while {[gets $channel pin] >= 0} {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "eco_patch: no pin $pin, which the ECO rounds listed"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        for {set index 0} {$index < [llength $held_copies]} {incr index 2} {
            if {[lindex $held_copies $index] eq $net} {
                error "eco_patch: the ECO rounds listed $pin on the held net [$net getName]"
            }
        }
        touch $net
        lappend rerouted_listed [list [$net getName] $pin]
    }
    close $channel
}
puts "eco_patch: [llength $rerouted_listed] nets routed afresh for pins that the ECO rounds could not reach"

# Route the changed nets again
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_patch: [dict size $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco_patch_congestion.rpt

# Hold those nets as fixed special wiring while the router works
# The detailed router rips up neighbours of new wires, clock nets among them (4 leaf nets in a trial), and
# ignores wire types and dont_touch. It leaves special nets alone and routes around their shapes.
proc hold_net {net} {
    if {[$net getWire] eq "NULL"} {
        error "eco_patch: [$net getName] lost its wiring before detailed routing"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
    }
    $net setSpecial

    # The router rejects routing guides on a special net, so they wait aside
    global held_guides
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set held_guides $net $guides
    $net clearGuides
}

proc release_net {net} {
    global held_guides
    $net destroySWires
    $net clearSpecial
    foreach entry [dict get $held_guides $net] {
        lassign $entry layer via_layer box congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

set held_guides {}
foreach {net copy} $held_copies {
    hold_net $net
}

# Drop the access points that the release's router stored, so that this one derives them afresh
# With them kept, the router stops on pins of the held nets (DRT-0300, or a crash as it writes them back).
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

detailed_route -output_drc $build/reports/eco_patch_drc.rpt -drc_report_iter_step 10 -verbose 1
foreach {net copy} $held_copies {
    release_net $net
}

# Put the held nets' wiring back from the copies, since the router drops the wires of special nets
foreach {net copy} $held_copies {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
}

# Compare the held nets with their copies
proc wire_data {wire} {
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}
set moved {}
foreach {net copy} $held_copies {
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_data $wire] ne [wire_data $copy]} {
        lappend moved [$net getName]
    }
    odb::dbWire_destroy $copy
}
set channel [open $build/reports/eco_patch_routes.rpt w]
puts $channel "nets routed again [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    puts $channel "  $name"
}
puts $channel "held nets [expr {[llength $held_copies] / 2}] (clock nets, near-limit and listed signal nets), routed as\
    special wiring and put back from their copies, differing from them [llength $moved]"
foreach name $moved {
    puts $channel "  $name"
}
puts $channel "nets held since an earlier try stopped on a pin of theirs without access point [dict size $unreachable]:"
dict for {name pin} $unreachable {
    puts $channel "  $name $pin"
}
puts $channel "near-limit signal nets of the start [dict size $near_limit] (pin, check, limit, value at SS), routed again\
    where the change gave them a pin:"
dict for {name entry} $near_limit {
    puts $channel "  $name [join $entry] [expr {[info exists changed($name)] ? {routed again} : {held}}]"
}
close $channel

write_db $build/5_route.odb
puts "eco_patch: [llength $moved] held nets changed, wrote $build/5_route.odb in\
    [expr {[clock seconds] - $stage_start}] s"
if {[llength $moved]} {
    error "eco_patch: [llength $moved] held nets that gained no pin differ from their copies"
}

# Stop on any routing rule marker that the router left
set markers 0
set channel [open $build/reports/eco_patch_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
if {$markers} {
    error "eco_patch: the router left $markers markers, see $build/reports/eco_patch_drc.rpt"
}
