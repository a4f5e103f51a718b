# Top clock change on the routed tree

# Targets at SS in ps, on the mean clock latency that the flow measures
# The clock tree check times the tile netlists flat, without derates, and reads each register's late arrival
# for the latest and its early one for the earliest. Against this mean, run r06d read the latest top register
# 5.4 ps later and the earliest 18.8 ps earlier. Tile r07e's registers see 148.4 to 219.6 ps after its clock
# pin (run r10c), so a tile pin under 337 ps sets the earliest register of both levels.
# Those offsets turn the mean into an estimate of the check's figures, which the check itself confirms.
set check_late_offset_ps 5.4
set check_early_offset_ps -18.8
set tile_early_offset_ps 148.4
set tile_late_offset_ps 219.6
set latest_target_ps 572.0
set early_target_ps 500.0
set tile_pin_floor_ps 337.0
set clock_slew_target_ps 55.0

# Change cells only by threshold voltage, so that no net is routed again
# An incremental detailed route of 1,720 hold buffers and 6 split clock nets (3,299 nets) re-routed the whole
# top and stood at 860,000 violations 60% through its first pass after 14 minutes on 4 threads (run r08a).
# Hold is mended by RVT swaps. A miss that swaps leave, such as a register driving a scan input directly (run
# r10a: seven endpoints, -3.8 ps at FF), gets a delay cell, which the apply session places and routes alone.
# With the six clock nets that have slow edges at TT split as well, hold at SS fell to -12.5 ps in the hole fill
# (run r10b), since no hold repair follows a split, so the splits are off.
set split_clock_nets 0
set eco_hold_buffers 0
set eco_new_cells 0
set eco_delay_cells 1
set eco_hold_margin 8
set eco_hold_trigger $eco_hold_margin
# Delay cells go ahead of every endpoint left under 4 ps: the session that times the applied change reads the
# port budgets from the changed tree and extracts the new routes, and in run r11 five endpoints that had kept
# 2 ps or more after the swaps (three cull port inputs and two SRAM inputs) read -0.7 to -0.3 ps at FF there
set eco_delay_margin 4
# Paths from input ports get theirs under 14 ps. Their budgets count from the register nearest the mean clock
# arrival, which flat timing of both levels finds among the tiles' registers, 7.5 ps earlier at FF than the
# top's own (probe r13p: cull_req_depth[11] +4.0 ps at FF here, -3.5 ps flat).
set eco_port_delay_margin 14

# Give the mean latency at SS, in ps, of every register of the core clock, by pin
proc register_latencies {} {
    set latencies {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set latencies $pin [sta::time_sta_ui [dict get $corners SS]]
    }
    return $latencies
}

# Give the mean latency at SS, in ps, of each tile's clock pin
proc tile_latencies {} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach tile [get_cells -filter "ref_name == occ_tile" *] {
        set pin [get_pins [get_full_name $tile]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set latencies [get_full_name $tile] [sta::time_sta_ui [dict get $times clk SS]]
    }
    return $latencies
}

# Give the clock figures at SS and the check's figures estimated from them
proc clock_report {} {
    global check_late_offset_ps check_early_offset_ps tile_early_offset_ps tile_late_offset_ps
    set registers [dict values [register_latencies]]
    set tiles [tile_latencies]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set tile_low [tcl::mathfunc::min {*}[dict values $tiles]]
    set tile_high [tcl::mathfunc::max {*}[dict values $tiles]]
    set latest [expr {max($high + $check_late_offset_ps, $tile_high + $tile_late_offset_ps)}]
    set earliest [expr {min($low + $check_early_offset_ps, $tile_low + $tile_early_offset_ps)}]
    set lines [list [format "clk_SS_top_registers_ps %.1f %.1f" $low $high]]
    dict for {tile time} $tiles {
        lappend lines [format "clk_SS_tile_pin_ps %s %.1f" $tile $time]
    }
    lappend lines [format "check_estimate_ps insertion %.1f skew %.1f" $latest [expr {$latest - $earliest}]]
    return [join $lines "\n"]
}

# Give the instances on the clock path above a pin, nearest first, up to the first trunk cell or port
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [string match clktrunk_* [$driver getName]]} {
            break
        }
        lappend cells $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return $cells
}

# Give a cell's master of another threshold voltage, or nothing where the library has none
proc vt_master {inst vt} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$vt other] || $other eq $name} {
        return ""
    }
    set master [[ord::get_db] findMaster $other]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# Speed the latest branches by swapping their clock cells to SLVT, nearest the registers first
# A cell is swapped only while every register below it stays later than the earliest top register, so that
# the spread closes from above. SLVT cells have the same outline and pins, so nothing moves or is routed.
proc speed_late_branches {rounds} {
    global block latest_target_ps
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set latencies [register_latencies]
        set floor [tcl::mathfunc::min {*}[dict values $latencies]]
        set below {}
        set paths {}
        dict for {pin time} $latencies {
            set path [clock_path [sta::sta_to_db_pin $pin]]
            dict set paths $pin $path
            foreach inst $path {
                set key [$inst getName]
                if {![dict exists $below $key] || $time < [dict get $below $key]} {
                    dict set below $key $time
                }
            }
        }
        set chosen {}
        dict for {pin time} $latencies {
            if {$time <= $latest_target_ps} {
                continue
            }
            foreach inst [dict get $paths $pin] {
                if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || [vt_master $inst SL] eq ""} {
                    continue
                }
                if {[dict get $below [$inst getName]] - 8.0 > $floor} {
                    dict set chosen [$inst getName] $inst
                }
                break
            }
        }
        dict for {name inst} $chosen {
            $inst swapMaster [vt_master $inst SL]
            incr swapped
        }
        puts [format "eco: late branches, round %d: %d clock cells to SLVT, latest register %.1f ps" $round \
                  [dict size $chosen] [tcl::mathfunc::max {*}[dict values $latencies]]]
        if {![dict size $chosen]} {
            break
        }
    }
    puts "eco: $swapped clock cells swapped to SLVT"
}

