# Scan chain with one flop bypassed

# Find positions 501 and 502 of the tile's chain 1
set order [open build/occ_tile/scan_chains.tsv]
while {[gets $order line] >= 0} {
    lassign [split $line \t] chain clock position flop
    if {$chain eq "1" && $position in {501 502}} {
        dict set flops $position [$block findInst $flop]
    }
}
close $order

# Drive the next flop's scan input from the net ahead of the bypassed flop
set skipped [dict get $flops 501]
set next [dict get $flops 502]
set net [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $net
puts "scan: bypassed [$skipped getName] on chain 1"
