# Clock branch balancing

# Find the clock pin of the first clock gate above a register, or give root for an ungated register
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver findITerm CLK]
        }
        set net [[$driver findITerm A] getNet]
    }
    return root
}

# Find the input of the nearest tap buffer above a clock pin, named clktap_*, or give root where there is none
proc tap_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match clktap_* [$driver getName]]} {
            return [list [$driver getName] A]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return root
}

# Give the mean latency at the slow corner, in ps, of each branch that a buffer can delay
# A branch is a clock gate's registers, a tap buffer's ungated registers, or a macro's clock pin. A hardened block's pin counts with the
# mean latency inside the block, given in block_latency by master.
proc branch_latencies {clock block_latency} {
    estimate_parasitics -placement
    set branches {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set gate [gate_above [sta::sta_to_db_pin $pin]]
        if {$gate eq "root"} {
            set key [tap_above [sta::sta_to_db_pin $pin]]
        } else {
            set key [list [[$gate getInst] getName] CLK]
            set ::branch_tap($key) [tap_above $gate]
        }
        dict lappend branches $key [sta::time_sta_ui [dict get $corners SS]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set inside [expr {[dict exists $block_latency [$master getName]] ? [dict get $block_latency [$master getName]] : 0.0}]
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || ![sta::is_clock $pin]} {
                continue
            }
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $times $clock SS]} {
                dict set branches [list [$inst getName] [[$iterm getMTerm] getName]] \
                    [expr {[sta::time_sta_ui [dict get $times $clock SS]] + $inside}]
            }
        }
    }
    set ::branch_latest [dict map {branch times} $branches {tcl::mathfunc::max {*}$times}]
    return [dict map {branch times} $branches {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Put a buffer in front of an instance's pin, beside the instance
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
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# Delay the early branches of a clock toward its latest one
# The tree builder balances gated branches and macros only coarsely, so a buffer goes in front of a gate or
# macro pin while its branch is more than about half a buffer's delay early. A BUFx2 adds about 24 ps at SS,
# which bounds what is left.
proc balance_clock {clock block_latency rounds} {
    set means [branch_latencies $clock $block_latency]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $::branch_latest]]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set delayed 0
        set delayed_taps {}
        # Taps and macro pins go ahead of the gates below them
        set order [concat [lsearch -all -inline -not -glob [dict keys $means] {* CLK}] \
                          [lsearch -all -inline -glob [dict keys $means] {* CLK}]]
        foreach branch $order {
            set mean [dict get $means $branch]
            if {$branch eq "root" || $target - $mean < 13.5} {
                continue
            }
            # Leave a branch whose latest register would pass the clock's latest
            if {[dict get $::branch_latest $branch] + 24.0 > $latest} {
                continue
            }
            # A gate below a tap that is delayed in this round moves with it
            if {[info exists ::branch_tap($branch)] && $::branch_tap($branch) in $delayed_taps} {
                continue
            }
            lappend delayed_taps $branch
            delay_pin {*}$branch BUFx2_ASAP7_75t_L clkbalance_${clock}_$added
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

# Give the port that clocks a register, through buffers and clock gates
proc clock_port {iterm} {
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
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}
