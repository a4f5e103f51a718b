# Top clock settings

# Route the clock on M5 to M7, above the tiles' own layers
# With the M6 estimate, the registers' latest clock came 80 ps later at global route (run r05a), since upright
# wires go on M5, whose resistance is 1.6 times M6's. build_clock_tree estimates the top's clock wires with the
# mean of M5 and M6 instead. With M6 and M7 alone, global routing did not clear its overflow (run r05b).
set clock_min_layer M5
set clock_max_layer M7
set clock_rc_layer M6

# Repair margins in ps, and cells kept out of repair
set setup_margin 10
set hold_margin 10
set post_tree_dont_use {*_SL}

# Trunk cells and spacing
# Every long trunk wire is a two-pin net with a repeater at least every trunk_repeat_um, and a node that
# feeds several wires drives a branch buffer beside it for each (branch_um and longer). Global routing
# detoured the four-load net of the top trunk's first node to 268 ps at FF (run r05c); on a two-pin net of
# 120 um a detour of half its length adds about 25 ps at SS. Longer pieces are faster: a BUFx16f takes
# about 35 ps at SS whatever its wire, and with 70 um pieces the trunk took 0.5 ps/um.
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set trunk_repeat_um 120.0
set branch_um 20.0
# Top registers and clock gates per tap, and the rounds of the clustering that groups them
set top_sinks_per_tap 140
set gates_per_tap 10
# Balancing aims at the latest branch, but no later than the insertion limit of both levels less the tile's
# late registers and a margin for routed clock wires, in ps at SS
set insertion_limit_ps 595.0
set latency_margin_ps 30.0
set cluster_rounds 20

# Give the clock latency inside a tile at SS, midway between the earliest and latest register of its view
proc tile_latency {} {
    set channel [open build/occ_tile/occ_tile_SS.lib r]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> time]} {
            error "cts: the tile's SS view gives no $kind clock tree path"
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Give how far the tile's latest register lies after its mean, in ps at SS
proc tile_late_offset {} {
    set channel [open build/occ_tile/occ_tile_SS.lib r]
    set text [read $channel]
    close $channel
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
    return [expr {$late - [tile_latency]}]
}

# Outlines of the macros in um, with a halo that keeps trunk cells off their edges
proc macro_boxes {halo} {
    global dbu
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
                               [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
        }
    }
    return $boxes
}

# Move a point in um out of any macro, the shortest way, and into the core
proc clear_of_macros {x y} {
    global trunk_boxes core_box
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $trunk_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                                  [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
                set moved 1
            }
        }
        lassign $core_box cx0 cy0 cx1 cy1
        set x [expr {min(max($x, $cx0 + 1.0), $cx1 - 3.0)}]
        set y [expr {min(max($y, $cy0 + 0.5), $cy1 - 1.0)}]
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# Make a clock buffer at a point in um, cleared of the macros, and give back the instance
proc trunk_buffer {name cell x y} {
    global dbu
    set block [ord::get_db_block]
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Give the output net of a driver, made if it has none
proc driver_net {driver} {
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} {
        set net [clock_net [$driver getName]_out]
        [$driver findITerm Y] connect $net
    }
    return $net
}

# Join a driver's output to a load's input over an L-shaped path, horizontal first, with a repeater wherever the
# wire would run longer than trunk_repeat_um
proc trunk_wire {from to name} {
    global trunk_cell trunk_repeat_um
    lassign [inst_xy $from] x0 y0
    lassign [inst_xy $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $trunk_repeat_um)))}]
    set driver $from
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        if {$piece < $pieces} {
            set along [expr {$length * $piece / $pieces}]
            set run [expr {abs($x1 - $x0)}]
            if {$along <= $run} {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
            }
            set load [trunk_buffer ${name}_rep$piece $trunk_cell $x $y]
        } else {
            set load $to
        }
        [$load findITerm A] connect [driver_net $driver]
        set driver $load
    }
}

