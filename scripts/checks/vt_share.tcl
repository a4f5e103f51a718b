# SLVT share of a level

set level $::env(LEVEL)
set module [expr {[info exists ::env(MODULE)] && $::env(MODULE) ne "" ? $::env(MODULE) : $level}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 28.0}]

proc finish {verdict message} {
    puts "vt: $message"
    puts "VT $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Stop with a verdict on any Tcl error
if {[catch {
    # Find the input, a database or a netlist
    if {[info exists ::env(INPUT)] && $::env(INPUT) ne ""} {
        set input $::env(INPUT)
    } else {
        set stage $::env(STAGE)
        set input build/$level/$stage.odb
        if {![file exists $input]} {
            set input build/$level/$stage.v
        }
    }
    if {![file exists $input]} {
        finish FAIL "missing $input"
    }

    # Read a database as it is, or link a netlist against the LEFs
    puts "vt: reading $input"
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } elseif {[file extension $input] eq ".v"} {
        source flow/common/platform.tcl
        read_lef $tech_lef
        foreach lef [concat [cell_lefs {L R SL}] $sram_lefs] {
            read_lef $lef
        }
        set file [open $input]
        set text [read $file]
        close $file
        if {[regexp {\n\s*occ_tile\s} $text]} {
            if {![file exists build/occ_tile/occ_tile.lef]} {
                finish FAIL "missing build/occ_tile/occ_tile.lef for the tile instances in $input"
            }
            read_lef build/occ_tile/occ_tile.lef
        }
        suppress_message ORD 2011
        read_verilog $input
        link_design $module
    } else {
        finish FAIL "cannot read $input"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        finish FAIL "no design in $input"
    }

    # Count standard cells by flavour. Macros and tiles are left out, and so are tap and fill cells, which have
    # no signal pin: they are placed by area, and fill is added only after routing.
    set counts {L 0 R 0 SL 0 SRAM 0}
    set left_out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr left_out "macro or block"
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            dict incr left_out "tap or fill"
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
            finish FAIL "cannot tell the threshold voltage of $name ([$inst getName])"
        }
        dict incr counts $flavour
    }
    set cells 0
    foreach count [dict values $counts] {
        incr cells $count
    }
    if {$cells == 0} {
        finish FAIL "no standard cells in $input"
    }
    dict for {kind count} $left_out {
        puts "vt: left out $count $kind instances"
    }
    dict for {flavour count} $counts {
        puts [format "vt: %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set summary [format "%s: SLVT %d of %d standard cells, %.2f%%, limit %.1f%%" $input [dict get $counts SL] $cells $share $limit_pct]
    if {$share > $limit_pct} {
        finish FAIL $summary
    }
    finish PASS $summary
} message]} {
    finish FAIL "stopped: $message"
}
