# Lane register moved three rows

set moved [$block findInst [lindex [split [exec sed -n 2p $build/register_sites.tsv] "\t"] 0]]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + round(3 * $row_height * $dbu)}]