# Join a node to several loads, each long wire from a branch buffer of its own beside the node, so that no long
# wire shares a net with another; loads within branch_um of the node share its net
proc fan_out {node loads name} {
    global trunk_cell branch_um
    lassign [inst_xy $node] x y
    set index 0
    foreach load $loads {
        lassign [inst_xy $load] lx ly
        if {[llength $loads] == 1 || abs($lx - $x) + abs($ly - $y) < $branch_um} {
            trunk_wire $node $load ${name}_$index
        } else {
            set branch [trunk_buffer ${name}_br$index $trunk_cell [expr {$x + 1.0 * ($index % 2)}] \
                            [expr {$y + 1.0 * ($index / 2)}]]
            [$branch findITerm A] connect [driver_net $node]
            trunk_wire $branch $load ${name}_$index
        }
        incr index
    }
}

# Group points {x y item} into k clusters by Lloyd's rounds, seeded along the sorted points
proc cluster_points {points k rounds} {
    set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
    set centres {}
    for {set index 0} {$index < $k} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $k)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lrepeat $k {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set distance 1e12
            for {set index 0} {$index < $k} {incr index} {
                lassign [lindex $centres $index] cx cy
                set here [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$here < $distance} {
                    set distance $here
                    set best $index
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        set kept {}
        foreach group $members {
            if {![llength $group]} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            lappend kept $group
        }
        set k [llength $centres]
    }
    return [lmap centre $centres group $kept {list {*}$centre $group}]
}

# Split loads in two at the median of their longer side
proc split_loads {loads} {
    set xs [lmap load $loads {lindex [inst_xy $load] 0}]
    set ys [lmap load $loads {lindex [inst_xy $load] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set ranked [lsort -real -index 1 [lmap load $loads {list $load [lindex [inst_xy $load] $axis]}]]
    set half [expr {[llength $ranked] / 2}]
    return [list [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 0}] \
                 [lmap item [lrange $ranked $half end] {lindex $item 0}]]
}

# Build a trunk by the method of means and medians: a buffer at the middle of the loads, which splits them in
# four at the medians; every load sits the same number of buffers below the driver, which is the least that
# drives at most four loads a buffer
proc mmm_trunk {driver loads name {levels 0}} {
    global trunk_cell
    if {$levels == 0} {
        set levels 1
        while {pow(4, $levels) < [llength $loads]} {
            incr levels
        }
    }
    # The node sits at the middle of the loads' bounding box, which bounds the longest wire below it; at their
    # mean, the first node sat among the SRAMs' taps and the south taps' wires ran back past the head
    set xs [lmap load $loads {lindex [inst_xy $load] 0}]
    set ys [lmap load $loads {lindex [inst_xy $load] 1}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set node [trunk_buffer $name $trunk_cell $cx $cy]
    trunk_wire $driver $node $name
    if {$levels == 1} {
        fan_out $node $loads $name
        return
    }
    set groups {}
    foreach half [expr {[llength $loads] > 1 ? [split_loads $loads] : [list $loads]}] {
        foreach quarter [expr {[llength $half] > 1 ? [split_loads $half] : [list $half]}] {
            if {[llength $quarter]} {
                lappend groups $quarter
            }
        }
    }
    # Each group's subtree starts from a branch buffer beside this node
    set index 0
    foreach group $groups {
        if {[llength $groups] > 1} {
            lassign [inst_xy $node] x y
            set branch [trunk_buffer ${name}_br$index $trunk_cell [expr {$x + 1.0 * ($index % 2)}] \
                            [expr {$y + 1.0 * ($index / 2)}]]
            [$branch findITerm A] connect [driver_net $node]
        } else {
            set branch $node
        }
        mmm_trunk $branch $group $name$index [expr {$levels - 1}]
        incr index
    }
}

# Give each cluster of clock loads a tap buffer at its centre, and give back the taps
proc cluster_taps {loads per_tap name} {
    global tap_cell cluster_rounds
    set clusters [expr {max(1, int(round([llength $loads] / double($per_tap))))}]
    set taps {}
    set index 0
    foreach cluster [cluster_points $loads $clusters $cluster_rounds] {
        lassign $cluster x y members
        set tap [trunk_buffer clktap_$name$index $tap_cell $x $y]
        set net [clock_net clktap_$name${index}_out]
        [$tap findITerm Y] connect $net
        foreach member $members {
            [lindex $member 2] connect $net
        }
        lappend taps $tap
        incr index
    }
    return $taps
}

# Build the core clock's trunk and the ring clock's tree
# The tree builder alone would put the SRAMs and tiles on one macro tree and clock them well before the
# registers, and brought the tile pins to 368-410 ps, so the core clock's trunk is placed here, from the corner
# pin, and every load of the clock net is moved to a tap of it:
#   root buffer at the pin, and a feed up the west channel to a hub in the channel between the rows of tiles,
#     in the central channel
#   tile trunk: from the hub, one node on the south strip for the south row of tiles and one beside the hub for
#     the north row; each drives a tap buffer under the clock pin of each of its four tiles
#   top trunks: the top's registers in clusters of about top_sinks_per_tap, each with a tap buffer at its
#     centre, and a tap beside each SRAM clock pin, joined by a means-and-medians trunk to a head buffer
#     beside the hub; the clock gates in clusters of about gates_per_tap, on a trunk of their own from a
#     second head, a level shallower
# Every long wire is a two-pin net (fan_out, trunk_wire). Only the register taps' nets, the gated nets and the
# ring clock get trees from the tree builder, so that the trunk is not buffered again; its long-wire repair is
# left off, since it put four more buffers into the trunk's own 150 um wires. balance_clock_tree then delays
# the early branches.
proc build_clock_tree {} {
    global sram_masters dbu trunk_boxes core_box trunk_cell tap_cell top_sinks_per_tap gates_per_tap
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set trunk_boxes [macro_boxes 1.0]

    # Estimate clock wires with the mean of M5 and M6, in kohm and fF per um
    set_wire_rc -clock -resistance 0.01558 -capacitance 0.1739
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                      [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

    # Take the loads off the core clock net
    set clk [$block findNet clk]
    set sram_pins {}
    set tile_pins {}
    set gate_loads {}
    set register_loads {}
    foreach iterm [$clk getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $sram_masters} {
            lappend sram_pins $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend tile_pins $iterm
        } elseif {[string match ICG* $master]} {
            lappend gate_loads [list {*}[inst_xy $inst] $iterm]
        } else {
            lappend register_loads [list {*}[inst_xy $inst] $iterm]
        }
        $iterm disconnect
    }
    puts "Took [llength $sram_pins] SRAM clock pins, [llength $tile_pins] tile clock pins,\
          [llength $gate_loads] clock gates and [llength $register_loads] registers off the clock net"
    if {[llength $tile_pins] != 8} {
        error "cts: found [llength $tile_pins] tile clock pins on clk, expected 8"
    }

    # Root buffer beside the corner pin
    set port [[lindex [$clk getBTerms] 0] getBBox]
    set root [trunk_buffer clktrunk_root $trunk_cell [expr {[$port xMin] / $dbu}] 1.5]
    [$root findITerm A] connect $clk

    # Tap buffers under the tile clock pins, and the rows they form
    set rows {}
    foreach iterm $tile_pins {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found px py
        set name clktap_[string map {/ _ [ _ ] _ . _} [$inst getName]]
        set tap [trunk_buffer $name $tap_cell [expr {$px / $dbu}] [expr {$py / $dbu - 2.0}]]
        set net [clock_net ${name}_out]
        [$tap findITerm Y] connect $net
        $iterm connect $net
        dict lappend rows [expr {round($py / $dbu)}] $tap
    }
    set row_ys [lsort -integer [dict keys $rows]]
    if {[llength $row_ys] != 2} {
        error "cts: the tile clock pins form [llength $row_ys] rows, expected 2"
    }

    # Tile trunk: the central channel lies between the middle two columns of tiles
    set tile_xs [lsort -real [lmap iterm $tile_pins {lindex [inst_xy [$iterm getInst]] 0}]]
    set centre_x [expr {([lindex $tile_xs 3] + [lindex $tile_xs 4]) / 2.0}]
    set south_y [expr {[lindex $row_ys 0] - 4.0}]
    set north_y [expr {[lindex $row_ys 1] - 4.0}]
    # The hub lies in the channel between the rows of tiles, near the middle of the die and of the top's taps
    set middle_y [expr {$north_y - 2.0}]
    set west_x [expr {([lindex $tile_xs 1] + [lindex $tile_xs 2]) / 2.0}]
    set feed [trunk_buffer clktrunk_tile_feed $trunk_cell $west_x $middle_y]
    set centre [trunk_buffer clktrunk_tile_centre $trunk_cell $centre_x $middle_y]
    trunk_wire $root $feed clktrunk_tile_feed
    trunk_wire $feed $centre clktrunk_tile_centre
    set row_nodes {}
    foreach row_y $row_ys name {clktrunk_tile_south clktrunk_tile_north} {
        set node [trunk_buffer $name $trunk_cell $centre_x [expr {$row_y - 4.0}]]
        fan_out $node [dict get $rows $row_y] $name
        lappend row_nodes $node
    }

    # Top taps: the top's registers in clusters, whose trees the tree builder makes, the clock gates in
    # clusters driven directly, one level earlier, and each SRAM clock pin on a tap of its own beside it
    set register_taps [cluster_taps $register_loads $top_sinks_per_tap top]
    set gate_taps [cluster_taps $gate_loads $gates_per_tap gate]
    set sram_taps {}
    foreach iterm $sram_pins {
        lassign [$iterm getAvgXY] found x y
        set name clktap_[string map {/ _ [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
        set tap [trunk_buffer $name $tap_cell [expr {$x / $dbu}] [expr {$y / $dbu}]]
        set net [clock_net ${name}_out]
        [$tap findITerm Y] connect $net
        $iterm connect $net
        lappend sram_taps $tap
    }
    puts "Clock taps: [llength $register_taps] for registers, [llength $gate_taps] for clock gates,\
          [llength $sram_taps] for SRAM clock pins"

    # Top trunks from the tile trunk's centre node, each with a head buffer beside it where balancing adds
    # delay: one to the register and SRAM taps, and one to the clock gates' taps, a level shallower, since a
    # gate and its own tree come on top of it (the hole fill's window gate was the latest branch, 48 ps past
    # the balancing cap, in run r05c)
    lassign [inst_xy $centre] x y
    set head [trunk_buffer clktrunk_top_head $trunk_cell $x [expr {$y + 2.0}]]
    set gate_head [trunk_buffer clktrunk_gate_head $trunk_cell [expr {$x + 1.0}] [expr {$y + 2.0}]]
    fan_out $centre [concat $row_nodes [list $head $gate_head]] clktrunk_tile_centre
    mmm_trunk $head [concat $register_taps $sram_taps] clktrunk_top
    mmm_trunk $gate_head $gate_taps clktrunk_gate

    # Nets that get trees: the top taps' nets and every gated net below them, and the ring clock's
    set tree_nets {}
    foreach tap $register_taps {
        lappend tree_nets [[[$tap findITerm Y] getNet] getName]
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    lappend tree_nets ring_clk
    estimate_parasitics -placement
    # Leaf clusters of at most 20 um, and long clock wires repaired: run r06d's leaves spanned up to 55 um from
    # a BUFx16f, and their 38 register pins saw 79.7 ps of slew at TT against the limit of 60 ps. No non-default
    # rule on the trees' root nets: over the cull banks the global router gave up the hole fill's gated roots'
    # rules one at a time and began its overflow rounds again after each (GRT-0273, runs r09b and r09c). The
    # trunk keeps its own route.
    clock_tree_synthesis \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -root_buf BUFx16f_ASAP7_75t_L \
        -clk_nets [join $tree_nets " "] \
        -sink_clustering_enable \
        -sink_clustering_max_diameter 20 \
        -apply_ndr none \
        -repair_clock_nets
    split_wide_clock_nets
}

# Split every clock net that drives registers or clock gates and whose loads spread wider than split_hpwl_um: its
# loads are grouped by Lloyd's rounds into the fewest groups that each span at most split_group_um, the driver
# moves to the first group's centre, and a copy of the driver, on the same input net, drives each other group
# from its centre. The split adds no buffer level, so the branch keeps its delay. Global routing gives the clock
# layers only to nets that drive clock buffers; a net that drives registers takes the signal layers. Routed on
# M2 to M4, the leaves of tap clktap_top8 (20 registers over 45 x 57 um from a BUFx16f) saw 132.8 ps of slew at
# TT, and a hole fill leaf of 9 registers over 50 um half-perimeter 64.2 ps, against the limit of 60 ps; tap
# clktap_gate6 drove a clock gate 133 um from the rest of its gates at 99 ps (run r10e). A first version put a
# buffer level below each wide net instead, and took the pose CDC's gated branch, split twice, 30 ps past the
# latest register. With the split above 42 um, one hole fill leaf of 9 registers over 33.5 um from a BUFx16f still
# read 61.4 ps at TT after routing (release run r12), so nets over 28 um are split now.
set split_hpwl_um 28.0
set split_group_um 24.0
set split_max_groups 8

proc points_hpwl {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_wide_clock_nets {} {
    global dbu split_hpwl_um split_group_um split_max_groups cluster_rounds
    set block [ord::get_db_block]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set points {}
        set registers 0
        set macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set macro 1
            }
            if {![regexp {^(BUF|INV)} [$master getName]]} {
                incr registers
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
        }
        # Only a buffer's net can be split: a clock gate is part of the function
        if {$driver eq "" || $macro || !$registers || [llength $points] < 2 ||
            ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set span [points_hpwl [concat $points [list [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]]
        if {$span > $split_hpwl_um} {
            lappend wide [list $net $points $span]
        }
    }
    set added 0
    foreach item $wide {
        lassign $item net points span
        for {set k 2} {$k <= min($split_max_groups, [llength $points])} {incr k} {
            set groups [cluster_points $points $k $cluster_rounds]
            set widest [tcl::mathfunc::max {*}[lmap group $groups {points_hpwl [lindex $group 2]}]]
            if {$widest <= $split_group_um} {
                break
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [[$driver getMaster] getName]
        set source [[$driver findITerm A] getNet]
        set index 0
        foreach group $groups {
            lassign $group x y members
            if {$index == 0} {
                lassign [clear_of_macros $x $y] x y
                $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                incr index
                continue
            }
            set name [$driver getName]_split$index
            set copy [trunk_buffer $name $master $x $y]
            set leaf [clock_net ${name}_out]
            [$copy findITerm Y] connect $leaf
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $leaf
            }
            [$copy findITerm A] connect $source
            incr added
            incr index
        }
        puts [format "Clock split: %s, %d loads over %.1f um, in %d groups of at most %.1f um" \
                  [$net getName] [llength $points] $span [llength $groups] $widest]
    }
    puts "Clock split: [llength $wide] nets, $added copies of their drivers"
}

# Put a buffer in front of an instance's pin, beside the pin
# This replaces the common version, which puts the buffer at the instance's origin: at an SRAM that is far
# from its clock pin, and a BUFx2 there drove 35 fF with a 234 ps slew.
proc delay_pin {inst_name pin_name cell name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set source [$iterm getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$buffer findITerm A] connect $source
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Find the tap above a branch given as an instance and pin name
proc tap_above_branch {branch} {
    set inst [[ord::get_db_block] findInst [lindex $branch 0]]
    return [tap_above [$inst findITerm [lindex $branch 1]]]
}

# Give the balancing target: the latest branch, capped by the insertion limit
proc clock_target {means} {
    global insertion_limit_ps latency_margin_ps
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set cap [expr {$insertion_limit_ps - [tile_late_offset] - $latency_margin_ps}]
    puts [format "Balancing target: latest branch %.1f ps, cap %.1f ps" $latest $cap]
    return [expr {min($latest, $cap)}]
}

# Delay each tap by what the latest branch below it lacks of the target, with one chain of buffers for all
# the branches below it
proc balance_taps {clock block_latency} {
    set means [branch_latencies $clock $block_latency]
    set target [clock_target $means]
    set tap_latest {}
    dict for {branch mean} $means {
        if {$branch eq "root"} {
            continue
        }
        set tap [expr {[string match clktap_* [lindex $branch 0]] ? $branch : [tap_above_branch $branch]}]
        if {$tap ne "root"} {
            dict set tap_latest $tap [expr {[dict exists $tap_latest $tap] ? max([dict get $tap_latest $tap], $mean) : $mean}]
        }
    }
    # A BUFx2 adds about 24 ps at SS
    set added 0
    dict for {tap latest} $tap_latest {
        for {set count [expr {int(($target - $latest) / 24.0 + 0.25)}]} {$count > 0} {incr count -1} {
            delay_pin {*}$tap BUFx2_ASAP7_75t_L clktapdelay_${clock}_$added
            incr added
        }
    }
    puts [format "Balancing %s: %d buffers ahead of %d taps toward %.1f ps" $clock $added [dict size $tap_latest] $target]
}

# Delay each branch that is still more than half a buffer early, gates after the taps above them
proc balance_branches {clock block_latency rounds} {
    set means [branch_latencies $clock $block_latency]
    set target [clock_target $means]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set delayed 0
        set delayed_taps {}
        set order [concat [lsearch -all -inline -not -glob [dict keys $means] {* CLK}] \
                          [lsearch -all -inline -glob [dict keys $means] {* CLK}]]
        foreach branch $order {
            if {$branch eq "root" || $target - [dict get $means $branch] < 13.5} {
                continue
            }
            if {[info exists ::branch_tap($branch)] && $::branch_tap($branch) in $delayed_taps} {
                continue
            }
            # A macro's clock pin is delayed at the input of its own tap: a BUFx2 at the pin drove an SRAM's
            # 25 fF with a 160 ps slew and took 84 ps
            set point $branch
            set inst [[ord::get_db_block] findInst [lindex $branch 0]]
            if {[[$inst getMaster] isBlock] && [tap_above_branch $branch] ne "root"} {
                set point [tap_above_branch $branch]
            }
            lappend delayed_taps $branch
            delay_pin {*}$point BUFx2_ASAP7_75t_L clkbalance_${clock}_$added
            incr added
            incr delayed
        }
        puts [format "Balancing %s, round %d: %d branches delayed toward %.1f ps" $clock $round $delayed $target]
        if {!$delayed} {
            break
        }
        set means [branch_latencies $clock $block_latency]
    }
    puts "Balancing $clock added $added buffers"
}

# Delay each tap, then the early branches of each clock, toward its latest one
# An earlier step delayed the top trunk's head until the top's mean met the tiles'; with the trunk from the hub
# it put 45 ps ahead of every top tap and took the SRAMs' pins past the cap, so balancing now aims only at the
# latest branch.
proc balance_clock_tree {} {
    set tile [dict create occ_tile [tile_latency]]
    balance_taps clk $tile
    balance_branches clk $tile 16
    floor_tile_pins
    balance_clock ring_clk {} 6
}

# Delay each tile's clock pin at its tap until it reaches cts_tile_pin_floor_ps at SS
# The clock tree check reads the earliest register of both levels inside a tile: tile r07e's registers see
# 148.4 to 219.6 ps after its clock pin, against the 184 ps mean of its view's clock tree paths that balancing
# counts, so balancing left the tile pins at 313 to 325 ps on placement and 303 to 327 ps routed, and the
# earliest tile register 107 ps before the top's latest (run r10e). At 340 ps the tile's earliest register comes
# 488 ps and its latest 560 ps, inside the top's registers' spread.
set cts_tile_pin_floor_ps 340.0
proc tile_pin_latencies {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latencies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tile_master} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set latencies [$inst getName] [sta::time_sta_ui [dict get $times clk SS]]
    }
    return $latencies
}
proc floor_tile_pins {} {
    global cts_tile_pin_floor_ps
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set delayed 0
        dict for {tile time} [tile_pin_latencies] {
            if {$round == 0} {
                dict set start $tile $time
            }
            # A BUFx2 adds about 24 ps at SS
            if {$cts_tile_pin_floor_ps - $time < 12.0} {
                continue
            }
            delay_pin {*}[tap_above_branch [list $tile clk]] BUFx2_ASAP7_75t_L clktiledelay_$added
            incr added
            incr delayed
        }
        if {!$delayed} {
            break
        }
    }
    dict for {tile time} [tile_pin_latencies] {
        puts [format "Tile clock pin %s: %.1f to %.1f ps" $tile [dict get $start $tile] $time]
    }
    puts "Tile clock pins: $added buffers toward $cts_tile_pin_floor_ps ps"
}

# Name the core clock trunk's nets: every net that a trunk or tap buffer drives
# Routing gives them routes of their own ahead of the signals (flow/trunk_route.tcl): routed with the signals,
# global routing detoured a few of them up to 3.6 times their length and took the latest register from
# 560 ps to 733 ps (runs r05c, r06a).
proc trunk_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^clk(trunk|tap)_} [[$iterm getInst] getName]]} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

# Name the trunk's buffers, which routing holds in place so that their routes stay valid
proc trunk_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk(trunk|tap)_} [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}
