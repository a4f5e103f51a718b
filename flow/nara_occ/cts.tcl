# Top clock settings

# Route the clock on M5 to M7, above the tiles' own layers
set clock_min_layer M5
set clock_max_layer M7
set clock_rc_layer M6

# Repair margins in ps, and cells kept out of repair
set setup_margin 10
set hold_margin 10
set post_tree_dont_use {*_SL}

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

# Build the trees of both clocks
# The SRAMs' clock pins are taken off the net first, because the tree builder would put them on one
# macro tree with the tiles and clock them well before the registers. Each is hung on the register tree
# next to it afterwards.
proc build_clock_tree {} {
    global sram_masters
    set block [ord::get_db_block]
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq "clk"} {
                lappend ::sram_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
    puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"

    clock_tree_synthesis \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -root_buf BUFx16f_ASAP7_75t_L \
        -sink_clustering_enable \
        -repair_clock_nets

    # Hang each SRAM clock pin on the leaf net of the nearest ungated core register
    # The core tree is too deep for clock_port to trace after the tree builder has delayed it to the tiles'
    # insertion, so only the ring clock's registers are told apart by their port.
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match SDF* [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[gate_above $clock_pin] ne "root" || [clock_port $clock_pin] eq "ring_clk"} {
            continue
        }
        lappend leaves [list {*}[$inst getLocation] [$clock_pin getNet]]
    }
    foreach iterm $::sram_clock_pins {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set distance 1e12
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$here < $distance} {
                set distance $here
                set best $net
            }
        }
        $iterm connect $best
    }
}

# Delay the tiles, the SRAMs and the gated branches toward the latest registers of each clock
proc balance_clock_tree {} {
    balance_clock clk [dict create occ_tile [tile_latency]] 16
    balance_clock ring_clk {} 6
}
