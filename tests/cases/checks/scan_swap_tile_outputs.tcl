# Tile scan outputs swapped at the top

# Exchange the nets on u_lane3's two scan outputs
set tile [$block findInst u_lane3]
set first [$tile findITerm "scan_out\[0\]"]
set second [$tile findITerm "scan_out\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan: swapped the nets of u_lane3/scan_out\[0\] and scan_out\[1\]"
