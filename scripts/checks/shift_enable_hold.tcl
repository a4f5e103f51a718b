# Hold of scan_en at the ring clock's scan flops and clock gates, shift mode

set corner $::env(CORNER)

proc fail {message} {
    puts "shift_enable_hold: $message"
    puts "SHIFT_ENABLE_HOLD FAIL"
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

# Link the top with every tile copy and both levels' parasitics
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)
set tiles [get_cells -filter "ref_name == occ_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances linked, 8 expected"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# Shift constraints, timed with the built trees
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    source $sdc
}
puts "shift_enable_hold: $corner, constraints $::env(SDC)"

# Collect the SE pins that scan_en reaches under ring_clk: scan flops and clock gates
set flops {}
set gates {}
foreach register [all_registers -clock ring_clk -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $register]/SE]
    if {[llength $pin]} {
        lappend flops $pin
    }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "ring_clk"} {
        lappend gates [get_pins [get_full_name $gate]/SE]
    }
}
puts "shift_enable_hold: [llength $flops] ring_clk scan flops, [llength $gates] ring_clk clock gates"
if {![llength $flops] || ![llength $gates]} {
    fail "no ring_clk scan flop or clock gate found"
}

# Report the first flop's and the first gate's hold path in full
foreach pin [list [lindex $flops 0] [lindex $gates 0]] {
    puts "shift_enable_hold: hold at [get_full_name $pin]"
    report_checks -path_delay min -to $pin -format full_clock_expanded
}

# Every such pin needs a hold check from scan_en, and a met one
set untimed 0
set failing 0
set worst ""
foreach pin [concat $flops $gates] {
    set path [lindex [find_timing_paths -path_delay min -from [get_ports scan_en] -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
        incr untimed
        continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
}
puts "shift_enable_hold: $corner: [llength [concat $flops $gates]] pins, $untimed without a hold check from scan_en, $failing failing"
if {$worst ne ""} {
    puts [format "shift_enable_hold: %s: worst hold slack %.1f ps at %s" $corner {*}$worst]
}
if {$untimed || $failing} {
    puts "SHIFT_ENABLE_HOLD FAIL"
    exit 1
}
puts "SHIFT_ENABLE_HOLD PASS"
