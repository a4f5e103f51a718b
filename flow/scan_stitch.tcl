# Scan chain stitching

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Find the flop that a synchronizer's first stage feeds, through at most one buffer or inverter
proc second_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach load [[lindex $nets $index] getITerms] {
            set inst [$load getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDF* $cell] && [[$load getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $cell] && $index == 0} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan: synchronizer stage [$flop getName] feeds no flop"
}

# Remove a tie cell and the buffers between it and a port that is now free
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Sort flops by placement into a chain that runs north on its west half and back south on its east half
proc chain_order {flops} {
    set points {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend points [list $flop $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    set order {}
    foreach point [concat $west $east] {
        lappend order [lindex $point 0]
    }
    return $order
}

set block [ord::get_db_block]

# Group the scan flops by clock and pair the synchronizer stages
set domains {}
set followers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan: the clock of [$inst getName] reaches no clock port"
    }
    dict lappend domains $root $inst
    if {[string match $sync_first_stage [$inst getName]]} {
        dict set followers $inst [second_stage $inst]
    }
}
set followed [dict values $followers]
foreach clock [dict keys $domains] {
    if {![dict exists $scan_chains_by_clock $clock]} {
        error "scan: no chain is planned for the flops on $clock"
    }
}

# Stitch each clock's chains
set order_file [open $build/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tflop"
set report [open $build/reports/scan_chains.rpt w]
dict for {clock chains} $scan_chains_by_clock {
    if {![dict exists $domains $clock]} {
        error "scan: no flop is clocked by $clock"
    }
    set leaders {}
    foreach flop [dict get $domains $clock] {
        if {$flop ni $followed} {
            lappend leaders $flop
        }
    }

    # Split the clock's flops west to east into equal chains
    set leaders [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $leaders]
    set count [llength $chains]
    set size [expr {int(ceil(double([llength $leaders]) / $count))}]
    foreach chain $chains {
        set part [lrange $leaders 0 [expr {$size - 1}]]
        set leaders [lrange $leaders $size end]
        set order {}
        foreach flop [chain_order $part] {
            lappend order $flop
            if {[dict exists $followers $flop]} {
                lappend order [dict get $followers $flop]
            }
        }

        # Connect scan_in, each flop's output to the next scan input, and the last output to scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: $design has no scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
            puts $order_file "$chain\t$clock\t$position\t[$flop getName]"
            incr position
        }
        if {[dict exists $followers [lindex $order end]]} {
            error "scan: chain $chain ends on a synchronizer's first stage"
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        remove_dangling $old
        $scan_out connect $net
        puts $report "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        puts "Scan chain $chain on $clock: [llength $order] flops"
    }
}
close $order_file
close $report
