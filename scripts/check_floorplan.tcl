# Floorplan and scan check

set level $::env(LEVEL)
set build build/$level
source flow/common/platform.tcl
source flow/$level/config.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
puts "Checking $build/$stage.odb against flow/$level/config.tcl"

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(FAULT)]} {
    puts "Applying $::env(FAULT)"
    source $::env(FAULT)
}

# Record a failure unless a condition holds
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Name the edge of the die that a port's pin lies on
proc pin_edge {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return none
    }
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

# Give a pin's centre as a fraction of the die's width and height
proc pin_place {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}] \
                 [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]]
}

# Check the edge and span of the pins that match a pattern
proc expect_pins {pattern edge from to} {
    global block
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set side [pin_edge $bterm]
        lassign [pin_place $bterm] x y
        set along [expr {$edge in {south north} ? $x : $y}]
        expect {$side eq $edge && $along >= $from && $along <= $to} \
            "pin [$bterm getName] is on the $side edge at [format %.2f $along], expected $edge from $from to $to"
    }
    expect {$count > 0} "no pin matches $pattern"
}

# Follow a net back through buffers and inverters to the instance or port that drives it
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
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
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Routing layers follow the locked limits
set limits [open signoff/$level.limits.toml r]
set locked_top ""
foreach line [split [read $limits] "\n"] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> locked_top
}
close $limits
expect {$max_layer eq $locked_top} "flow routes to $max_layer, the limits say $locked_top"
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                expect {[$layer getName] eq $power_pin_layer} \
                    "supply pin [$bterm getName] is on [$layer getName], expected $power_pin_layer"
            } else {
                expect {[$layer getRoutingLevel] <= $max_level} \
                    "pin [$bterm getName] is on [$layer getName], above $max_layer"
            }
        }
    }
}
puts "Routing layers checked"

# Utilization, shape and keep-outs of the level
source scripts/check_floorplan_$level.tcl

# Scan chains: every scan flop on exactly one chain, stitched in the listed order
set chains {}
set order [open $build/scan_chains.tsv r]
gets $order
while {[gets $order line] >= 0} {
    lassign [split $line "\t"] chain clock position flop
    dict lappend chains $chain [list $clock $flop]
}
close $order
set on_chain {}
dict for {chain flops} $chains {
    set clocks [lsort -unique [lmap entry $flops {lindex $entry 0}]]
    expect {[llength $clocks] == 1} "chain $chain mixes clocks $clocks"
    set previous "scan_in\[$chain\]"
    foreach entry $flops {
        set name [lindex $entry 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "chain $chain lists $name, which is not in the design"
            continue
        }
        expect {[string match SDF* [[$inst getMaster] getName]]} "chain $chain holds $name, which is no scan flop"
        set source [net_source [[$inst findITerm SI] getNet]]
        expect {$source eq $previous} "chain $chain: $name takes its scan input from '$source', expected $previous"
        dict set on_chain $name $chain
        set previous $name
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    expect {$scan_out ne "NULL" && [net_source [$scan_out getNet]] eq $previous} \
        "chain $chain: scan_out\[$chain\] is not driven by its last flop $previous"
    expect {![string match $sync_first_stage $previous]} "chain $chain ends on synchronizer stage $previous"
}
set planned 0
dict for {clock numbers} $scan_chains_by_clock {
    incr planned [llength $numbers]
}
expect {[dict size $chains] == $planned} "[dict size $chains] chains are stitched, $planned are planned"
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr unchained
    }
}
expect {$unchained == 0} "$unchained scan flops are on no chain"
puts "[dict size $chains] scan chains checked, [dict size $on_chain] flops"

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] problems"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
