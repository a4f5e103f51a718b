# Port timing of a hand-off view or of the flat top, one mode and corner a session

set work $::env(WORK)
set views $::env(VIEWS)
set kind $::env(KIND)
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    puts "handoff: $message"
    puts "HANDOFF TIMING FAIL"
    exit 1
}

# Link one instance of the timing view, or the top with every tile copy and both levels' parasitics
if {$kind eq "model"} {
    set library $views/[expr {$mode eq "func" ? "nara_occ_$corner" : "nara_occ_${mode}_$corner"}].lib
    if {![file exists $library]} {
        fail "missing $library"
    }
    read_liberty $library
    read_verilog $work/boundary.v
    link_design nara_occ_boundary
    puts "handoff: $mode $corner model: read $library"
} else {
    source flow/common/platform.tcl
    if {[info commands suppress_message] ne ""} {
        source $platform_dir/liberty_suppressions.tcl
    }
    foreach lib [concat [cell_libs $corner {L R SL}] $sram_libs] {
        read_liberty $lib
    }
    read_verilog $views/occ_tile.v
    read_verilog $views/nara_occ.v
    link_design nara_occ
    set tiles [get_cells -filter "ref_name == occ_tile" *]
    if {[llength $tiles] != 8} {
        fail "[llength $tiles] tile instances linked in the flat top, 8 expected"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $views/occ_tile_$corner.spef
    }
    read_spef $views/nara_occ_$corner.spef
    puts "handoff: $mode $corner flat: linked nara_occ with [llength $tiles] tiles and both levels' parasitics"
}

# Time the boundary constraints of this mode and corner
set sdc $views/nara_occ.$mode.$corner.sdc
if {![file exists $sdc]} {
    fail "missing $sdc"
}
source $sdc

# Write each port's worst setup and hold slack, in ps, or "none" where no path is timed
# A port held by case analysis reads 0 ps without any path, so it is written as untimed.
set clock_ports {clk ring_clk}
set channel [open $work/$kind.$mode.$corner.tsv w]
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    set row $name
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {!$constant && [string is double -strict $slack] && abs($slack) < 1e6} {
            append row [format "\t%.1f" $slack]
            incr timed
        } else {
            append row "\tnone"
        }
    }
    puts $channel $row
}
close $channel
puts "handoff: $mode $corner $kind: $timed port slacks written to $work/$kind.$mode.$corner.tsv"
if {!$timed} {
    fail "no port is timed in the $kind session"
}
puts "HANDOFF TIMING DONE"
