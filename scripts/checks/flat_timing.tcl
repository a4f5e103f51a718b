# Flat timing of the top with every tile copy, one mode and one corner a session

set work $::env(WORK)
set mode $::env(MODE)
set corner $::env(CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]

proc fail {message} {
    puts "flat_timing: $message"
    puts "FLAT_TIMING FAIL"
    exit 1
}

# Read the corner's cells and macros
source flow/common/platform.tcl
if {[info commands suppress_message] ne ""} {
    source $platform_dir/liberty_suppressions.tcl
}
foreach lib [concat [cell_libs $corner {L R SL}] $sram_libs] {
    if {![file exists $lib]} {
        fail "missing $lib"
    }
    read_liberty $lib
}

# Link the top with the tile netlist as the module occ_tile
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)
set tiles [get_cells -filter "ref_name == occ_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances linked, 8 expected"
}
if {[llength [get_cells -hierarchical *]] < 100000} {
    fail "only [llength [get_cells -hierarchical *]] cells linked, the tiles' netlist is missing"
}

# Read the parasitics of each tile copy and of the top
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)
puts "flat_timing: linked $::env(TOP_MODULE) with [llength $tiles] tiles, read $::env(TILE_SPEF) for each and $::env(TOP_SPEF)"

# The mode's constraints, timed with the built trees
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    source $sdc
}
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
    puts "flat_timing: note: sourcing $::env(EXTRA) after the constraints"
    source $::env(EXTRA)
}

# The worst endpoint must be met
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
report_checks -path_delay $side -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew cap} \
    > $work/$mode.$corner.$check.rpt
set failing [sta::endpoint_violation_count $side]
puts [format "flat_timing: %s %s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
          $mode $corner $check $wns $tns $failing]
if {![string is double -strict $wns]} {
    fail "no slack for $mode $corner $check"
}
if {$wns < 0} {
    puts "FLAT_TIMING FAIL"
    exit 1
}
puts "FLAT_TIMING PASS"
