# Ring chain broken in the middle

# Find position 600 of chain 19
set order [open build/$level/scan_chains.tsv]
while {[gets $order line] >= 0} {
    lassign [split $line \t] chain clock position flop
    if {$chain eq "19" && $position eq "600"} {
        set broken [$block findInst $flop]
    }
}
close $order

# Leave its scan input open
[$broken findITerm SI] disconnect
puts "scan: disconnected the scan input of [$broken getName] on chain 19"
