# Stage setup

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

# Read one corner, the slow one unless a stage asks for another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner $all_vts] $sram_libs] {
    read_liberty $lib
}
if {$level eq "nara_occ"} {
    read_liberty build/occ_tile/occ_tile_$corner.lib
}

# Read a stage's database with its constraints and wire model
proc open_stage {database} {
    global level platform_dir
    read_db $database
    read_sdc constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
}

# Round a length in um down to a multiple of a step
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Write a stage's timing and area summary
proc report_stage {name} {
    global build
    estimate_parasitics -placement
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set file $build/reports/$name.rpt
    set channel [open $file w]
    puts $channel [format "wns_ps %.1f" [sta::time_sta_ui $wns]]
    puts $channel [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
    puts $channel [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/$name.paths.rpt
    puts "$name: [exec cat $file]"
}
