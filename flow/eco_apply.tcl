# Threshold voltage swaps and delay cells on the routed database

source flow/common/open.tcl
set eco_source $::env(ECO_SOURCE)
set eco_name $::env(ECO_NAME)
set eco_round $::env(ECO_ROUND)
# New instances are named by round
set prefix [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
read_db $build/$eco_source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap each listed instance to its new master
set swaps [open $build/$eco_name.swaps r]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps

# Put each listed delay cell ahead of its endpoint, beside it, and each repeater at its place, split each
# listed clock net with a copy of its driver, and route the nets that changed
# Only the new cells move and only their nets are routed again; the swaps above come before the incremental
# global route, so that it keeps the swapped cells' wires.
set delays {}
if {[file exists $build/$eco_name.delays]} {
    set channel [open $build/$eco_name.delays r]
    while {[gets $channel line] >= 0} {
        lappend delays $line
    }
    close $channel
}
set splits {}
if {[file exists $build/$eco_name.splits]} {
    set channel [open $build/$eco_name.splits r]
    while {[gets $channel line] >= 0} {
        lappend splits $line
    }
    close $channel
}
if {[llength $delays] || [llength $splits]} {
    source flow/$level/cts.tcl
    source flow/route_layers.tcl
    set status {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    set changed_nets {}
    set index 0
    foreach entry $delays {
        lassign $entry pin_names cell x y
        set pins [get_pins $pin_names]
        set iterm [sta::sta_to_db_pin [lindex $pins 0]]
        lappend changed_nets [$iterm getNet]
        if {$x eq ""} {
            lassign [$iterm getAvgXY] found x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${prefix}_delay_$index -net_name ${prefix}_delay_${index}_net \
            -location [list $x $y]
        lappend changed_nets [$iterm getNet]
        incr index
    }
    foreach entry $splits {
        lassign $entry name x y pins
        set driver [$block findInst $name]
        set copy [odb::dbInst_create $block [$driver getMaster] ${name}_${prefix}_split]
        set net [odb::dbNet_create $block ${name}_${prefix}_split_out]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach pin $pins {
            lassign $pin inst_name term_name
            set iterm [[$block findInst $inst_name] findITerm $term_name]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend changed_nets [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet] $net
    }
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    check_placement -verbose
    global_connect

    # Remove the changed nets' wires, so that the router draws them afresh
    foreach net [lsort -unique $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco_apply: [llength [lsort -unique $changed_nets]] nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt
    detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -drc_report_iter_step 10 -verbose 1
    puts "eco_apply: [llength $delays] delay cells and [llength $splits] clock driver copies placed and routed"
}

write_db $build/$eco_name.odb
puts "eco_apply: $count instances swapped, [llength $delays] delay cells, [llength $splits] clock nets split,\
      wrote $build/$eco_name.odb"
