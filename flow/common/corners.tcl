# Two-corner stage setup

set level $::env(LEVEL)
set build build/$level
source flow/common/platform.tcl
source flow/$level/config.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

# Read the technology, cells and macros
set all_vts {L R SL}
read_lef $tech_lef
foreach lef [concat [cell_lefs $all_vts] $sram_lefs] {
    read_lef $lef
}
if {$level eq "nara_occ"} {
    read_lef build/occ_tile/occ_tile.lef
}

# Read the slow corner for setup and the fast one for hold, unless a stage names its own
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
    foreach lib [concat [cell_libs $corner $all_vts] $sram_libs] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "nara_occ"} {
        read_liberty -corner $corner build/occ_tile/occ_tile_$corner.lib
    }
}

# Read a stage's database with the constraints of the built tree
proc open_stage {database} {
    global level platform_dir
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
}

# Count the cells, and the SLVT ones among them, leaving out macros and physical-only cells
proc count_vt {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# Measure the clock's insertion delay and skew over the registers at each corner
# The clock gates are left out, as in the sign-off count.
proc clock_spread {clock} {
    set spread {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict for {corner time} $corners {
            dict lappend spread $corner [sta::time_sta_ui $time]
        }
    }
    set result {}
    dict for {corner times} $spread {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set result $corner [list $low $high [expr {$high - $low}] [llength $times] $mean]
    }
    return $result
}

# Write a stage's timing, clock and area summary
proc report_corners {name} {
    global build
    set file $build/reports/$name.rpt
    set channel [open $file w]
    puts $channel [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $channel [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    dict for {corner values} [clock_spread clk] {
        lassign $values low high skew count mean
        puts $channel [format "clk_%s_latency_ps %.1f %.1f mean_ps %.1f skew_ps %.1f registers %d" $corner $low $high \
                           $mean $skew $count]
    }
    lassign [count_vt] cells slvt
    puts $channel "cells $cells"
    puts $channel [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
    puts $channel [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $build/reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $build/reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.electrical.rpt
    puts "$name:\n[exec cat $file]"
}

source flow/common/legalize.tcl