# Delay the earliest branches by swapping their clock cells to RVT, nearest the trunk first
# A cell is swapped only while every register below it stays 8 ps under the latest target. In run r10a one
# tap's tree (clktap_top6, behind three balancing buffers) clocked 116 registers at 482 to 490 ps, 20 ps ahead
# of the rest, which set the skew through both levels.
proc delay_early_branches {rounds} {
    global block latest_target_ps early_target_ps
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set latencies [register_latencies]
        set above {}
        set paths {}
        dict for {pin time} $latencies {
            set path [clock_path [sta::sta_to_db_pin $pin]]
            dict set paths $pin $path
            foreach inst $path {
                set key [$inst getName]
                if {![dict exists $above $key] || $time > [dict get $above $key]} {
                    dict set above $key $time
                }
            }
        }
        set chosen {}
        dict for {pin time} $latencies {
            if {$time >= $early_target_ps} {
                continue
            }
            foreach inst [lreverse [dict get $paths $pin]] {
                if {[dict exists $chosen [$inst getName]]} {
                    break
                }
                if {[vt_master $inst R] eq "" || [dict get $above [$inst getName]] + 8.0 > $latest_target_ps} {
                    continue
                }
                dict set chosen [$inst getName] $inst
                break
            }
        }
        dict for {name inst} $chosen {
            $inst swapMaster [vt_master $inst R]
            incr swapped
        }
        puts [format "eco: early branches, round %d: %d clock cells to RVT, earliest register %.1f ps" $round \
                  [dict size $chosen] [tcl::mathfunc::min {*}[dict values $latencies]]]
        if {![dict size $chosen]} {
            break
        }
    }
    puts "eco: $swapped clock cells swapped to RVT for the earliest branches"
}

# Delay each early tile by swapping the cells that feed only its clock pin to RVT, nearest the tile first
proc delay_early_tiles {} {
    global block tile_pin_floor_ps
    set swapped 0
    dict for {tile time} [tile_latencies] {
        set iterm [[$block findInst $tile] findITerm clk]
        set own {}
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            lappend own $driver
            set net [[$driver findITerm A] getNet]
        }
        set start $time
        foreach inst $own {
            if {$time >= $tile_pin_floor_ps} {
                break
            }
            set master [vt_master $inst R]
            if {$master eq ""} {
                continue
            }
            $inst swapMaster $master
            incr swapped
            set time [dict get [tile_latencies] $tile]
        }
        puts [format "eco: %s clock pin from %.1f to %.1f ps" $tile $start $time]
    }
    puts "eco: $swapped clock cells swapped to RVT ahead of early tiles"
}

# Plan a split of each clock driver whose sinks see a slow edge at TT, for the apply session to make
# The copy of the driver takes the loads on the far side of the longer spread and sits at their centre. Run
# r10a's leaves of up to 45 x 57 um from a BUFx16f gave 43 register pins up to 132.8 ps at TT.
proc plan_clock_splits {file} {
    global block clock_slew_target_ps
    set scene [sta::find_scene TT]
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise $scene max 0 1]
        if {![string is double -strict $slew] || $slew <= $clock_slew_target_ps} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set channel [open $file w]
    set split 0
    dict for {name driver} $drivers {
        set net [[$driver findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] < 2} {
            puts "eco: slow clock net of $name has one load, left"
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        lassign [$driver getLocation] driver_x driver_y
        set driver_at [lindex [list $driver_x $driver_y] $axis]
        set first [lrange $sorted 0 [expr {$half - 1}]]
        set second [lrange $sorted $half end]
        set first_mid [lindex [lindex $first [expr {[llength $first] / 2}]] $axis]
        set second_mid [lindex [lindex $second [expr {[llength $second] / 2}]] $axis]
        set far [expr {abs($first_mid - $driver_at) > abs($second_mid - $driver_at) ? $first : $second}]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / [llength $far])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far])}]
        set pins [lmap load $far {
            set iterm [lindex $load 2]
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        puts $channel [list $name $x $y $pins]
        incr split
    }
    close $channel
    puts "eco: $split slow clock nets planned for a split"
}

# Swap to SLVT the driver of each clock net whose register or gate pins see more than clock_slew_target_ps at TT
# After the tree stage's splits, run r11 read 62.4 ps at TT on one hole fill leaf (9 registers over 33.5 um
# half-perimeter from a BUFx16f), against the limit of 60 ps.
proc sharpen_clock_edges {} {
    global clock_slew_target_ps
    set scene [sta::find_scene TT]
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise $scene max 0 1]
        if {![string is double -strict $slew] || $slew <= $clock_slew_target_ps} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set swapped 0
    dict for {name inst} $drivers {
        if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL other]} {
            continue
        }
        set master [[ord::get_db] findMaster $other]
        if {$master eq "NULL"} {
            continue
        }
        $inst swapMaster $master
        incr swapped
    }
    puts "eco: [dict size $drivers] clock drivers of pins over $clock_slew_target_ps ps at TT, $swapped swapped to SLVT"
}

# Change the top's clock tree
proc clock_eco {} {
    global block dbu
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "eco: clock before the change\n[clock_report]"
    global split_clock_nets
    global build eco_name
    if {$split_clock_nets} {
        plan_clock_splits $build/$eco_name.splits
    }
    speed_late_branches 8
    delay_early_branches 8
    delay_early_tiles
    sharpen_clock_edges
    puts "eco: clock after the change\n[clock_report]"
}
