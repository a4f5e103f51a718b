# Clock arrival at every register through both levels

set work $::env(WORK)
set max_limit_ps $::env(MAX_PS)
set skew_limit_ps $::env(SKEW_PS)
set failures 0

proc report_failure {message} {
    global failures
    puts "clock_tree: FAIL $message"
    incr failures
}

# Read the slow corner's cells and macros
source flow/common/platform.tcl
foreach lib [concat [cell_libs SS {L R SL}] $sram_libs] {
    if {![file exists $lib]} {
        puts "clock_tree: missing $lib"
        exit 1
    }
    read_liberty $lib
}

# Link the top with the tile netlist as the module occ_tile
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)
set tiles [get_cells -filter "ref_name == occ_tile" *]
puts "clock_tree: linked $::env(TOP_MODULE) with [llength $tiles] tile instances"
if {[llength $tiles] != 8} {
    report_failure "[llength $tiles] tile instances, 8 expected"
}

# Read the parasitics of each tile copy and of the top
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "clock_tree: read $::env(TILE_SPEF) for each tile"
read_spef $::env(TOP_SPEF)
puts "clock_tree: read $::env(TOP_SPEF)"

# Time the corner clock as propagated
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Collect the arrival of the active edge at every register clock pin
set table [open $work/arrivals.tsv w]
puts $table "pin\tcell\tmax_ps\tmin_ps"
set count 0
set per_tile {}
set macros 0
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $cell]} {
        incr macros
        continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        report_failure "no clock arrival at $name"
        continue
    }
    puts $table [format "%s\t%s\t%.1f\t%.1f" $name $cell $late $early]
    if {$count == 0 || $late > $latest} {
        set latest $late
        set latest_pin $name
    }
    if {$count == 0 || $early < $earliest} {
        set earliest $early
        set earliest_pin $name
    }
    incr count
    set level [expr {[regexp {^(u_lane\d+)/} $name -> tile] ? $tile : "top"}]
    dict incr per_tile $level
}
close $table
puts "clock_tree: wrote $work/arrivals.tsv"
puts "clock_tree: $macros macro clock pins left out"
dict for {level flops} $per_tile {
    puts "clock_tree: $level $flops flops"
}

# Expect the same flop count in every tile
set tile_counts [lsort -unique [lmap tile $tiles {expr {[dict exists $per_tile [get_full_name $tile]] ? [dict get $per_tile [get_full_name $tile]] : 0}}]]
if {[llength $tile_counts] != 1 || $tile_counts == 0} {
    report_failure "flops per tile $tile_counts"
}
if {$count == 0} {
    puts "clock_tree: no register clock pins on clk"
    puts "CLOCK_TREE FAIL"
    exit 1
}

# Judge insertion delay and skew
set skew [expr {$latest - $earliest}]
puts [format "clock_tree: latest arrival %.1f ps at %s" $latest $latest_pin]
puts [format "clock_tree: earliest arrival %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock_tree: %d flops, insertion delay %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $count $latest $max_limit_ps $skew $skew_limit_ps]
if {$latest > $max_limit_ps} {
    report_failure [format "insertion delay %.1f ps above %s ps" $latest $max_limit_ps]
}
if {$skew > $skew_limit_ps} {
    report_failure [format "skew %.1f ps above %s ps" $skew $skew_limit_ps]
}
if {$failures > 0} {
    puts "CLOCK_TREE FAIL"
    exit 1
}
puts "CLOCK_TREE PASS"
