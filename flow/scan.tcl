# Scan flop insertion

source flow/common/open.tcl
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "scan: $design has no scan_en port"
    }
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# Swap every flop for its scan twin
set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell flavour]} {
        continue
    }
    if {[string match ICG* $cell]} {
        set test_net [[$inst findITerm SE] getNet]
        if {$test_net eq "NULL" || [$test_net getName] ne "scan_en"} {
            error "scan: clock gate [$inst getName] has no scan_en on SE"
        }
        incr gates
        continue
    }
    if {![dict exists $scan_twins $cell]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
            error "scan: [$inst getName] ($master_name) has no scan twin"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $cell]_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops, $gates clock gates on scan_en"

# Count cells by threshold voltage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $build/reports/scan.rpt w]
puts $report "cells $cells"
puts $report "scan_flops $swapped"
puts $report "clock_gates $gates"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
puts [format "Cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/2_1_scan.odb
