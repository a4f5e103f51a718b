# Scan netlist, cell stubs and chain table

set level $::env(LEVEL)
set module $::env(MODULE)
set database $::env(DATABASE)
set work $::env(WORK)
set failures 0

proc report_failure {message} {
    global failures
    puts "scan: FAIL $message"
    incr failures
}

# Read the database and apply an edit when one is given
if {![file exists $database]} {
    puts "scan: missing $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "scan: applying $::env(EDIT) to the database in memory"
    source $::env(EDIT)
}
write_verilog $work/netlist.v
puts "scan: wrote $work/netlist.v"

# Sort the masters into library cells, clock gates, macros, the tile and physical-only cells
set cells {}
set macros {}
set models [open $work/extra_cells.v w]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set db [ord::get_db]
dict for {name count} $masters {
    set master [$db findMaster $name]
    set signals {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend signals $mterm
        }
    }
    if {[llength $signals] == 0} {
        puts $models "module $name;\nendmodule\n"
    } elseif {[string match ICG* $name]} {
        set pins [lsort [lmap mterm $signals {$mterm getName}]]
        if {$pins ne {CLK ENA GCLK SE}} {
            report_failure "clock gate $name has pins $pins"
            continue
        }
        puts $models "module $name (input CLK, input ENA, input SE, output GCLK);"
        puts $models "  reg enable_latched;"
        puts $models "  always @(CLK or ENA or SE)"
        puts $models "    if (!CLK)"
        puts $models "      enable_latched <= ENA | SE;"
        puts $models "  assign GCLK = CLK & enable_latched;"
        puts $models "endmodule\n"
    } elseif {$name eq "occ_tile"} {
        set tile_master $master
    } elseif {[$master isBlock]} {
        lappend macros $name
    } else {
        lappend cells $name
    }
}

# Stand in for the tile with one inverting scan stage for each chain
if {[info exists tile_master]} {
    set widths {}
    set directions {}
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bit 0
        if {![regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> port bit]} {
            set port [$mterm getName]
        }
        dict set directions $port [string tolower [$mterm getIoType]]
        if {![dict exists $widths $port] || [dict get $widths $port] <= $bit} {
            dict set widths $port [expr {$bit + 1}]
        }
    }
    set declarations {}
    dict for {port width} $widths {
        set range [expr {$width > 1 || [string match scan_* $port] ? "\[[expr {$width - 1}]:0\] " : ""}]
        set kind [expr {$port eq "scan_out" ? "output reg" : [dict get $directions $port]}]
        lappend declarations "  $kind $range$port"
    }
    puts $models "module occ_tile (\n[join $declarations ",\n"]\n);"
    puts $models "  always @(posedge clk)"
    puts $models "    if (scan_en)"
    puts $models "      scan_out <= ~scan_in;"
    puts $models "endmodule\n"
}
close $models
set file [open $work/cells.txt w]
puts $file [join $cells \n]
close $file
set file [open $work/macros.txt w]
puts $file [join $macros \n]
close $file
puts "scan: [llength $cells] library cells, [llength $macros] macros"

# Follow a net back through buffers and inverters to a port
proc source_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
            return [list "" $inversions]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $inversions]
}

# Follow a net forward through buffers and inverters to every port that it reaches
proc sink_ports {net} {
    set ports {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [list [$bterm getName] $inversions]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    return $ports
}

# Check that each tile's scan pins reach the top's ports of its lane
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "occ_tile"} {
        continue
    }
    incr tiles
    if {![regexp {^u_lane(\d+)$} [$inst getName] -> lane]} {
        report_failure "tile instance [$inst getName] is not named u_laneK"
        continue
    }
    lassign [source_port [[$inst findITerm scan_en] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        report_failure "[$inst getName]/scan_en comes from '$port' with $inversions inversions"
    }
    foreach bit {0 1} {
        set chain [expr {2 * $lane + $bit}]
        lassign [source_port [[$inst findITerm "scan_in\[$bit\]"] getNet]] port inversions
        if {$port ne "scan_in\[$chain\]" || $inversions % 2} {
            report_failure "[$inst getName]/scan_in\[$bit\] comes from '$port' with $inversions inversions, not scan_in\[$chain\]"
        } else {
            puts "scan: [$inst getName]/scan_in\[$bit\] from $port"
        }
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        set ports [expr {$net eq "NULL" ? {} : [sink_ports $net]}]
        if {$ports ne [list [list "scan_out\[$chain\]" 0]]} {
            report_failure "[$inst getName]/scan_out\[$bit\] reaches '$ports', not scan_out\[$chain\] alone"
        } else {
            puts "scan: [$inst getName]/scan_out\[$bit\] to scan_out\[$chain\]"
        }
    }
}
if {$module eq "nara_occ" && $tiles != 8} {
    report_failure "$tiles tile instances, 8 expected"
}

# Read the order that the stitching wrote
set order_file build/$level/scan_chains.tsv
if {![file exists $order_file]} {
    puts "scan: missing $order_file"
    exit 1
}
if {[file mtime $order_file] > [file mtime $database]} {
    report_failure "$order_file is newer than $database"
}
set lengths {}
set clocks {}
set stitched {}
set file [open $order_file]
gets $file header
if {$header ne "chain\tclock\tposition\tflop"} {
    report_failure "unexpected header in $order_file: $header"
}
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+)\t(\S+)\t(\d+)\t(.+)$} $line -> chain clock position flop]} {
        report_failure "unparsed line in $order_file: $line"
        continue
    }
    if {$position != [dict get [dict merge [list $chain 0] $lengths] $chain]} {
        report_failure "chain $chain position $position out of order in $order_file"
    }
    dict incr lengths $chain
    dict set clocks $chain $clock
    if {[dict exists $stitched $flop]} {
        report_failure "$flop is twice in $order_file"
    }
    dict set stitched $flop $chain
}
close $file

# Check that every flop of the netlist is on a chain
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr flops
        if {![dict exists $stitched [$inst getName]]} {
            report_failure "flop [$inst getName] is on no chain"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        report_failure "[$inst getName] ($name) is not a scan flop"
    }
}
if {$flops != [dict size $stitched]} {
    report_failure "$flops scan flops in the netlist, [dict size $stitched] in $order_file"
}
puts "scan: $flops scan flops, all on the [dict size $lengths] chains of $order_file"

# Add the tiles' chains, one stage each in the stand-in
if {$tiles > 0} {
    puts "scan: chains 0 to 15 pass one inverting stage in each tile's stand-in"
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set lengths $chain 1
        dict set clocks $chain clk
    }
}

# Write the chain table, one chain for each scan_out bit of the level
set ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        incr ports
        if {![dict exists $lengths $chain]} {
            report_failure "scan_out\[$chain\] has no chain in $order_file"
        }
    }
}
if {$ports != [dict size $lengths]} {
    report_failure "$ports scan_out bits for [dict size $lengths] chains"
}
set table [open $work/chain_count.svh w]
puts $table "localparam int CHAINS = $ports;"
close $table
set table [open $work/chain_table.svh w]
puts $table "task automatic load_chains();"
dict for {chain length} $lengths {
    set ring [expr {[dict get $clocks $chain] eq "ring_clk"}]
    puts $table "  length\[$chain\] = $length;"
    puts $table "  on_ring\[$chain\] = $ring;"
}
puts $table "endtask"
close $table

if {$failures > 0} {
    puts "scan: $failures structural failures"
    exit 1
}
puts "scan: structure checked"
